# Leakage of every instance at one corner

set start [clock seconds]
set input $::env(LEAKAGE_DB)
source flow/setup.tcl
puts "leakage: read $input with [llength $::env(CELL_LIBS)] cell libraries in [expr {[clock seconds] - $start}] s"

# Read the parasitics and constraints
read_spef $::env(LEAKAGE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
puts "leakage: read $::env(LEAKAGE_SPEF) and $::env(SDC) in [expr {[clock seconds] - $start}] s"

# Write each instance's leakage
# The timer weights each when condition of a cell's leakage by its pins'
# state probabilities, here from the default activity. Sign-off's simulated
# activity gave 32% more standard-cell leakage at TT on 1.1's block, most of
# it in the clock tree, so compare these tables only with each other.
# The platform has no Liberty view of the fill cells, so the timer gives
# them no power and they are written as it gives it (0 W).
set table [open $::env(LEAKAGE_TABLE) w]
puts $table "instance\tmaster\tleakage_w"
set scene [sta::cmd_scene]
set cells 0.0
set macros 0.0
set count 0
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      puts "leakage: FAIL, [get_full_name $inst] ($master) has no Liberty cell"
      exit 1
    }
    incr unmodelled($master)
  }
  set leakage [lindex [sta::instance_power $inst $scene] 2]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $master $leakage] \t]
  if {$master in $::env(MACROS)} {
    set macros [expr {$macros + $leakage}]
  } else {
    set cells [expr {$cells + $leakage}]
  }
  incr count
}
close $table
foreach master [lsort [array names unmodelled]] {
  puts "leakage: $unmodelled($master) instances of $master have no Liberty cell"
}
puts "leakage: wrote $count instances to $::env(LEAKAGE_TABLE) in [expr {[clock seconds] - $start}] s"

# Compare with the power report
# The report's Total is a single-precision running sum that takes in the
# macros' 1.29 mW, which left it 0.1 uW above its own groups at TT, so the
# standard cells are compared with the sum of their groups.
utl::redirectStringBegin
report_power -format json -digits 9
set report [utl::redirectStringEnd]
foreach group {Sequential Combinational Clock Pad Macro Total} {
  if {![regexp "\"$group\": \{\[^\}\]*\"leakage\": (\[-+.eE0-9\]+)" $report -> reported($group)]} {
    puts "leakage: FAIL, no $group leakage in report_power"
    exit 1
  }
}
set reported_cells [expr {$reported(Sequential) + $reported(Combinational) + $reported(Clock) + $reported(Pad)}]
puts [format "leakage: standard cells %.6f uW by instance, %.6f uW by report_power (%+.4f%%)" [expr {$cells * 1e6}] \
  [expr {$reported_cells * 1e6}] [expr {100.0 * ($cells - $reported_cells) / $reported_cells}]]
puts [format "leakage: report_power total less macros %.6f uW" [expr {($reported(Total) - $reported(Macro)) * 1e6}]]
puts [format "leakage: macros %.6f uW by instance, %.6f uW by report_power" [expr {$macros * 1e6}] [expr {$reported(Macro) * 1e6}]]

# Stop on a sum that is not the report's
# The groups are single-precision sums too, about 0.001% off on 1.1's block.
if {abs($cells - $reported_cells) > 1e-4 * abs($reported_cells)} {
  puts "leakage: FAIL, the instance sum is not the report's total"
  exit 1
}
puts "leakage: done in [expr {[clock seconds] - $start}] s"
