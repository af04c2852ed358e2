# Synthetic functional ECO on the final bpu

set input $::env(ECO_TEST_DB)
source flow/setup.tcl
source flow/eco_route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set test_reports $::env(ECO_TEST_REPORTS)
file mkdir $test_reports
set start [clock seconds]
proc progress {text} {
  puts "eco_test: $text at [expr {[clock seconds] - $::start}] s"
}

# Describe every net's wire
# The signature is the wire's raw opcode and data stream, so two equal
# signatures in one session mean the same wire to the byte.
proc wire_signature {wire} {
  set data {}
  for {set i 0} {$i < [$wire count]} {incr i} {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  list [$wire count] [zlib crc32 [join $data]]
}
proc wire_figures {wire} {
  set length 0
  set vias 0
  set patches 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $last]} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      incr vias
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      incr patches
    }
  }
  list $length $vias $patches
}
proc describe_wires {block} {
  set wires {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set wires [$net getName] {none {0 0 0}}
    } else {
      dict set wires [$net getName] [list [wire_signature $wire] [wire_figures $wire]]
    }
  }
  return $wires
}
set wires_before [describe_wires $block]
progress "described [dict size $wires_before] wires"

# Take the fill out
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers

# Insert the ECO buffers
# Buffers go on small signal nets of the register block and the read data
# ports, which lie at the block's edge, and of three other units.
set buffer_cell [lindex [get_lib_cells */$::env(ECO_HOLD_BUFFER)] 0]
proc small_net {net} {
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    return 0
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  expr {$pins >= 2 && $pins <= 5}
}
proc flop_outputs {block prefix limit} {
  set found {}
  foreach inst [$block getInsts] {
    if {![string match $prefix [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [small_net [$iterm getNet]]} {
        lappend found [[$iterm getNet] getName]
        break
      }
    }
    if {[llength $found] >= $limit} {
      break
    }
  }
  return $found
}
set count $::env(ECO_TEST_BUFFERS)
set targets {}
if {$count > 0} {
  foreach index {0 3 5 8 11 14 17 20 23 26 29 31} {
    set net [$block findNet "ahb_hrdata\[$index\]"]
    if {[small_net $net]} {
      lappend targets [$net getName]
    }
  }
  lappend targets {*}[flop_outputs $block u_regs.* 14]
  foreach unit {u_history.* u_update.* u_pred_queue.* u_target.* u_perceptron.*} {
    lappend targets {*}[flop_outputs $block $unit 3]
  }
  set targets [lrange [lsort -unique $targets] 0 [expr {$count - 1}]]
}

# Record cells and connections
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set masters {}
set places {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Lock the placed cells, so that only the new ones move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set number 0
foreach name $targets {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    continue
  }
  incr number
  insert_buffer -buffer_cell $buffer_cell -net $net \
    -buffer_name eco_test_$number -net_name eco_test_net_$number
}
progress "inserted $number buffers"

# Legalize the new cells with the placed cells locked
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
    incr moved_cells
  }
}
progress "placed, $moved_cells old cells moved"

# Drop the wires of every net whose pins changed or moved
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] || [dict get $places $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name 1
  }
}
set nets [lsort [dict keys $changed]]
foreach name $nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
progress "[llength $nets] nets lose their wires"

# Route the changed nets
set markers [eco_route $nets $test_reports]
set channel [open $test_reports/eco_route_nets.txt]
set rerouted [split [string trim [read $channel]] \n]
close $channel
foreach name $rerouted {
  dict set changed $name 1
}
progress "routed"

# Fill the rows and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
progress "filled"

# Compare the cells with the block as read
set kept 0
set moved {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr kept
  } else {
    lappend moved $name
  }
}
puts "eco_test: cells [dict size $cells_before] before, [llength [$block getInsts]] after, $kept in place, [llength $moved] moved or changed, $added new"

# Compare every other net's wiring with the block as read
set wires_after [describe_wires $block]
set same 0
set differ {}
set totals {0 0 0 0 0 0}
dict for {name description} $wires_before {
  if {[dict exists $changed $name]} {
    continue
  }
  if {![dict exists $wires_after $name]} {
    lappend differ $name
    continue
  }
  set after [dict get $wires_after $name]
  if {[lindex $description 0] eq [lindex $after 0]} {
    incr same
  } else {
    lappend differ $name
  }
  lassign [lindex $description 1] length vias patches
  lassign [lindex $after 1] length_after vias_after patches_after
  set totals [list [expr {[lindex $totals 0] + $length}] [expr {[lindex $totals 1] + $vias}] [expr {[lindex $totals 2] + $patches}] \
    [expr {[lindex $totals 3] + $length_after}] [expr {[lindex $totals 4] + $vias_after}] [expr {[lindex $totals 5] + $patches_after}]]
}
lassign $totals length vias patches length_after vias_after patches_after
puts [format "eco_test: untouched nets %d, same wire %d, different %d" [expr {$same + [llength $differ]}] $same [llength $differ]]
puts [format "eco_test: untouched wire length %.3f um before, %.3f um after" [expr {$length / double($dbu)}] [expr {$length_after / double($dbu)}]]
puts "eco_test: untouched vias $vias before, $vias_after after, patches $patches before, $patches_after after"
set new_length 0
set new_vias 0
set new_patches 0
foreach name $rerouted {
  lassign [wire_figures [[$block findNet $name] getWire]] length vias patches
  incr new_length $length
  incr new_vias $vias
  incr new_patches $patches
}
puts [format "eco_test: rerouted nets %d, wire length %.3f um, vias %d, patches %d" [llength $rerouted] [expr {$new_length / double($dbu)}] $new_vias $new_patches]
if {[llength $differ]} {
  puts "eco_test: FAIL untouched nets changed: [lrange $differ 0 19]"
}

# Write the patched block
write_db $::env(ECO_TEST_OUT)
progress "wrote $::env(ECO_TEST_OUT)"
if {[llength $differ] || $markers} {
  exit 1
}
