# ECO route of bpu

set ::eco_route_dir [file dirname [file normalize [info script]]]

# Read the non-default rule that follows a path
proc eco_route_rule {decoder} {
  if {[$decoder peek] != $odb::dbWireDecoder_RULE} {
    return ""
  }
  $decoder next
  set rule [$decoder getRule]
  return " [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]"
}

# Write a net's wire as one line an opcode
# Points and vias carry their junction number, so that a branch can name
# the point it leaves from when the wire is encoded again. A patch's four
# offsets are read from the wire's own data, because the decoder's getRect
# cannot be called from Tcl.
proc eco_route_write_wire {net channel} {
  puts $channel "net [$net getName]"
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts $channel "end"
    return
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set junction [$decoder getJunctionId]
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        puts $channel "path [[$decoder getLayer] getName] [$decoder getWireType][eco_route_rule $decoder]"
      } $odb::dbWireDecoder_JUNCTION {
        puts $channel "junction [$decoder getJunctionValue] [$decoder getWireType][eco_route_rule $decoder]"
      } $odb::dbWireDecoder_SHORT {
        puts $channel "short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
      } $odb::dbWireDecoder_VWIRE {
        puts $channel "vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]"
      } $odb::dbWireDecoder_POINT {
        puts $channel "point $junction [$decoder getPoint]"
      } $odb::dbWireDecoder_POINT_EXT {
        puts $channel "point $junction [$decoder getPoint_ext]"
      } $odb::dbWireDecoder_VIA {
        puts $channel "via $junction [[$decoder getVia] getName]"
      } $odb::dbWireDecoder_TECH_VIA {
        puts $channel "techvia $junction [[$decoder getTechVia] getName]"
      } $odb::dbWireDecoder_RECT {
        puts $channel "rect [lmap offset {0 1 2 3} {$wire getData [expr {$junction + $offset}]}]"
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        puts $channel "iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      } $odb::dbWireDecoder_BTERM {
        puts $channel "bterm [[$decoder getBTerm] getName]"
      } default {
        error "eco_route: net [$net getName] has wire opcode $opcode, which the splice does not copy"
      }
  }
  puts $channel "end"
}

# Write the definition of every block via that the wires use
proc eco_route_write_vias {block channel} {
  foreach via [$block getVias] {
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts $channel [list blockvia [$via getName] $boxes]
  }
}

# Find a non-default rule's layer rule in the block or the technology
proc eco_route_layer_rule {block name layer} {
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    set rule [[[$block getDataBase] getTech] findNonDefaultRule $name]
  }
  if {$rule eq "NULL"} {
    error "eco_route: non-default rule $name is not in the block"
  }
  $rule getLayerRule [[[$block getDataBase] getTech] findLayer $layer]
}

# Encode the wires of a wire file into the block
# Each listed net loses its wire first. A block via that the block lacks is
# created from its boxes, and one of the same name with other boxes stops
# the splice.
proc eco_route_read_wires {block file} {
  set tech [[$block getDataBase] getTech]
  set channel [open $file]
  set nets {}
  set encoder [odb::dbWireEncoder]
  while {[gets $channel line] >= 0} {
    set words [split $line]
    switch [lindex $words 0] {
      blockvia {
        lassign $line keyword name boxes
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          set via [odb::dbVia_create $block $name]
          foreach {layer x1 y1 x2 y2} $boxes {
            odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
          }
        } else {
          set present {}
          foreach box [$via getBoxes] {
            lappend present [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
          if {$present ne $boxes} {
            error "eco_route: via $name differs between the route and the block"
          }
        }
      }
      net {
        set name [string range $line 4 end]
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco_route: net $name of the route is not in the block"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        set wire [odb::dbWire_create $net]
        $encoder begin $wire
        set junctions {}
        lappend nets $name
      }
      path {
        set layer [$tech findLayer [lindex $words 1]]
        if {[llength $words] > 3} {
          $encoder newPath $layer [lindex $words 2] [eco_route_layer_rule $block {*}[lrange $words 3 4]]
        } else {
          $encoder newPath $layer [lindex $words 2]
        }
      }
      junction {
        set junction [dict get $junctions [lindex $words 1]]
        if {[llength $words] > 3} {
          $encoder newPath $junction [lindex $words 2] [eco_route_layer_rule $block {*}[lrange $words 3 4]]
        } else {
          $encoder newPath $junction [lindex $words 2]
        }
      }
      short {
        $encoder newPathShort [dict get $junctions [lindex $words 1]] [$tech findLayer [lindex $words 2]] [lindex $words 3]
      }
      vwire {
        $encoder newPathVirtualWire [dict get $junctions [lindex $words 1]] [$tech findLayer [lindex $words 2]] [lindex $words 3]
      }
      point {
        dict set junctions [lindex $words 1] [$encoder addPoint {*}[lrange $words 2 end]]
      }
      via {
        dict set junctions [lindex $words 1] [$encoder addVia [$block findVia [lindex $words 2]]]
      }
      techvia {
        dict set junctions [lindex $words 1] [$encoder addTechVia [$tech findVia [lindex $words 2]]]
      }
      rect {
        $encoder addRect {*}[lrange $words 1 end]
      }
      iterm {
        $encoder addITerm [[$block findInst [lindex $words 1]] findITerm [lindex $words 2]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $words 1]]
      }
      end {
        if {[info exists wire]} {
          $encoder end
          unset wire
        }
      }
    }
  }
  close $channel
  return $nets
}

