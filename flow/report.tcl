# Timing and flow checks of bpu at placement

set input $::env(OUT)/3_place.odb
source flow/setup.tcl
set failures {}

# Read the constraints and catch names that match nothing
utl::redirectStringBegin
set sdc_error [catch {read_sdc $::env(SDC)} message]
set sdc_log [utl::redirectStringEnd]
puts $sdc_log
if {!$sdc_error} {
  log_constraints $::env(SDC)
}
if {$sdc_error} {
  lappend failures "constraints do not read: $message"
}
set unmatched [regexp -all -line {not found} $sdc_log]
if {$unmatched > 0} {
  lappend failures "$unmatched constraint names match nothing"
}
estimate_parasitics -placement

# Catch unconstrained endpoints
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
puts $setup_log
if {[regexp {(\d+) unconstrained endpoint} $setup_log -> count] && $count > 0} {
  lappend failures "$count unconstrained endpoints"
}

# Judge the spare cells
# Every spare is fixed and LVT, the gates and ties carry dont_touch and the
# flops do not, and each flop is clocked by clk from a clock gate. Their
# inputs are tied, so they start and end no path, and the endpoint check
# above sees none of them.
set spare_cells 0
set spare_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spare_cells
  set master [[$inst getMaster] getName]
  set flop [string match SDF* $master]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend failures "spare $name is [$inst getPlacementStatus], not fixed"
  }
  if {![string match *_ASAP7_75t_L $master]} {
    lappend failures "spare $name is $master, not LVT"
  }
  if {$flop && [$inst isDoNotTouch]} {
    lappend failures "spare flop $name is dont_touch, which stops the tree builder"
  } elseif {!$flop && ![$inst isDoNotTouch]} {
    lappend failures "spare $name is not dont_touch"
  }
  if {$flop} {
    incr spare_flops
    set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_property $clock full_name}]
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$clocks ne "clk" || $driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend failures "spare flop $name is clocked by '$clocks', not by clk from a clock gate"
    }
  }
}

# Check the macros: placed, fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# Check that every supply pin is on its net and that the grid reaches it
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins off their supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid of $net is not connected: $message"
  }
}

# Count cells, area and threshold flavours
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
if {$slvt_share > $::env(MAX_SLVT_SHARE)} {
  lappend failures [format "SLVT share %.1f%% over %s%%" $slvt_share $::env(MAX_SLVT_SHARE)]
}

# Report timing by clock and by group
set report_file $reports/3_place.rpt
utl::teeFileBegin $report_file
puts [format "report: %d cells, %d taps, cell area %.1f um2, macro area %.1f um2" \
  $cells $taps $cell_area $macro_area]
puts [format "report: core %.3f x %.3f um, utilization %.1f%%, SLVT %.1f%% of cells" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $utilization $slvt_share]
if {$spare_cells} {
  puts "report: $spare_cells spare cells, of which $spare_flops flops clocked by clk from clock gates, tied and unread"
}

foreach clock {clk hclk} {
  set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set tns 0.0
  set failing [find_timing_paths -path_group $clock -sort_by_slack -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts [format "report: %-4s setup WNS %7.1f ps, TNS %9.1f ps, %d failing endpoints" \
    $clock $wns $tns [llength $failing]]
}
puts [format "report: hold WNS %.1f ps with ideal clocks" [sta::worst_slack -min]]

set macro_names {}
set address_pins {}
foreach inst $macros {
  lappend macro_names [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[regexp {^(addr_in|raddr_in|ce_in|ren_in)} [[$iterm getMTerm] getName]]} {
      lappend address_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}

puts "\nWorst path from the macro outputs to the R/S register"
report_checks -path_delay max -sort_by_slack -from [get_cells $macro_names] -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
puts "\nWorst path from the R/S register to the macro address pins"
report_checks -path_delay max -sort_by_slack -to [get_pins $address_pins] -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
puts "\nWorst path from an input port"
report_checks -path_delay max -group_path_count 1 -from [all_inputs] -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
puts "\nWorst path to an output port"
report_checks -path_delay max -group_path_count 1 -to [all_outputs] -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
puts "\nWorst path of each group"
report_checks -path_delay max -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd

# Fail on any flow check
foreach failure $failures {
  puts "report: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "report: flow checks passed"
