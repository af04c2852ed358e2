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

# Write the definitions of the block vias that a wire file uses
proc eco_route_write_vias {block wires channel} {
  set names {}
  foreach {line name} [regexp -all -inline -line {^via \d+ (\S+)$} $wires] {
    dict set names $name 1
  }
  foreach name [dict keys $names] {
    puts $channel [list blockvia $name [eco_route_via_boxes [$block findVia $name]]]
  }
}
proc eco_route_via_boxes {via} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lsort $boxes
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
          foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
          }
        } elseif {[eco_route_via_boxes $via] ne $boxes} {
          error "eco_route: via $name differs between the route and the block"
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

# Find the nets beside the listed ones in a router report
proc eco_route_neighbours {block report nets} {
  set listed {}
  foreach name $nets {
    dict set listed $name 1
  }
  set found {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {![string match "srcs:*" [string trim $line]]} {
      continue
    }
    foreach source [lrange [split [string trim $line] " "] 1 end] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $listed $name]} {
        dict set found $name 1
      }
    }
  }
  close $channel
  dict keys $found
}

# Check the spliced block around the rerouted nets with the router's checker
# The check runs in a session read from a DEF of the block, as the scratch
# route does. It returns one pair for each marker that touches a rerouted
# net: that net and the held net beside it, which is empty when the marker
# names no other signal net.
proc eco_route_check {block nets reports_dir check} {
  set wanted {}
  foreach name $nets {
    dict set wanted $name 1
  }
  set xmin {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set box [$path_shape cget -shape]
        if {$xmin eq ""} {
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xmin ymin xmax ymax
        } else {
          set xmin [expr {min($xmin, [$box xMin])}]
          set ymin [expr {min($ymin, [$box yMin])}]
          set xmax [expr {max($xmax, [$box xMax])}]
          set ymax [expr {max($ymax, [$box yMax])}]
        }
      }
    }
  }
  if {$xmin eq ""} {
    return {}
  }
  set margin [$block getDbUnitsPerMicron]
  set script $reports_dir/eco_route_check.tcl
  set report $reports_dir/eco_route_check_$check.rpt
  file delete -force $report
  set channel [open $script w]
  # Check a database copy where ECO_CHECK_DB is set, as sign-off reads the
  # database and not a DEF.
  if {[info exists ::env(ECO_CHECK_DB)] && $::env(ECO_CHECK_DB)} {
    set copy $reports_dir/eco_route_check.odb
    write_db $copy
    puts $channel "read_db $copy"
  } else {
    set def $reports_dir/eco_route_check.def
    write_def $def
    puts $channel "read_lef $::env(TECH_LEF)"
    puts $channel "foreach lef {$::env(CELL_LEFS) $::env(MACRO_LEFS)} { read_lef \$lef }"
    puts $channel "read_def $def"
  }
  puts $channel "drt::check_drc -box {[expr {$xmin - $margin}] [expr {$ymin - $margin}] [expr {$xmax + $margin}] [expr {$ymax + $margin}]} -output_file $report -marker_name eco_check"
  close $channel
  set log $reports_dir/eco_route_check_$check.log
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $script > $log 2>@1}]} {
    error "eco_route: the check of the spliced block failed, see $log"
  }
  if {![file exists $report]} {
    error "eco_route: the check wrote no report $report"
  }
  set offenders {}
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    # Split the sources on white space where ECO_CHECK_DB is set. Read as a
    # list, a name with escaped brackets loses its backslashes and matches no
    # rerouted net, which hid the markers of run g950-1. ECO 1.1 keeps the
    # list reading, so that its route rebuilds as released.
    set tokens $sources
    if {[info exists ::env(ECO_CHECK_DB)] && $::env(ECO_CHECK_DB)} {
      set tokens [regexp -all -inline {\S+} $sources]
    }
    set names [lsort -unique [lmap token $tokens {expr {[string match net:* $token] ? [string range $token 4 end] : [continue]}}]]
    set mine [lmap name $names {expr {[dict exists $wanted $name] ? $name : [continue]}}]
    if {![llength $mine] || [llength $names] < 2} {
      continue
    }
    set others [lmap name $names {expr {[dict exists $wanted $name] ? [continue] : $name}}]
    set signal {}
    foreach name $others {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set name [string map {\\[ [ \\] ]} $name]
        set net [$block findNet $name]
      }
      if {$net eq "NULL"} {
        error "eco_route: the check names net $name, which is not in the block"
      }
      if {![$net isSpecial]} {
        lappend signal $name
      }
    }
    lappend offenders [list [lindex $mine 0] [lindex $signal 0]]
  }
  return $offenders
}

