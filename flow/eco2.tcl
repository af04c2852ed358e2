# Threshold swap on the routed block of ECO 1.1

set start_time [clock seconds]

# Start the shift-mode session beside this one
set shift [open "|openroad -no_init -no_splash -threads $::env(ECO2_SHIFT_THREADS) flow/eco2_shift.tcl 2>@1" r+]
fconfigure $shift -buffering line

set input $::env(ECO_BASE)
source flow/setup.tcl
source flow/eco2_check.tcl
source $::env(ECO2_TWINS)
file mkdir $reports

# Read the parasitics ahead of the constraints
# The constraints choose each port budget's reference register by its
# clock arrival, which sign-off measures with the parasitics read.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
log_constraints $::env(SDC)
set margin $::env(ECO2_SETUP_MARGIN)
set slew_factor $::env(ECO2_SLEW_FACTOR)

# Send a request to the shift session and collect its answer
proc ask {request} {
  send $request
  collect
}
proc send {request} {
  puts $::shift $request
}
proc collect {} {
  set answer {}
  while {1} {
    if {[gets $::shift line] < 0} {
      error "eco2: the shift-mode session ended"
    }
    if {$line eq "eco2_shift: done"} {
      return $answer
    }
    if {[string match "eco2_shift: *" $line]} {
      lappend answer [string range $line 12 end]
    }
  }
}

# Wait for the shift session to load, and take its reference pins
set references [reference_pins]
while {1} {
  if {[gets $shift line] < 0} {
    error "eco2: the shift-mode session ended while loading"
  }
  if {[string match "eco2_shift: reference *" $line]} {
    lappend references [lindex $line 2]
  }
  if {[string match "eco2_shift: ready*" $line]} {
    puts $line
    break
  }
}

# Keep the registers beside each budget's reference pin
# A swapped register loads its clock net with another pin capacitance, which
# moves the reference pin's arrival and with it every port budget of its
# clock. The registers on the clock nets of the reference pins keep their
# masters.
set reference_mates {}
set kept [open $reports/eco2_kept.txt w]
foreach name [lsort -unique $references] {
  set inst [db_inst [file dirname $name]]
  if {$inst eq "NULL"} {
    error "eco2: reference pin $name not found"
  }
  set net [[$inst findITerm [file tail $name]] getNet]
  foreach iterm [$net getITerms] {
    dict set reference_mates [[$iterm getInst] getName] 1
    puts $kept [list [[$iterm getInst] getName] $name]
  }
  puts "eco2: reference pin $name, [llength [$net getITerms]] pins on its clock net [$net getName] kept"
}
close $kept

# Find the cells that may swap
# The clock tree, the macros, taps and fill keep their masters. Registers
# are logic and may swap. Cells named in ECO2_SKIP (the spare cells, which a
# metal-only fix must find as placed) keep theirs too.
set tree [clock_tree_cells $block]
set skip [expr {[info exists ::env(ECO2_SKIP)] ? $::env(ECO2_SKIP) : ""}]
set skipped 0
set candidates {}
set logic_cells {}
set original {}
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} {
    continue
  }
  if {[dict exists $tree [$inst getName]]} {
    dict incr counts tree
    continue
  }
  lappend logic_cells $inst
  if {[dict exists $reference_mates [$inst getName]]} {
    dict incr counts reference
    continue
  }
  set keep 0
  foreach pattern $skip {
    if {[string match $pattern [$inst getName]]} {
      set keep 1
    }
  }
  if {$keep} {
    incr skipped
    continue
  }
  dict incr counts logic
  if {[dict exists $::twin_step $master] || [string match *_R $master]} {
    lappend candidates $inst
    dict set original [$inst getName] $master
  } else {
    dict incr counts untwinned
    puts "eco2: no twin for [$inst getName] ($master)"
  }
}
puts "eco2: [expr {[dict get $counts logic] + [dict get $counts reference]}] logic cells, [dict get $counts tree] clock tree cells kept, [dict get $counts reference] registers kept beside reference pins"
if {[llength $skip]} {
  puts "eco2: $skipped cells kept by ECO2_SKIP ($skip)"
}

# Sum the logic leakage at TT by threshold, in nW
proc logic_leakage {} {
  set total [dict create SL 0.0 L 0.0 R 0.0]
  set cells [dict create SL 0 L 0 R 0]
  foreach inst $::logic_cells {
    set master [[$inst getMaster] getName]
    regexp {_ASAP7_75t_(\w+)$} $master -> threshold
    dict set total $threshold [expr {[dict get $total $threshold] + [dict get $::twin_leakage $master] / 1000.0}]
    dict incr cells $threshold
  }
  return [list $total $cells]
}

