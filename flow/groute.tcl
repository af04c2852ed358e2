# Global route of bpu

set input $::env(OUT)/4_cts.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
log_constraints $::env(SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5

# Reserve track capacity for the detailed router
# M2 holds the followpin rails and, with M3, the pin access of every cell, so
# those layers keep the most back. The macro pins escape on M4 and cross the
# inner macro columns on M5 to M7, which get less.
foreach entry $::env(GROUTE_ADJUSTMENT) {
  lassign [split $entry :] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
pin_access
utl::redirectStringBegin
global_route -congestion_report_file $reports/5_groute_congestion.rpt -verbose
set route_log [utl::redirectStringEnd]
puts $route_log
estimate_parasitics -global_routing
puts "groute: before repair, setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Mend the clock leaves on global-route parasitics
# The tree was judged on placement estimates, so each leaf is checked again
# on its global route and upsized or split where it is over. In run
# signoff-2 a leaf 60 ps or more over at the slow corner here always read
# over 60 ps routed at typical. Splitting shortens the wire where a stronger
# driver would not help.
source flow/clock_leaves.tcl
mend_leaves $::env(GROUTE_SINK_SLEW_PS) $::env(GROUTE_SPLIT_SPAN_UM) groute {
  global_route -start_incremental
} {
  detailed_placement
  global_route -end_incremental
  # Estimate for placement first, because only that estimate empties the list
  # of nets that the swaps and splits invalidated. The global-route estimate
  # keeps them listed, and repair_design then stops with EST-0104.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# Repair with global-route parasitics
# scan_en is released so that the shift paths keep their hold repair.
release_scan
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_groute_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -max_utilization 70
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 70
global_route -start_incremental
detailed_placement
utl::redirectStringBegin
global_route -end_incremental -congestion_report_file $reports/5_groute_congestion_timing.rpt -verbose
set route_log [utl::redirectStringEnd]
puts $route_log
check_placement -verbose
global_connect
write_guides $out/5_groute.guide
write_db $out/5_groute.odb

# Report usage and overflow by layer
utl::teeFileBegin $reports/5_groute.rpt
set in_table 0
foreach line [split $route_log \n] {
  if {[regexp {Final congestion report} $line]} {
    set in_table 1
  }
  if {$in_table && [regexp {^(M\d|Total)\s} $line]} {
    puts "groute: $line"
  }
}
if {[regexp {Total wirelength: ([\d.]+) um} $route_log -> wirelength]} {
  puts "groute: wirelength $wirelength um"
}

# Time both corners with global-route parasitics
hold_scan
estimate_parasitics -global_routing
report_clock_skew
foreach corner {slow fast} {
  foreach clock {clk hclk} {
    set worst [find_timing_paths -corner $corner -path_group $clock -sort_by_slack -group_path_count 1]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set tns 0.0
    foreach path [find_timing_paths -corner $corner -path_group $clock -sort_by_slack -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set hold [find_timing_paths -corner $corner -path_group $clock -path_delay min -sort_by_slack -group_path_count 1]
    set hold_wns [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : 0.0}]
    puts [format "groute: %-4s %-4s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps" $corner $clock $wns $tns $hold_wns]
  }
}
report_checks -corner slow -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -corner fast -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd
