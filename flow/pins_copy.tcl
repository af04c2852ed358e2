# Pins of bpu copied from a shipped abstract
# Sourced by the floorplan in place of flow/pins.tcl when PIN_LEF names the
# abstract of a released block. Each signal port gets the layer and
# rectangle of its pin in that LEF, placed and never moved again, so that
# the block drops into the released block's place. A signal port without
# exactly one shape, or a LEF pin without a port, stops the stage.

source flow/pins_lef.tcl

proc copy_pins {block lef_file} {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set shapes [lef_pin_shapes $lef_file]

  set copied 0
  set failures {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $shapes $name]} {
      lappend failures "port $name has no pin in $lef_file"
      continue
    }
    set list [dict get $shapes $name]
    if {[llength $list] != 1} {
      lappend failures "pin $name has [llength $list] shapes in $lef_file"
      continue
    }
    lassign [lindex $list 0] layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      lappend failures "pin $name is on unknown layer $layer_name"
      continue
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus FIRM
    dict unset shapes $name
    incr copied
  }
  dict for {name list} $shapes {
    lappend failures "LEF pin $name has no port"
  }
  foreach failure $failures {
    puts "floorplan: FAIL $failure"
  }
  if {[llength $failures] > 0} {
    exit 1
  }
  puts "floorplan: $copied pins copied from $lef_file"
}

copy_pins $block $::env(PIN_LEF)
