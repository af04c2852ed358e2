# Threshold swap checks, shared by both modes

# Classify the clock tree
# A cell belongs to the tree when it drives a clock net, or when it only
# loads one (the tree's dummy loads). Registers drive data and stay logic.
proc clock_tree_cells {block} {
  set tree {}
  foreach inst [$block getInsts] {
    set drives_clock 0
    set loads_clock 0
    set drives 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        incr drives
        if {[$net getSigType] eq "CLOCK"} {
          incr drives_clock
        }
      } elseif {[$net getSigType] eq "CLOCK"} {
        incr loads_clock
      }
    }
    if {$drives_clock || ($loads_clock && !$drives)} {
      dict set tree [$inst getName] 1
    }
  }
  return $tree
}

# Find an instance by the timer's name
# The database escapes the brackets of bus bits in instance names.
proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Apply a list of instance and master pairs
proc apply_swaps {swaps} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach {name master} $swaps {
    set inst [$block findInst $name]
    set cell [$db findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
      error "eco2: cannot swap $name to $master"
    }
    $inst swapMaster $cell
  }
}

# Worst slack of a check at one corner
proc worst_slack {corner delay} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}

# Endpoints below a slack, with their slack
proc endpoints_below {corner delay limit} {
  set found {}
  foreach path [find_timing_paths -corner $corner -path_delay $delay -slack_max $limit \
                  -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path endpoint]] [list [get_property $path slack] $path]
  }
  return $found
}

# Endpoint slack in 10 ps bins up to 100 ps
proc slack_bins {corner} {
  set bins [lrepeat 11 0]
  set negative 0
  foreach path [find_timing_paths -corner $corner -path_delay max -slack_max 100 \
                  -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr negative
      continue
    }
    lset bins [expr {int($slack / 10)}] [expr {[lindex $bins [expr {int($slack / 10)}]] + 1}]
  }
  return [concat $negative [lrange $bins 0 9]]
}

# Cells whose swap may explain a miss on a path
# The first list holds the cells on the path. The second holds every other
# cell on a net that a cell of the path reads or drives, and the registers
# that share a clock net with its start or end register, whose clock pins
# load that net. The drivers of side inputs count, because the timer gives a
# cell's output the worst slew of all its input arcs.
proc path_suspects {path} {
  set on_path {}
  set beside {}
  set registers {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[string first / $name] < 0} {
      continue
    }
    set inst [db_inst [file dirname $name]]
    if {$inst eq "NULL"} {
      continue
    }
    dict set on_path [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        dict set beside [[$other getInst] getName] 1
      }
    }
    lappend registers $inst
  }
  foreach inst [list [lindex $registers 0] [lindex $registers end]] {
    if {$inst eq ""} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
        foreach other [$net getITerms] {
          dict set beside [[$other getInst] getName] 1
        }
      }
    }
  }
  set beside [dict remove $beside {*}[dict keys $on_path]]
  return [list [dict keys $on_path] [dict keys $beside]]
}

# Misses that a batch made, with their suspects
# A setup miss is an endpoint under the margin at the slow corner that was
# not under it in 1.1, or that lost more than the allowed loss since or
# fell under the floor of the setup goal. Such
# an endpoint can move without a swap in its cone, because a swapped
# register loads the clock net of a port budget's reference register. A
# hold miss is an endpoint under zero at either corner. Each miss is
# returned as its shortfall in ps and its suspects.
proc batch_misses {margin before} {
  set misses {}
  set loss $::env(ECO2_UNDER_LOSS)
  set lowest $::env(ECO2_SETUP_FLOOR)
  dict for {endpoint entry} [endpoints_below slow max $margin] {
    lassign $entry slack path
    set floor $margin
    if {[dict exists $before $endpoint]} {
      set floor [expr {max([dict get $before $endpoint] - $loss, min($lowest, [dict get $before $endpoint]))}]
    }
    if {$slack >= $floor} {
      continue
    }
    lappend misses [list setup $endpoint [expr {$floor - $slack}] [path_suspects $path]]
  }
  foreach corner {slow fast} {
    dict for {endpoint entry} [endpoints_below $corner min 0] {
      lassign $entry slack path
      lappend misses [list hold $endpoint [expr {-$slack}] [path_suspects $path]]
    }
  }

  # Add slew, capacitance and fanout violators with their drivers
  set block [ord::get_db_block]
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::redirectStringEnd]
  foreach word [lsort -unique [regexp -all -inline {\S+/\S+} $text]] {
    if {[dict exists $::electrical_before $word]} {
      continue
    }
    set inst [db_inst [file dirname $word]]
    if {$inst eq "NULL"} {
      continue
    }
    set beside {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        foreach other [[$iterm getNet] getITerms] {
          lappend beside [[$other getInst] getName]
        }
      }
    }
    lappend misses [list electrical $word 1.0 [list [list [$inst getName]] $beside]]
  }
  return $misses
}

# Pins that break a slew, capacitance or fanout limit
proc electrical_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::redirectStringEnd]
  set found {}
  foreach word [regexp -all -inline {\S+/\S+} $text] {
    dict set found $word 1
  }
  return $found
}

# Setup slack of every endpoint under the margin
proc setup_under {margin} {
  set found {}
  dict for {endpoint entry} [endpoints_below slow max $margin] {
    dict set found $endpoint [lindex $entry 0]
  }
  return $found
}

# Clock pins that the port budgets count from
# The constraints take each budget's reference pin from the register nearest
# the clock's mean arrival, and record their choice by clock.
proc reference_pins {} {
  if {![array exists ::clock_arrival::chosen]} {
    error "eco2: the constraints recorded no reference pins"
  }
  set pins {}
  foreach key [array names ::clock_arrival::chosen] {
    lappend pins [join [lrange [split $key ,] 1 end] ,]
  }
  return [lsort -unique $pins]
}