# Record the timing at each corner in both modes
proc summary {label} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "eco2: %-7s func  %-4s setup WNS %7.2f ps, hold WNS %6.2f ps" \
      $label $corner [worst_slack $corner max] [worst_slack $corner min]]
  }
  set under [dict size [setup_under $::margin]]
  set bins [slack_bins slow]
  foreach line [ask summary] {
    switch -- [lindex $line 0] {
      worst {
        lassign $line - corner setup hold
        lappend lines [format "eco2: %-7s shift %-4s setup WNS %7.2f ps, hold WNS %6.2f ps" $label $corner $setup $hold]
      }
      under {
        set shift_under [lindex $line 1]
      }
      bins {
        set shift_bins [lrange $line 1 end]
      }
    }
  }
  lassign [logic_leakage] leakage cells
  lappend lines [format "eco2: %-7s endpoints under %s ps at SS: func %d, shift %d" $label $::margin $under $shift_under]
  lappend lines "eco2: $label func  SS slack bins (<0, 0-10 ... 90-100 ps): $bins"
  lappend lines "eco2: $label shift SS slack bins (<0, 0-10 ... 90-100 ps): $shift_bins"
  lappend lines [format "eco2: %-7s logic leakage at TT %.2f nW (SLVT %d cells %.2f, LVT %d cells %.2f, RVT %d cells %.2f)" \
    $label [expr {[dict get $leakage SL] + [dict get $leakage L] + [dict get $leakage R]}] \
    [dict get $cells SL] [dict get $leakage SL] [dict get $cells L] [dict get $leakage L] [dict get $cells R] [dict get $leakage R]]
  foreach line $lines {
    puts $line
  }
  return $lines
}

set ::electrical_before [electrical_violators]
set before [setup_under $margin]
set report [summary before]

# Largest arc delay of a cell at SS
proc arc_delay {name} {
  set delay 0.0
  # get_timing_edges -of_objects wraps its list in one more level
  foreach edge [concat {*}[get_timing_edges -of_objects [get_cells $name]]] {
    foreach property {delay_max_rise delay_max_fall} {
      if {[catch {get_property $edge $property} value]} {
        continue
      }
      if {[string is double -strict $value]} {
        set delay [expr {max($delay, $value)}]
      }
    }
  }
  return $delay
}

# Delay that a swap added to a cell's own arcs
# Backing out by the measured growth rather than the predicted one takes
# fewer rounds, because the prediction is an upper bound. Only half of it
# counts, because a cell's slowest arc grows more than the arc that a path
# takes.
proc measured_growth {entry} {
  expr {max([arc_delay [lindex $entry 0]] - [lindex $entry 5], 0.5) / 2.0}
}

