# Libraries, design and parasitics for bpu
# A stage sets 'input' to its netlist or database before sourcing this file.

set out $::env(OUT)
set reports $::env(REPORTS)
set platform $::env(PLATFORM_DIR)

suppress_message STA 1212

# Read the slow corner, and the fast one where hold is repaired
# Standard cells come first, so that the SDC units are theirs (ps, fF). The
# macros have one typical view, which serves both corners.
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach lib $::env(CELL_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(CELL_LIBS) {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

# Read the design
if {[file extension $input] eq ".v"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $input
  link_design $::env(DESIGN)
} else {
  read_db $input
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Keep out the cells that the platform bars and DFFHQx4
foreach pattern $::env(DONT_USE) {
  set_dont_use [get_lib_cells */$pattern]
}

# Estimate wires
source $platform/setRC.tcl
# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis, so give them the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Find each macro by master and instance-name suffix
proc find_macro {block master suffix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[regexp "(^|\[./\])${suffix}(\[./\]u_macro)?\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "FAIL: found [llength $found] instances of $master named *$suffix"
    exit 1
  }
  return [lindex $found 0]
}


# Release the scan ports for repair
# Functional mode holds scan_en and scan_in by case analysis. The flow
# repairs with both free, so that the shift paths keep their hold repair,
# and gives scan_in the shift mode's budgets (0 to 40% of the period) at the
# functional clocks.
proc release_scan {} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  unset_case_analysis [get_ports {scan_in[*]}]
  set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set fabric_scan_inputs [get_ports {scan_in[7]}]
  set core [at_mean_arrival clk]
  set fabric [at_mean_arrival hclk]
  set_input_delay {*}$core -max 470 $core_scan_inputs
  set_input_delay {*}$core -min 0 $core_scan_inputs
  set_input_delay {*}$fabric -max 1000 $fabric_scan_inputs
  set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
}

# Hold the scan ports as functional mode does
proc hold_scan {} {
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# One log line naming the constraint file that a stage read and the clock
# periods that it set, so that a run record shows which constraints timed it
proc log_constraints {file} {
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks "[get_full_name $clock] [format %.1f [get_property $clock period]] ps"
  }
  puts "constraints: $file, [join $clocks {, }]"
}
