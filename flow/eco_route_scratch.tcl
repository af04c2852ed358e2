# Scratch route of the ECO nets of bpu

source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
set start [clock seconds]
proc progress {text} {
  puts "eco_route_scratch: $text at [expr {[clock seconds] - $::start}] s"
}

# Read the Liberty views
# Global routing tells a clock net that reaches register clock pins from
# one that does not by the cells' Liberty, and keeps only the latter on the
# clock layers, as the flow's own global route does.
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the block from its DEF
# Sign-off's closing notes (section ECOs) saw the router crash when the held
# nets were read from the .odb.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)

set block [ord::get_db_block]
progress "read [llength [$block getNets]] nets"

set routed {}
set channel [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  dict set routed $name 1
}
close $channel

# Keep the nets that a check named as ordinary wiring
# The router judges corner spacing only against the corners of ordinary
# wiring, so a held net that met a rerouted one in a check stays ordinary.
# It keeps its wire unless the router has to move it.
set kept {}
set kept_names {}
if {[info exists ::env(ECO_ROUTE_KEEP)] && [file exists $::env(ECO_ROUTE_KEEP)]} {
  set channel [open $::env(ECO_ROUTE_KEEP)]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$name eq "" || $net eq "NULL" || [dict exists $routed $name]} {
      continue
    }
    lappend kept $net
    dict set kept_names $name 1
  }
  close $channel
}
progress "kept [llength $kept] nets beside the listed ones as ordinary wiring"

# Hold every other net as special wiring
# Each wire segment, via and patch becomes a special box of its own, so the
# router neither moves nor checks it against its neighbours, and sees it as
# a fixed shape beside the nets that it routes.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || [dict exists $kept_names [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
progress "held $held nets as $boxes special boxes"

# Drop the listed nets' own wires
# A neighbour that joins in a later round still has its wire in the DEF.
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    puts "eco_route_scratch: FAIL net $name is missing or special"
    exit 1
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Record the kept nets' wires
set channel [open $::env(ECO_ROUTE_WIRES).before w]
foreach net $kept {
  eco_route_write_wire $net $channel
}
close $channel

# Route the listed nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose
progress "global route done"
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter $::env(ECO_ROUTE_END_ITER) -verbose 1
progress "detailed route done"

# Write the routed wires and the block vias that they use
set wires_file $::env(ECO_ROUTE_WIRES).wires
set channel [open $wires_file w]
foreach name [dict keys $routed] {
  eco_route_write_wire [$block findNet $name] $channel
}
close $channel

# Add the kept nets, and list those that the router moved
proc wire_texts {file} {
  set channel [open $file]
  set texts {}
  foreach line [split [read $channel] \n] {
    if {[string match "net *" $line]} {
      set key $line
      set text {}
    }
    append text $line \n
    if {$line eq "end"} {
      dict set texts $key $text
    }
  }
  close $channel
  return $texts
}
set channel [open $::env(ECO_ROUTE_WIRES).after w]
foreach net $kept {
  eco_route_write_wire $net $channel
}
close $channel
set before [wire_texts $::env(ECO_ROUTE_WIRES).before]
set after [wire_texts $::env(ECO_ROUTE_WIRES).after]
set moved {}
set channel [open $wires_file a]
dict for {key text} $after {
  puts -nonewline $channel $text
  if {[dict get $before $key] ne $text} {
    lappend moved [string range $key 4 end]
  }
}
close $channel
set channel [open $::env(ECO_ROUTE_WIRES).moved w]
puts $channel [join $moved \n]
close $channel
file delete $::env(ECO_ROUTE_WIRES).before $::env(ECO_ROUTE_WIRES).after
progress "[llength $moved] of [llength $kept] kept nets were moved by the router"
set channel [open $wires_file]
set wires [read $channel]
close $channel
file delete $wires_file
set channel [open $::env(ECO_ROUTE_WIRES) w]
eco_route_write_vias $block $wires $channel
puts -nonewline $channel $wires
close $channel
progress "wrote [dict size $routed] wires"
