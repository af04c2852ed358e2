# Router check around the ECO nets of bpu

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# Pick the tiles that the listed wires cross
# check_drc over the whole block took 44 GB, so it is run tile by tile. The
# tiles are written to CHECK_TILES, or read from it when it exists, so that
# two blocks can be checked on the same tiles.
set tile [expr {25 * $dbu}]
set die [$block getDieArea]
if {[file exists $::env(CHECK_TILES)]} {
  set channel [open $::env(CHECK_TILES)]
  set tiles [read $channel]
  close $channel
} else {
  set tiles {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  set channel [open $::env(CHECK_NETS)]
  foreach name [split [string trim [read $channel]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "eco_check: net $name has no wire"
    }
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        for {set x [expr {[$shape xMin] / $tile}]} {$x <= [$shape xMax] / $tile} {incr x} {
          for {set y [expr {[$shape yMin] / $tile}]} {$y <= [$shape yMax] / $tile} {incr y} {
            dict set tiles "$x $y" 1
          }
        }
      }
    }
  }
  close $channel
  set channel [open $::env(CHECK_TILES) w]
  puts $channel $tiles
  close $channel
}
puts "eco_check: [dict size $tiles] tiles of 25 um"

# Check each tile and gather its markers
set output [open $::env(CHECK_REPORT) w]
set markers 0
foreach key [lsort -dictionary [dict keys $tiles]] {
  lassign $key x y
  set box [list [expr {$x * $tile}] [expr {$y * $tile}] \
    [expr {min(($x + 1) * $tile, [$die xMax])}] [expr {min(($y + 1) * $tile, [$die yMax])}]]
  set report $::env(CHECK_REPORT).tile
  drt::check_drc -box $box -output_file $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^violation type} $text]
  incr markers $count
  puts -nonewline $output $text
  puts "eco_check: tile $key, $count markers, [expr {[clock seconds] - $start}] s"
}
close $output
file delete $::env(CHECK_REPORT).tile
puts "eco_check: $markers markers in [dict size $tiles] tiles"
