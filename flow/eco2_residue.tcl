# Logic left on LVT and SLVT after the threshold swap

set input $::env(OUT)/6_final.odb
source flow/setup.tcl
source flow/eco2_check.tcl
source $::env(ECO2_TWINS)
read_spef $::env(OUT)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
log_constraints $::env(SDC)
set margin $::env(ECO2_SETUP_MARGIN)
set slew_factor $::env(ECO2_SLEW_FACTOR)

# Read the registers that the swap kept beside the reference pins
set mates {}
set file [open $::env(OUT)/reports/eco2_kept.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set mates [lindex $line 0] 1
  }
}
close $file

# Sort each cell that is not RVT by what holds it
# A cell under the margin is on a path that was under 20 ps. A cell without
# room would not keep the margin after its own predicted growth. The rest
# had room alone but shared a path with other swaps.
set tree [clock_tree_cells $block]
set skip [expr {[info exists ::env(ECO2_SKIP)] ? $::env(ECO2_SKIP) : ""}]
set classes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[$inst isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master] || [dict exists $tree $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L)$} $master -> threshold]} {
    continue
  }
  set keep 0
  foreach pattern $skip {
    if {[string match $pattern $name]} {
      set keep 1
    }
  }
  if {$keep} {
    dict lappend classes "$threshold|kept by ECO2_SKIP" [dict get $::twin_leakage $master]
    continue
  }
  set slack 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set value [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]
    if {[string is double -strict $value]} {
      set slack [expr {min($slack, $value)}]
    }
  }
  lassign [dict get $::twin_step $master] twin ratio setup_growth
  set delay 0.0
  foreach edge [concat {*}[get_timing_edges -of_objects [get_cells $name]]] {
    foreach property {delay_max_rise delay_max_fall} {
      if {![catch {get_property $edge $property} value] && [string is double -strict $value]} {
        set delay [expr {max($delay, $value)}]
      }
    }
  }
  set growth [expr {max(($ratio - 1.0) * $delay * $slew_factor, $setup_growth)}]
  if {[dict exists $mates $name]} {
    set class "kept by the swap"
  } elseif {$slack < $margin} {
    set class "on a path under $margin ps"
  } elseif {$slack - $margin < $growth} {
    set class "no room for its own growth"
  } else {
    set class "room alone, shared path"
  }
  dict lappend classes "$threshold|$class" [dict get $::twin_leakage $master]
}

# Print the classes
foreach key [lsort [dict keys $classes]] {
  lassign [split $key |] threshold class
  set values [dict get $classes $key]
  puts [format "residue: %-2s %-28s %5d cells %8.3f uW at TT (Liberty)" $threshold $class \
    [llength $values] [expr {[tcl::mathop::+ 0.0 {*}$values] / 1e6}]]
}