# Worst setup slack through a cell
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Swap in passes, each a batch ordered by leakage saved per ps
# A pass takes a cell when its worst path keeps the margin after the
# predicted delay growth times the pass factor. The factor stands in for
# the other cells of the same path that swap in the same batch.
set swapped {}
set directions [dict create]
foreach {source target} $::env(ECO2_STEPS) {
  foreach factor $::env(ECO2_PASSES) {
    set pass_start [clock seconds]
    set batch {}
    foreach inst $candidates {
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_$source $master] || ![dict exists $::twin_step $master]} {
        continue
      }
      lassign [dict get $::twin_step $master] twin ratio setup_growth
      set slack [cell_slack $inst]
      if {$slack - $margin < 1.0} {
        continue
      }
      set delay [arc_delay [$inst getName]]
      set growth [expr {max(($ratio - 1.0) * $delay * $slew_factor, $setup_growth)}]
      if {$slack - $margin < $factor * $growth} {
        continue
      }
      set saving [expr {[dict get $::twin_leakage $master] - [dict get $::twin_leakage $twin]}]
      if {$saving <= 0} {
        continue
      }
      lappend batch [list [$inst getName] $master $twin [expr {$saving / max($growth, 0.1)}] $growth $delay]
    }
    set batch [lsort -real -decreasing -index 3 $batch]
    if {![llength $batch]} {
      puts "eco2: $source to $target, factor $factor: no cell qualifies"
      continue
    }

    # Apply the batch in both sessions
    set members {}
    set swaps {}
    foreach entry $batch {
      lassign $entry name master twin efficiency growth
      dict set members $name $entry
      lappend swaps $name $twin
    }
    apply_swaps $swaps
    ask "swap $swaps"

    # Back out swaps on the paths that miss, least leakage per ps first
    # The last round backs out every swap that a miss points at and every
    # swap on a path under the margin. The whole batch goes back when a miss
    # is left after that, or when no swap explains a miss.
    set backed 0
    set rounds $::env(ECO2_ROUNDS)
    for {set round 1} {$round <= $rounds + 1} {incr round} {
      send check
      set misses [batch_misses $margin $before]
      foreach line [collect] {
        if {[lindex $line 0] eq "miss"} {
          lappend misses [lrange $line 1 end]
        }
      }
      if {![llength $misses]} {
        break
      }
      set undo {}
      set unexplained 0
      set kinds {}
      foreach miss $misses {
        lassign $miss kind endpoint shortfall suspects
        lassign $suspects on_path beside
        dict incr kinds $kind

        # Take the swaps on the path first, then every swap beside it
        # Swaps that an earlier miss already backs out count as recovered.
        # A swap beside the path acts through a load or a slew, which its
        # own growth does not measure, so those go back all at once.
        set found {}
        set recovered 0.0
        foreach name $on_path {
          if {![dict exists $members $name]} {
            continue
          }
          if {[dict exists $undo $name]} {
            set recovered [expr {$recovered + [measured_growth [dict get $members $name]]}]
          }
          lappend found [dict get $members $name]
        }
        set found [lsort -real -increasing -index 3 $found]
        if {![llength $found] || [llength [dict filter $undo script {name master} {expr {$name in $on_path}}]] == [llength $found]} {
          foreach name $beside {
            if {[dict exists $members $name]} {
              lappend found [dict get $members $name]
            }
          }
          set recovered -1e9
        }

        # Widen a miss that no suspect explains to its whole fan-in cone
        if {![llength $found] && $kind ne "electrical" && ![catch {get_pins $endpoint} pins] && [llength $pins]} {
          foreach cell [get_fanin -to $pins -flat -only_cells] {
            set inst [db_inst [get_full_name $cell]]
            if {$inst ne "NULL" && [dict exists $members [$inst getName]]} {
              lappend found [dict get $members [$inst getName]]
            }
          }
          set recovered -1e9
        }
        if {![llength $found]} {
          incr unexplained
          puts [format "eco2:   round %d, %s miss at %s by %.2f ps, no swap among its %d suspects" \
            $round $kind $endpoint $shortfall [expr {[llength $on_path] + [llength $beside]}]]
          continue
        }
        foreach entry $found {
          if {$kind eq "setup" && $round < $rounds && $recovered >= $shortfall + 0.5} {
            break
          }
          if {[dict exists $undo [lindex $entry 0]]} {
            continue
          }
          dict set undo [lindex $entry 0] [lindex $entry 1]
          set recovered [expr {$recovered + [measured_growth $entry]}]
        }
      }

      # Back out every swap left on a path under the margin in the last round
      if {$round == $rounds} {
        dict for {name entry} $members {
          if {[cell_slack [$block findInst $name]] < $margin} {
            dict set undo $name [lindex $entry 1]
          }
        }
      }
      set worst [lindex [lsort -real -decreasing -index 2 $misses] 0]
      puts [format "eco2:   round %d, misses by kind: %s, worst %s by %.2f ps, %d swaps to back out, %d s" $round $kinds \
        [lindex $worst 1] [lindex $worst 2] [dict size $undo] [expr {[clock seconds] - $pass_start}]]
      if {$round > $rounds || $unexplained} {
        puts "eco2: $source to $target, factor $factor: [llength $misses] misses in round $round, $unexplained without a swap, batch backed out"
        set undo {}
        dict for {name entry} $members {
          dict set undo $name [lindex $entry 1]
        }
      }
      set swaps {}
      dict for {name master} $undo {
        lappend swaps $name $master
        dict unset members $name
        incr backed
      }
      apply_swaps $swaps
      ask "swap $swaps"
      if {![dict size $members]} {
        break
      }
    }
    dict for {name entry} $members {
      dict set swapped $name [lindex $entry 2]
    }
    dict incr directions "$source to $target" [dict size $members]
    puts [format "eco2: %-2s to %s, factor %-4s: %5d taken, %4d backed out, setup WNS %6.2f ps, hold WNS %5.2f/%5.2f ps, %d s" \
      $source $target $factor [dict size $members] $backed [worst_slack slow max] [worst_slack slow min] [worst_slack fast min] \
      [expr {[clock seconds] - $pass_start}]]
  }
}

# Record the result
set report [concat $report [summary after]]
dict for {direction count} $directions {
  lappend report "eco2: swaps $direction: $count"
}
set changes {}
set file [open $reports/eco2_swaps.txt w]
foreach inst $candidates {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set first [dict get $original $name]
  if {$first ne $master} {
    puts $file "$name $first $master"
    regexp {_ASAP7_75t_(\w+)$} $first -> from
    regexp {_ASAP7_75t_(\w+)$} $master -> to
    dict incr changes "$from to $to"
  }
}
close $file
dict for {change count} $changes {
  lappend report "eco2: cells from $change: $count"
}
lappend report "eco2: [tcl::mathop::+ 0 {*}[dict values $changes]] cells resized in all"
lappend report "eco2: swap time [expr {[clock seconds] - $start_time}] s"
set file [open $reports/eco2.rpt w]
puts $file [join $report \n]
close $file
foreach line [lrange $report [lsearch $report "eco2: swaps *"] end] {
  puts $line
}
ask quit
close $shift

# Write the swapped block
check_placement -verbose
write_db $out/5_eco.odb
