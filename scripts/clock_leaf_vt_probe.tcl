# Probe, not a flow stage: on a routed block, move each SLVT clock-tree
# driver whose loads are all flip-flop clock pins to its LVT twin, where
# every flip-flop below it has at least PROBE_MARGIN_PS of slack on the
# paths that a later clock arrival makes worse (setup of the paths it
# launches, hold of the paths it captures), at either corner. Cells, wires
# and placement are unchanged; the block is not legal for hand-off (no GDS,
# views or sign-off of its own).
#
#   make run-tcl TWO_CORNERS=1 GRADE=g950 OUT=build/g950/swap \
#     TCL=scripts/clock_leaf_vt_probe.tcl
#
# with PROBE_DB (routed database), PROBE_SPEF (its parasitics), PROBE_SDC
# (its functional constraints), PROBE_CLASSES (its classification table,
# scripts/leakage_classes.py), PROBE_MARGIN_PS and PROBE_OUT in the
# environment. It writes PROBE_OUT/6_final.odb and PROBE_OUT/6_final.v.

set input $::env(PROBE_DB)
source flow/setup.tcl

# Parasitics ahead of the constraints, whose port budgets follow the
# reference registers' clock arrival
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PROBE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set margin $::env(PROBE_MARGIN_PS)

proc worst {} {
  foreach corner {slow fast} {
    puts [format "clock_leaf_vt_probe: %-4s worst setup slack %6.1f ps, hold %6.1f ps" $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}
worst

set classes [open $::env(PROBE_CLASSES) r]
if {[gets $classes] ne "instance\tmaster\tpart\tthreshold\tunit"} {
  error "clock_leaf_vt_probe: $::env(PROBE_CLASSES) has another header"
}
set candidates {}
while {[gets $classes line] >= 0} {
  lassign [split $line "\t"] name master part threshold unit
  if {$part ne "clock" || $threshold ne "SL"} {
    continue
  }
  # The table holds names as the timer prints them; the database escapes
  # the brackets of generate blocks.
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "clock_leaf_vt_probe: no instance $name"
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    continue
  }
  # A leaf driver: every load is a flip-flop's clock pin
  set leaf 1
  set sinks 0
  set least 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {![regexp {^(DFF|SDF|ASYNC_DFF)} [[$load getMaster] getName]]} {
      set leaf 0
      break
    }
    incr sinks
    foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} [$load getName]]]] {
      if {[get_property $pin direction] eq "output"} {
        set slack [get_property $pin slack_max]
      } elseif {[get_property $pin name] ne "CLK"} {
        set slack [get_property $pin slack_min]
      } else {
        continue
      }
      if {[string is double -strict $slack] && $slack < $least} {
        set least $slack
      }
    }
  }
  if {$leaf && $sinks > 0} {
    lappend candidates [list $least $inst $master]
  }
}
close $classes
puts "clock_leaf_vt_probe: [llength $candidates] SLVT leaf drivers"

set moved 0
foreach candidate $candidates {
  lassign $candidate least inst master
  if {$least < $margin} {
    continue
  }
  set twin [regsub {_SL$} $master {_L}]
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "clock_leaf_vt_probe: no master $twin"
  }
  $inst swapMaster $twin_master
  incr moved
}
if {$moved == 0} {
  error "clock_leaf_vt_probe: no leaf driver has $margin ps of margin"
}
puts "clock_leaf_vt_probe: $moved leaf drivers moved from SLVT to LVT (margin $margin ps)"
worst
file mkdir $::env(PROBE_OUT)
write_db $::env(PROBE_OUT)/6_final.odb
# Fillers and taps are left out of the netlist, as the final stage does
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(PROBE_OUT)/6_final.v -remove_cells $physical
