# Pins of bpu mapped from a shipped abstract onto a new outline
# Sourced by the floorplan in place of flow/pins_copy.tcl when PIN_MAP is 1.
# Every signal port keeps the edge, layer, shape and order of its pin in the
# abstract (PIN_LEF), and each group of pins keeps its pitch. A group moves
# with the feature it faces in the released block: the die's middle, a
# block-table bank's end or a die corner on the west edge, the edge's middle
# on the north and south edges. Moves are whole tracks, and the pin placer
# never runs.

source flow/pins_lef.tcl

set tech [$db getTech]
set shapes [lef_pin_shapes $::env(PIN_LEF)]
lassign [lef_size $::env(PIN_LEF)] old_width old_height
set die [$block getDieArea]
set new_width [expr {double([$die dx]) / $dbu}]
set new_height [expr {double([$die dy]) / $dbu}]
set track 0.048
set group_gap 1.0
set corner_clearance 2.0
set failures {}

# Sort the pins by edge of the released die
set edges {W {} E {} S {} N {}}
dict for {name list} $shapes {
  if {[llength $list] != 1} {
    lappend failures "pin $name has [llength $list] shapes in $::env(PIN_LEF)"
    continue
  }
  lassign [lindex $list 0] layer x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set distances [list W $x E [expr {$old_width - $x}] S $y N [expr {$old_height - $y}]]
  set edge W
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  set position [expr {$edge in {W E} ? $y : $x}]
  dict lappend edges $edge [list $position $name]
}

# Find the features of the west edge in both outlines
# Both outlines center the bank on the core and snap it as flow/macros.tcl
# does, so the released bank's ends follow from the released die.
set bank_master [$db findMaster fakeram_256x128]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set old_middle [expr {$old_height / 2}]
set old_bank_bottom [expr {floor(($old_middle - $bank_height / 2) / 2.16 + 1e-6) * 2.16}]
set bank_box [[find_macro $block fakeram_256x128 u_bt_bank0] getBBox]
set old_features [list 0.0 $old_bank_bottom $old_middle [expr {$old_bank_bottom + $bank_height}] $old_height]
set new_features [list 0.0 [expr {double([$bank_box yMin]) / $dbu}] [expr {$new_height / 2}] \
  [expr {double([$bank_box yMax]) / $dbu}] $new_height]
set feature_names {"die bottom" "bank bottom" "die middle" "bank top" "die top"}

proc snap_track {value} {
  global track
  expr {round($value / $track) * $track}
}

# Move each group of the west edge with its nearest feature
set moves {}
set west [lsort -real -index 0 [dict get $edges W]]
set groups {}
set group {}
set previous ""
foreach entry $west {
  if {$previous ne "" && [lindex $entry 0] - $previous > $group_gap} {
    lappend groups $group
    set group {}
  }
  lappend group $entry
  set previous [lindex $entry 0]
}
if {[llength $group] > 0} {
  lappend groups $group
}
foreach group $groups {
  set low [lindex $group 0 0]
  set high [lindex $group end 0]
  set best 0
  set best_distance 1e9
  foreach feature $old_features index {0 1 2 3 4} {
    set distance [expr {$feature < $low ? $low - $feature : ($feature > $high ? $feature - $high : 0.0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  set shift [snap_track [expr {[lindex $new_features $best] - [lindex $old_features $best]}]]
  foreach entry $group {
    dict set moves [lindex $entry 1] [list 0.0 $shift]
  }
  puts [format "floorplan: west %3d pins %-18s .. %-18s %8.3f to %8.3f, with the %-11s moved %7.3f um" \
    [llength $group] [lindex $group 0 1] [lindex $group end 1] $low $high [lindex $feature_names $best] $shift]
}

# Move the north and south edges with their middle
set shift [snap_track [expr {($new_width - $old_width) / 2}]]
foreach entry [dict get $edges S] {
  dict set moves [lindex $entry 1] [list $shift 0.0]
}
foreach entry [dict get $edges N] {
  dict set moves [lindex $entry 1] [list $shift [expr {$new_height - $old_height}]]
}
foreach entry [dict get $edges E] {
  dict set moves [lindex $entry 1] [list [expr {$new_width - $old_width}] 0.0]
}
puts [format "floorplan: north %d and south %d pins moved %.3f um, east %d" \
  [llength [dict get $edges N]] [llength [dict get $edges S]] $shift [llength [dict get $edges E]]]

# Check order, spacing and corners on each edge
dict for {edge entries} $edges {
  set length [expr {$edge in {W E} ? $new_height : $new_width}]
  set axis [expr {$edge in {W E} ? 1 : 0}]
  set moved [lmap entry [lsort -real -index 0 $entries] {
    lassign $entry position name
    list [expr {$position + [lindex [dict get $moves $name] $axis]}] $name
  }]
  set previous ""
  foreach entry $moved {
    lassign $entry position name
    if {$position < $corner_clearance || $position > $length - $corner_clearance} {
      lappend failures [format "pin %s at %.3f um lies within %.1f um of a corner of the %s edge" \
        $name $position $corner_clearance $edge]
    }
    if {$previous ne "" && $position - $previous < $track} {
      lappend failures [format "pin %s at %.3f um is out of order or on its neighbour's track" $name $position]
    }
    set previous $position
  }
}

# Create the pins
set mapped 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $moves $name]} {
    lappend failures "port $name has no pin in $::env(PIN_LEF)"
    continue
  }
  lassign [lindex [dict get $shapes $name] 0] layer_name x0 y0 x1 y1
  lassign [dict get $moves $name] dx dy
  set layer [$tech findLayer $layer_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {round(($x0 + $dx) * $dbu)}] [expr {round(($y0 + $dy) * $dbu)}] \
    [expr {round(($x1 + $dx) * $dbu)}] [expr {round(($y1 + $dy) * $dbu)}]
  $bpin setPlacementStatus FIRM
  dict unset moves $name
  incr mapped
}
dict for {name move} $moves {
  lappend failures "LEF pin $name has no port"
}
foreach failure $failures {
  puts "floorplan: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "floorplan: $mapped pins mapped from $::env(PIN_LEF) onto the $new_width x $new_height um die"