# Route the listed nets and leave every other net's wiring as it is
# The nets are routed in a scratch session read from a DEF of the block, in
# which every other net's wiring is special wiring. The router then sees the
# untouched wiring as fixed shapes and works only on the listed nets. In this
# session it would read back spacing markers on the clock nets' tapered
# wires and sweep the whole block in each incremental pass.
#
# A marker between a listed net and a held one cannot be mended while the
# held net stays fixed. Such a neighbour is routed again with the listed
# nets in the next round, and there are at most three rounds. Rounds before
# the last stop after round_passes router passes, because the router spends
# its remaining passes on markers that it cannot move.
proc eco_route {nets reports_dir {round_passes 10}} {
  set block [ord::get_db_block]
  file mkdir $reports_dir
  set report $reports_dir/eco_route_drc.rpt
  file delete -force $report

  # Pass a block with no changed net unchanged
  if {![llength $nets]} {
    foreach file [list $report $reports_dir/eco_route_nets.txt] {
      close [open $file w]
    }
    puts "eco_route: 0 markers, 0 nets rerouted"
    return 0
  }

  # Check the listed nets
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: net $name is not in the block"
    }
    if {[$net isSpecial]} {
      error "eco_route: net $name is special wiring"
    }
  }

  # Write the block for the scratch session
  set def $reports_dir/eco_route_in.def
  write_def $def

  # Route, splice and check, and route again where the check finds markers
  # The scratch router does not judge corner spacing between its wires and
  # the held special wiring, which the router's checker finds on the spliced
  # block.
  set routed $nets
  set keep {}
  set done {}
  set retries 0
  set checks 4
  if {[info exists ::env(ECO_ROUTE_CHECKS)] && $::env(ECO_ROUTE_CHECKS) ne ""} {
    set checks $::env(ECO_ROUTE_CHECKS)
  }
  for {set check 0} {$check <= $checks} {incr check} {
    # Route in the scratch session, adding neighbours in later rounds
    set rounds 3
    for {set round 1} {$round <= $rounds} {incr round} {
      set list_file $reports_dir/eco_route_nets_$round.txt
      set channel [open $list_file w]
      puts $channel [join $routed \n]
      close $channel
      set ::env(ECO_ROUTE_DEF) $def
      set ::env(ECO_ROUTE_NETS) $list_file
      set ::env(ECO_ROUTE_WIRES) $reports_dir/eco_route_wires.txt
      set ::env(ECO_ROUTE_DRC) $report
      set ::env(ECO_ROUTE_END_ITER) [expr {$round < $rounds ? $round_passes : 64}]
      set keep [lmap name $keep {expr {$name in $routed ? [continue] : $name}}]
      set ::env(ECO_ROUTE_KEEP) $reports_dir/eco_route_keep.txt
      set channel [open $::env(ECO_ROUTE_KEEP) w]
      puts $channel [join $keep \n]
      close $channel
      set log $reports_dir/eco_route_$round.log
      file delete -force $::env(ECO_ROUTE_WIRES) $::env(ECO_ROUTE_WIRES).moved $report
      puts "eco_route: round $round routes [llength $routed] nets in a scratch session, log $log"
      if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) \
                    $::eco_route_dir/eco_route_scratch.tcl > $log 2>@1} message]} {
        set channel [open $log]
        set text [read $channel]
        close $channel

        # Hold a kept net again when one of its pins has no access point
        set dropped {}
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
          set iterm [$block findITerm $pin]
          if {$iterm ne "NULL" && [[$iterm getNet] getName] in $keep} {
            lappend dropped [[$iterm getNet] getName]
          }
        }
        if {[llength $dropped] && $retries < 3} {
          incr retries
          set keep [lmap name $keep {expr {$name in $dropped ? [continue] : $name}}]
          puts "eco_route: round $round stopped on pins without access points, so [join $dropped { }] are held again"
          incr round -1
          continue
        }
        set lines [lrange [split $text \n] end-20 end]
        puts [join $lines \n]
        error "eco_route: the scratch route failed in round $round, see $log"
      }
      if {![file exists $::env(ECO_ROUTE_WIRES)]} {
        error "eco_route: the scratch route wrote no wires in round $round, see $log"
      }
      set markers [eco_route_markers $report]
      set channel [open $log]
      set passes [regexp -all -inline {Number of violations = (\d+)} [read $channel]]
      close $channel
      puts "eco_route: round $round, markers by pass [lmap {line count} $passes {set count}]"
      if {!$markers} {
        break
      }
      if {$round == $rounds} {
        break
      }
      set neighbours [eco_route_neighbours $block $report $routed]
      if {![llength $neighbours]} {
        puts "eco_route: round $round leaves $markers markers on no held net, so the last round routes the same nets"
        set round [expr {$rounds - 1}]
        continue
      }
      puts "eco_route: round $round leaves $markers markers, [llength $neighbours] neighbours join: [lrange $neighbours 0 9]"
      lappend routed {*}$neighbours
    }

    # Splice the routed wires into the block
    set spliced [eco_route_read_wires $block $::env(ECO_ROUTE_WIRES)]
    set extra [lmap name $spliced {expr {$name in $routed ? [continue] : $name}}]
    if {[llength $spliced] - [llength $extra] != [llength $routed] || [lsort $extra] ne [lsort $keep]} {
      error "eco_route: the scratch route returned [expr {[llength $spliced] - [llength $extra]}] of [llength $routed] nets and [llength $extra] of [llength $keep] kept ones"
    }
    set channel [open $::env(ECO_ROUTE_WIRES).moved]
    set moved [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    if {[llength $moved]} {
      puts "eco_route: the router also moved [llength $moved] kept nets: [lrange $moved 0 9]"
    }

    # Check that each wire came across as the router wrote it
    set copy $reports_dir/eco_route_spliced.txt
    set channel [open $copy w]
    foreach name $spliced {
      eco_route_write_wire [$block findNet $name] $channel
    }
    close $channel
    set channel [open $::env(ECO_ROUTE_WIRES)]
    set written [lsearch -all -inline -not -glob [split [read $channel] \n] blockvia*]
    close $channel
    set channel [open $copy]
    set read_back [split [read $channel] \n]
    close $channel
    if {$written ne $read_back} {
      error "eco_route: a spliced wire differs from the routed one, compare $copy with $::env(ECO_ROUTE_WIRES)"
    }
    set unrouted {}
    foreach name $routed {
      if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
      }
    }
    if {[llength $unrouted]} {
      error "eco_route: [llength $unrouted] nets came back without wires: [lrange $unrouted 0 9]"
    }

    set changed [concat $routed [lmap name $keep {expr {$name in $moved ? $name : [continue]}}]]
    set offenders [eco_route_check $block $changed $reports_dir $check]
    set others [lsort -unique [lmap pair $offenders {lindex $pair 1}]]
    set others [lsearch -all -inline -not $others {}]
    puts "eco_route: check $check finds [llength $offenders] markers on rerouted nets beside [llength $others] held nets"
    if {![llength $offenders]} {
      break
    }
    if {$check == $checks} {
      set markers [expr {$markers + [llength $offenders]}]
      break
    }

    # Start the next route from the spliced block
    # Only the rerouted nets that a marker names are routed again. Every
    # other rerouted net and the held nets that the markers name stay
    # ordinary wiring, so that the router judges their corners too.
    foreach name $changed {
      dict set done $name 1
    }
    set routed [lsort -unique [lmap pair $offenders {lindex $pair 0}]]
    set keep [lsort -unique [concat $others [lmap name [dict keys $done] {expr {$name in $routed ? [continue] : $name}}]]]
    set def $reports_dir/eco_route_in_[expr {$check + 1}].def
    write_def $def
  }
  foreach name $changed {
    dict set done $name 1
  }
  set changed [dict keys $done]

  set channel [open $reports_dir/eco_route_nets.txt w]
  puts $channel [join $changed \n]
  close $channel
  puts "eco_route: $markers markers, [llength $changed] nets rerouted"
  return $markers
}
