# Probe, not a flow stage: a routed block with every SLVT clock-tree cell on
# its LVT twin, written as a database and a netlist for the clock and power
# checks. Cells, wires and placement are unchanged; the block is not legal
# for hand-off (no timing repair, no sign-off).
#
#   make run-tcl TCL=scripts/clock_vt_probe.tcl OUT=build/eco2 \
#     PROBE_DB=build/eco2/6_final.odb PROBE_CLASSES=build/eco2/reports/leakage_classes.tsv \
#     PROBE_OUT=build/clock_vt_probe
#
# PROBE_CLASSES is the block's classification table (scripts/leakage_classes.py).

set input $::env(PROBE_DB)
source flow/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $::env(PROBE_OUT)

set classes [open $::env(PROBE_CLASSES) r]
if {[gets $classes] ne "instance\tmaster\tpart\tthreshold\tunit"} {
  error "clock_vt_probe: $::env(PROBE_CLASSES) has another header"
}
set moved 0
while {[gets $classes line] >= 0} {
  lassign [split $line "\t"] name master part threshold unit
  if {$part ne "clock" || $threshold ne "SL"} {
    continue
  }
  set twin [regsub {_SL$} $master {_L}]
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "clock_vt_probe: no master $twin for $name"
  }
  # The table holds names as the timer prints them; the database escapes
  # the brackets of generate blocks.
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "clock_vt_probe: no instance $name"
  }
  $inst swapMaster $twin_master
  incr moved
}
close $classes
if {$moved == 0} {
  error "clock_vt_probe: no SLVT clock-tree cell in $::env(PROBE_CLASSES)"
}
puts "clock_vt_probe: $moved clock-tree cells moved from SLVT to LVT"
write_db $::env(PROBE_OUT)/swapped.odb
write_verilog $::env(PROBE_OUT)/swapped.v
