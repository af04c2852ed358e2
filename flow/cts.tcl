# Clock tree of bpu

set input $::env(OUT)/3_stitch.odb
source flow/setup.tcl
read_sdc $::env(SDC)
log_constraints $::env(SDC)
release_scan
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The platform's clock wire estimate is about 51 ohm/um against 19 on M5,
# so model the clock on M5.
set_wire_rc -clock -layer M5

# Repair the stitched chains
# Stitching joins each QN to the next flop's SI, sometimes a row or a chain
# end away, so those nets need slew repair before the tree is built.
estimate_parasitics -placement
repair_design

set leaf_master [$db findMaster $::env(CTS_LEAF_BUFFER)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find the clock gates and their nets
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[$inst findITerm GCLK] getNet]
  }
}
puts "cts: [llength $gated_nets] clock gates"

# Put the free flops of each clock behind buffers in the gates' place
# Every sink then sits behind one gate or one buffer below the root, so the
# tree builder sees gated and free branches at the same depth.
proc add_branch {block master name flops} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set x 0
  set y 0
  foreach pin $flops {
    lassign [[$pin getInst] getLocation] fx fy
    incr x $fx
    incr y $fy
  }
  set count [llength $flops]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

set branch_nets {}
set root_nets {}
foreach port {clk hclk} {
  set root [[$block findBTerm $port] getNet]
  lappend root_nets $root
  set flops {}
  foreach iterm [$root getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
  set groups [expr {([llength $flops] + $::env(CTS_BRANCH_FLOPS) - 1) / $::env(CTS_BRANCH_FLOPS)}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $flops] / $groups}]
    set last [expr {($group + 1) * [llength $flops] / $groups - 1}]
    set members [lrange $flops $first $last]
    lassign [add_branch $block $leaf_master ${port}_branch_$group $members] inst net
    [$inst findITerm A] connect $root
    [$inst findITerm Y] connect $net
    foreach pin $members {
      $pin disconnect
      $pin connect $net
    }
    lappend branch_nets $net
  }
  puts "cts: $port has [llength $flops] free flops behind $groups buffers"
}
detailed_placement

# Take the macro gate and the macro clock pins off the tree
# The tree builder would put the macros on a macro tree of their own and
# clock them well ahead of the flops. The macro gate is left with no sinks,
# so it would land at the flops' leaf level. Both are joined to the register
# tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
set macro_gate [[[lindex [lindex $macro_pins 0] 1] getFirstOutput] getInst]
set macro_gate_clock [$macro_gate findITerm CLK]
set clock_root [$macro_gate_clock getNet]
$macro_gate_clock disconnect
puts "cts: [llength $macro_pins] macro clock pins and [$macro_gate getName] taken off for the tree"

# Build the tree
# No net is named, so the builder traces the nets below the gates itself
# and allows for their trees when it builds the one above.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -repair_clock_nets {*}$::env(CTS_ARGS)

# Read arrivals on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
log_constraints $::env(SDC)
estimate_parasitics -placement

proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  expr {$total / [llength $values]}
}

# Find the nodes of the tree above the gates
# Nets that drive flops and the free branches below their buffers are left
# out, because an extra input there slows every flop on the net.
proc drives_flops {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set root_nodes {}
set pending [list $clock_root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[$net getFirstOutput] ne "NULL" && ![drives_flops $net]} {
    lappend root_nodes $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![string match *_branch_*_buffer [$inst getName]]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend pending $below
      }
    }
  }
}
puts "cts: [llength $root_nodes] tree nodes above the gates"
set flop_mean [mean [sink_arrivals clk]]

# Hang each macro on a leaf of its own
# The leaf buffer stands beside the macro's clock pins, outside its halo.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set macro_master [$db findMaster $::env(CTS_MACRO_BUFFER)]
set buffer_width [$macro_master getWidth]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

