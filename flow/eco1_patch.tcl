# Functional ECO 1.1 on the routed bpu

set input $::env(ECO_BASE)
source flow/setup.tcl
set reports $::env(ECO_REPORTS)
file mkdir $reports
set ::clock_tree_built 1
read_sdc $::env(SDC)
log_constraints $::env(SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(ECO_PATCH)

# Database name of a synthesized instance
# The Verilog reader escapes the brackets of a flat register name.
proc find_inst {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco1: no instance $name in the routed block"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: no pin $pin on [$inst getName]"
  }
  return $iterm
}

# Net that the patch reads at a cut point
# An input port is read after the buffer that the flow put behind it.
proc leaf_net {leaf} {
  if {[string match port:* $leaf]} {
    set bterm [$::block findBTerm [string range $leaf 5 end]]
    if {$bterm eq "NULL"} {
      error "eco1: no port for $leaf"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A"} {
      set buffer [[lindex $loads 0] getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        return [[find_iterm $buffer Y] getNet]
      }
    }
    return $net
  }
  if {![regexp {^inst:(.*)/([^/]+)$} $leaf -> name pin]} {
    error "eco1: unreadable leaf $leaf"
  }
  set net [[find_iterm [find_inst $name] $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: $leaf has no net in the routed block"
  }
  return $net
}

proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc net_pins {net} {
  lsort [concat \
    [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# Record the routed block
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

# Free the filled rows
remove_fillers
set fillers [expr {[dict size $masters] - [llength [$block getInsts]]}]
puts "eco1: $fillers fillers removed"

# Add the cells of the changed cones
set added {}
foreach entry $eco_cells {
  lassign $entry name master source connections
  set library_master [$db findMaster $master]
  if {$library_master eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $block $library_master $name]
  lappend added $inst
  foreach {pin kind target} $connections {
    if {$kind eq "leaf"} {
      set net [leaf_net $target]
    } else {
      set net [patch_net $target]
    }
    [find_iterm $inst $pin] connect $net
  }
}
puts "eco1: [llength $added] cells added"

# Move each changed point onto its new cone
set orphans {}
# An output port takes the new logic at the input of the flow's port buffer.
foreach entry $eco_points {
  lassign $entry point kind target
  set net [expr {$kind eq "leaf" ? [leaf_net $target] : [patch_net $target]}]
  if {[regexp {^port:(.*)$} $point -> port]} {
    set bterm [$block findBTerm $port]
    set driver {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "eco1: $port is not driven by a port buffer"
    }
    set iterm [find_iterm $driver A]
  } elseif {[regexp {^inst:(.*)/([^/]+)$} $point -> name pin]} {
    set iterm [find_iterm [find_inst $name] $pin]
  } else {
    error "eco1: unreadable point $point"
  }
  lappend orphans [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts "eco1: $point now on [$net getName]"
}

# Sweep the logic left without loads
# The sweep walks back from the nets that the changed points left, so that
# the clock tree's dummy loads and other cells without loads in 1.0 stay.
# Registers, clock gates, macros and taps are never swept.
proc unloaded {net} {
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      return 0
    }
  }
  return 1
}
set removed {}
set queue $orphans
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}] || ![unloaded $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|TAPCELL|DHLx|DLLx)} [$master getName]]} {
      continue
    }
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]}}]
    if {[llength [lmap output $outputs {expr {[unloaded $output] ? [continue] : $output}}]]} {
      continue
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}}]
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    lappend queue {*}$inputs
  }
}
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco1: [llength $removed] cells swept, $empty empty nets removed"
set file [open $reports/eco1_swept.txt w]
puts $file [join $removed \n]
close $file

# Start each new cell at the middle of the pins that it meets
proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend points [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend points $bterm
    }
  }
  return $points
}
set fresh [dict create]
foreach inst $added {
  dict set fresh $inst 1
}
set spots {}
foreach pass {1 2 3 4 5 6 7 8} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach other [neighbours $inst] {
      if {[string match *dbBTerm $other]} {
        set box [$other getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      } elseif {[dict exists $fresh $other]} {
        if {![dict exists $spots $other]} {
          continue
        }
        set point [dict get $spots $other]
      } else {
        set point [$other getLocation]
      }
      incr x [lindex $point 0]
      incr y [lindex $point 1]
      incr count
    }
    if {$count} {
      dict set spots $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $spots $inst]} {
    error "eco1: [$inst getName] meets no placed pin"
  }
  $inst setLocation {*}[dict get $spots $inst]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $fresh $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
global_connect

# Time the patched block on 1.0's parasitics
# Nets without extracted values, the new ones among them, get estimates.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
proc worst {corner delay} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}
}
proc report_slack {stage} {
  foreach corner {slow fast} {
    puts [format "eco1: %-7s %-4s setup WNS %7.1f ps, hold WNS %6.1f ps" $stage $corner [worst $corner max] [worst $corner min]]
  }
}
report_slack placed

# Repair only around the patch
# Every cell of 1.0 is held, so repair buffers and resizes new logic only.
foreach inst $locked {
  $inst setDoNotTouch 1
}
release_scan
repair_design
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization 70
hold_scan
detailed_placement
foreach inst $locked {
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
}
report_slack repaired
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] || [dict get $places $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set moved [[$iterm getNet] getName] 1
      }
    }
  }
}
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $moved $name] || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend changed $name
  }
}
set file [open $reports/eco1_nets.txt w]
puts $file [join [lsort $changed] \n]
close $file
set cells_added [expr {[llength [$block getInsts]] + [llength $removed] - ([dict size $masters] - $fillers)}]
puts "eco1: $cells_added cells added, [llength $removed] removed, [llength $changed] nets to route"
write_db $::env(ECO_OUT)
