# Final database, netlist and parasitics of bpu

set input $::env(OUT)/5_eco.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
log_constraints $::env(SDC)

# Fill the rows
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the views
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
set physical [concat $::env(FILL_CELLS) TAPCELL_ASAP7_75t_L]
write_verilog $out/6_final.v -remove_cells $physical
write_verilog $out/6_final_pg.v -include_pwr_gnd -remove_cells $physical

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
file delete $::env(DESIGN).totCap

# Read the parasitics into each corner
# Read once without a corner, they left the fast corner's hold about 6 ps
# off sign-off's.
set corners [expr {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne "" ? {slow fast} : {slow}}]
foreach corner $corners {
  read_spef -corner $corner $out/6_final.spef
}

# Report timing at each corner
utl::teeFileBegin $reports/6_final.rpt
foreach corner $corners {
  foreach clock {clk hclk} {
    set worst [find_timing_paths -corner $corner -path_group $clock -sort_by_slack -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set tns 0.0
    foreach path [find_timing_paths -corner $corner -path_group $clock -sort_by_slack -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set hold [find_timing_paths -corner $corner -path_group $clock -path_delay min -sort_by_slack -group_path_count 1]
    set hold_wns [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : 0.0}]
    puts [format "final: %-4s %-4s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps" $corner $clock $wns $tns $hold_wns]
  }
}
report_checks -corner slow -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
utl::teeFileEnd