set pins_by_macro {}
foreach entry $macro_pins {
  dict lappend pins_by_macro [[[lindex $entry 0] getInst] getName] [lindex $entry 0]
}
set leaves_by_side {}
dict for {macro pins} $pins_by_macro {
  set inst [$block findInst $macro]
  set macro_box [$inst getBBox]
  set pin_box [[lindex $pins 0] getBBox]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {abs([$pin_box xMin] - [$macro_box xMin]) < abs([$pin_box xMax] - [$macro_box xMax])} {
    set bx [expr {[$macro_box xMin] - $halo - $buffer_width}]
  } else {
    set bx [expr {[$macro_box xMax] + $halo}]
  }
  set name [string map {. _} $macro]_clock
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $macro_master ${name}_leaf_buffer]
  $buffer setLocation $bx [expr {$py / $row_height * $row_height}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  set side [expr {([$macro_box xMin] + [$macro_box xMax]) / 2 < $die_middle ? "west" : "east"}]
  dict lappend leaves_by_side $side $buffer
}

# Feed the leaves of each macro group from a buffer of its own
# The group buffer stands at the inner leaf column, level with the middle of
# the group's leaves, and the macro gate between the group buffers. The gate
# is upsized because an ICGx1 leaves about 230 ps of slew on the two wires.
set gate_net [[$macro_gate findITerm GCLK] getNet]
set gate_x 0
set gate_y 0
dict for {side leaves} $leaves_by_side {
  set gx ""
  set gy 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    if {$gx eq "" || ($side eq "west" && $lx > $gx) || ($side eq "east" && $lx < $gx)} {
      set gx $lx
    }
    incr gy $ly
  }
  set gy [expr {$gy / [llength $leaves] / $row_height * $row_height}]
  set net [odb::dbNet_create $block macro_${side}_clock]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $macro_master macro_${side}_group_buffer]
  $buffer setLocation $gx $gy
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $net
  foreach leaf $leaves {
    [$leaf findITerm A] connect $net
  }
  incr gate_x $gx
  incr gate_y $gy
}
set groups [dict size $leaves_by_side]
$macro_gate swapMaster [$db findMaster $::env(CTS_MACRO_GATE)]
$macro_gate setLocation [expr {$gate_x / $groups}] [expr {$gate_y / $groups / $row_height * $row_height}]
puts "cts: [dict size $pins_by_macro] macros on leaves of their own in $groups groups below [$macro_gate getName]"

# Feed the macro gate from the tree above the gates
# The chosen node is the one whose arrival, plus the delay from the node to
# the macro pins, comes nearest the mean flop arrival. That delay is read on a
# first connection to the nearest node. Distance to the node is weighted so
# that no long input wire is drawn.
proc node_arrival {net} {
  set driver [$net getFirstOutput]
  get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise
}

proc node_distance {net inst} {
  lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
  lassign [$inst getLocation] x y
  expr {(abs($dx - $x) + abs($dy - $y)) / double($::dbu)}
}

proc macro_arrivals {pins} {
  lmap entry $pins {
    set pin [lindex $entry 0]
    get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise
  }
}

detailed_placement
set nearest ""
foreach net $root_nodes {
  set distance [node_distance $net $macro_gate]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $net
    set nearest_distance $distance
  }
}
$macro_gate_clock connect $nearest
estimate_parasitics -placement
set macro_stage [expr {[mean [macro_arrivals $macro_pins]] - [node_arrival $nearest]}]

