# Clock leaf slew repair of bpu

# Find the drivers of register clock pins over a slew limit
proc slow_leaves {limit} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {$driver ne ""} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  dict keys $drivers
}

proc worst_clock_pin_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Split the leaves that upsizing cannot mend
# The builder leaves a few clusters under the update queue's gates over
# 110 um long (run cts-3: 30 sinks on a BUFx16f at 96 ps), and no stronger
# buffer mends a wire that long. Such a leaf's sinks are cut into groups of
# at most CTS_SPLIT_SPAN_UM along its longer side, and every group but the
# one nearest the driver gets a copy of the driver, placed at the group's
# centre and fed from the driver's input net.
proc split_leaf {block inst span} {
  set out {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set out $iterm
    }
  }
  set net [$out getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set xs [lmap t $sinks {lindex [[$t getInst] getLocation] 0}]
  set ys [lmap t $sinks {lindex [[$t getInst] getLocation] 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set length [expr {max($dx, $dy) / 1000.0}]
  set groups [expr {int(ceil($length / $span))}]
  if {$groups < 2} {
    return 0
  }
  set sorted [lsort -integer -index 0 [lmap t $sinks {list [lindex [[$t getInst] getLocation] $axis] $t}]]
  set count [llength $sorted]
  lassign [$inst getLocation] ix iy
  set own [lindex [list $ix $iy] $axis]
  set parts {}
  for {set g 0} {$g < $groups} {incr g} {
    set first [expr {$g * $count / $groups}]
    set last [expr {($g + 1) * $count / $groups - 1}]
    lappend parts [lmap pair [lrange $sorted $first $last] {lindex $pair 1}]
  }
  # The group whose centre lies nearest the driver keeps it
  set keep 0
  set best 1e12
  for {set g 0} {$g < $groups} {incr g} {
    set coords [lmap t [lindex $parts $g] {lindex [[$t getInst] getLocation] $axis}]
    set centre [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$coords]] / [llength $coords]}]
    if {abs($centre - $own) < $best} {
      set best [expr {abs($centre - $own)}]
      set keep $g
    }
  }
  set master [$inst getMaster]
  set made 0
  for {set g 0} {$g < $groups} {incr g} {
    if {$g == $keep} {
      continue
    }
    set name "[$inst getName]_split$g"
    set copy [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set leaf [odb::dbNet_create $block "[$net getName]_split$g"]
    $leaf setSigType CLOCK
    [$copy findITerm [[$out getMTerm] getName]] connect $leaf
    set x 0
    set y 0
    foreach t [lindex $parts $g] {
      lassign [[$t getInst] getLocation] sx sy
      incr x $sx
      incr y $sy
      $t disconnect
      $t connect $leaf
    }
    set n [llength [lindex $parts $g]]
    $copy setLocation [expr {$x / $n}] [expr {$y / $n}]
    $copy setPlacementStatus PLACED
    incr made
  }
  return $made
}

# Upsize the slow leaves, then split those that upsizing cannot mend
# Each driver whose worst register clock pin is over the limit at the slow
# corner gets the next drive strength, for at most three rounds. The script
# 'open' runs ahead of each change and 'close' after it, to legalize and
# estimate the wires again.
proc mend_leaves {limit span stage open close} {
  set stronger {
    BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
    BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
    ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
  }
  puts [format "%s: worst clock-pin slew %.1f ps before leaf repair" $stage [worst_clock_pin_slew]]
  for {set round 0} {$round < 3} {incr round} {
    set drivers [slow_leaves $limit]
    set upsized {}
    foreach name $drivers {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      if {[dict exists $stronger [[$inst getMaster] getName]]} {
        lappend upsized $inst
      }
    }
    puts "$stage: slew round $round, [llength $drivers] leaf drivers over $limit ps, [llength $upsized] upsized"
    if {![llength $upsized]} {
      break
    }
    uplevel #0 $open
    foreach inst $upsized {
      $inst swapMaster [[ord::get_db] findMaster [dict get $stronger [[$inst getMaster] getName]]]
    }
    uplevel #0 $close
  }

  set drivers [slow_leaves $limit]
  set splits 0
  if {[llength $drivers]} {
    uplevel #0 $open
    foreach name $drivers {
      set made [split_leaf [ord::get_db_block] [sta::sta_to_db_inst [get_cells $name]] $span]
      if {$made} {
        puts "$stage: leaf $name split into [expr {$made + 1}]"
        incr splits $made
      }
    }
    uplevel #0 $close
  }
  puts "$stage: [llength $drivers] leaf drivers still over $limit ps, $splits copies added"
  puts [format "%s: worst clock-pin slew %.1f ps after leaf repair" $stage [worst_clock_pin_slew]]
}