# Count the markers of a router report
proc eco_route_markers {report} {
  if {![file exists $report]} {
    error "eco_route: the router wrote no marker report $report"
  }
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Route the listed nets and leave every other net's wiring as it is
# The nets are routed in a scratch session read from a DEF of the block, in
# which every other net's wiring is special wiring. The router then sees the
# untouched wiring as fixed shapes and works only on the listed nets. In this
# session the router reads back about 500 spacing markers on wiring it had
# left clean, and each incremental pass covers the whole block.
proc eco_route {nets reports_dir} {
  set block [ord::get_db_block]
  file mkdir $reports_dir
  set report $reports_dir/eco_route_drc.rpt
  file delete -force $report

  # Pass a block with no changed net unchanged
  if {![llength $nets]} {
    set channel [open $report w]
    close $channel
    puts "eco_route: 0 markers, 0 nets rerouted"
    return 0
  }

  # Check the listed nets
  set list_file $reports_dir/eco_route_nets.txt
  set channel [open $list_file w]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $channel
      error "eco_route: net $name is not in the block"
    }
    if {[$net isSpecial]} {
      close $channel
      error "eco_route: net $name is special wiring"
    }
    puts $channel $name
  }
  close $channel

  # Write the block for the scratch session
  set def $reports_dir/eco_route_in.def
  write_def $def

  # Route in the scratch session
  set ::env(ECO_ROUTE_DEF) $def
  set ::env(ECO_ROUTE_NETS) $list_file
  set ::env(ECO_ROUTE_WIRES) $reports_dir/eco_route_wires.txt
  set ::env(ECO_ROUTE_DRC) $report
  set log $reports_dir/eco_route.log
  file delete -force $::env(ECO_ROUTE_WIRES)
  puts "eco_route: routing [llength $nets] nets in a scratch session, log $log"
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
                $::eco_route_dir/eco_route_scratch.tcl > $log 2>@1} message]} {
    set channel [open $log]
    set lines [lrange [split [read $channel] \n] end-20 end]
    close $channel
    puts [join $lines \n]
    error "eco_route: the scratch route failed, see $log"
  }
  if {![file exists $::env(ECO_ROUTE_WIRES)]} {
    error "eco_route: the scratch route wrote no wires, see $log"
  }

  # Splice the routed wires into the block
  set spliced [eco_route_read_wires $block $::env(ECO_ROUTE_WIRES)]
  if {[lsort $spliced] ne [lsort $nets]} {
    error "eco_route: the scratch route returned [llength $spliced] of [llength $nets] nets"
  }

  # Check that each wire came across as the router wrote it
  set copy $reports_dir/eco_route_spliced.txt
  set channel [open $copy w]
  foreach name $nets {
    eco_route_write_wire [$block findNet $name] $channel
  }
  close $channel
  set channel [open $::env(ECO_ROUTE_WIRES)]
  set routed [lsearch -all -inline -not -glob [split [read $channel] \n] blockvia*]
  close $channel
  set channel [open $copy]
  set written [split [read $channel] \n]
  close $channel
  if {$routed ne $written} {
    error "eco_route: a spliced wire differs from the routed one, compare $copy with $::env(ECO_ROUTE_WIRES)"
  }
  set unrouted {}
  foreach name $nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    error "eco_route: [llength $unrouted] nets came back without wires: [lrange $unrouted 0 9]"
  }

  set markers [eco_route_markers $report]
  puts "eco_route: $markers markers, [llength $nets] nets rerouted"
  return $markers
}