set best ""
set best_score 0
foreach net $root_nodes {
  set score [expr {abs([node_arrival $net] + $macro_stage - $flop_mean) + $::env(CTS_MACRO_PS_PER_UM) * [node_distance $net $macro_gate]}]
  if {$best eq "" || $score < $best_score} {
    set best $net
    set best_score $score
  }
}
if {$best ne $nearest} {
  $macro_gate_clock disconnect
  $macro_gate_clock connect $best
  estimate_parasitics -placement
}
set arrivals [macro_arrivals $macro_pins]
puts [format "cts: macro gate on %s, %.1f ps to the macros, macros %.1f to %.1f ps against flop mean %.1f ps" \
  [$best getName] $macro_stage [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $flop_mean]
write_db $out/4_cts_tree.odb
estimate_parasitics -placement

# Mend the leaves whose registers see a slow clock edge
# Clusters of 30 sinks leave some leaves over the typical corner's 60 ps at
# the clock pins, so each leaf over CTS_SINK_SLEW_PS at the slow corner is
# upsized, and one that upsizing cannot mend is split by location.
source flow/clock_leaves.tcl
mend_leaves $::env(CTS_SINK_SLEW_PS) $::env(CTS_SPLIT_SPAN_UM) cts {} {
  detailed_placement
  estimate_parasitics -placement
}

# Delay the early gates
# The builder balances the gated trees only coarsely. Each gate or free
# branch whose latest sink is more than one buffer ahead of the 95th
# percentile of the branches' latest sinks gets a delay buffer at its clock
# input, for at most CTS_BALANCE_ROUNDS rounds.
proc branch_root {pin} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      return ""
    }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {[string match ICG* [get_property $inst ref_name]] || [string match *_branch_*_buffer $name]} {
      return $name
    }
    set pin [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
  }
  return ""
}

set delay_master $::env(CTS_DELAY_BUFFER)
set delayed 0
for {set round 0} {$round < $::env(CTS_BALANCE_ROUNDS)} {incr round} {
  set latest {}
  set overall 0.0
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set root [branch_root $pin]
    if {$root eq ""} {
      continue
    }
    if {![dict exists $latest $root] || [dict get $latest $root] < $arrival} {
      dict set latest $root $arrival
    }
  }
  set ordered [lsort -real [dict values $latest]]
  set overall [lindex $ordered [expr {[llength $ordered] * 19 / 20}]]
  set moved 0
  dict for {root arrival} $latest {
    if {$arrival >= $overall - $::env(CTS_BALANCE_STEP_PS)} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells $root]]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    lassign [$inst getLocation] x y
    set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]_delay_$round
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster $delay_master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    incr moved
  }
  puts [format "cts: balance round %d, target %.1f ps, %d branches delayed" $round $overall $moved]
  incr delayed $moved
  if {$moved == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "cts: $delayed delay buffers"

# Propagate the clocks and count the port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
log_constraints $::env(SDC)
release_scan
estimate_parasitics -placement

puts "cts: before repair, setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"

# Repair setup, then hold at both corners with a margin
if {$::env(CTS_REPAIR)} {
  repair_timing -setup -max_utilization 70
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 70
}
detailed_placement
source flow/mirror.tcl
mirror_cells
check_placement -verbose
global_connect
write_db $out/4_cts.odb

# Report the tree and timing
hold_scan
estimate_parasitics -placement
utl::teeFileBegin $reports/4_cts.rpt
report_clock_skew

# Read the arrival and slew at every register clock pin
foreach clock {clk hclk} {
  set arrivals {}
  set slews {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max]
  }
  set count [llength $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  puts [format "cts: %-4s %d sinks, arrival min %.1f max %.1f mean %.1f ps, spread %.1f ps, worst clock-pin slew %.1f ps" \
    $clock $count [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$total / $count}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [tcl::mathfunc::max {*}$slews]]
}
foreach entry $macro_pins {
  set pin [lindex $entry 0]
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  puts [format "cts: macro %s arrival %.1f ps" $name [get_property [get_pins $name] arrival_max_rise]]
}

# Count cells and threshold flavours
set cells 0
set slvt 0
set clock_buffers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match clkbuf* [$inst getName]] || [string match *_leaf_buffer [$inst getName]] ||
      [string match *_group_buffer [$inst getName]] || [string match *_branch_*_buffer [$inst getName]]} {
    incr clock_buffers
  }
}
puts [format "cts: %d cells, cell area %.1f um2, %d clock buffers, SLVT %.1f%% of cells" \
  $cells $cell_area $clock_buffers [expr {100.0 * $slvt / $cells}]]

foreach clock {clk hclk} {
  set worst [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set tns 0.0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set hold [find_timing_paths -path_group $clock -path_delay min -sort_by_slack -group_path_count 1]
  set hold_wns [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : 0.0}]
  puts [format "cts: %-4s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps" $clock $wns $tns $hold_wns]
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd
