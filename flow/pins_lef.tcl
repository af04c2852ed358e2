# Pin shapes of a shipped abstract

# Read each signal pin's layer and rectangle from a LEF
proc lef_pin_shapes {lef_file} {
  set file [open $lef_file]
  set shapes {}
  set pin ""
  set layer ""
  set power 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
      set layer ""
      set power 0
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      set power 1
    } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    } elseif {$pin ne "" && !$power && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      dict lappend shapes $pin [list $layer $x0 $y0 $x1 $y1]
    } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $file
  return $shapes
}

# Read the die size of a LEF macro
proc lef_size {lef_file} {
  set file [open $lef_file]
  set text [read $file]
  close $file
  if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
    return {}
  }
  list $width $height
}
