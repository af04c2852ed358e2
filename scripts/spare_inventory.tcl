# Spare cell inventory of bpu

source flow/spares.tcl

set database $::env(SPARE_DB)
set report $::env(SPARE_REPORT)
puts "inventory: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock net back through buffers to its gate or port
proc clock_source {net} {
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return "[$inst getName] ([[$inst getMaster] getName])"
    }
    set net [$input getNet]
  }
  return "unknown"
}

# Sort the spare cells by master and by cluster
set masters {}
set clusters {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} {
    continue
  }
  dict lappend masters $name $inst
  dict lappend clusters $cluster $inst
}

set file [open $report w]
proc out {line} {
  puts $::file $line
}

out "Spare cells of $database"
out ""
out [format "%-22s %6s %9s  %-14s %s" master cells "area um2" status dont_touch]
set total_cells 0
set total_area 0.0
foreach name [lsort [dict keys $masters]] {
  set insts [dict get $masters $name]
  set master [[lindex $insts 0] getMaster]
  set area [expr {[llength $insts] * [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  set states [lsort -unique [lmap inst $insts {$inst getPlacementStatus}]]
  set touched [llength [lsearch -all [lmap inst $insts {$inst isDoNotTouch}] 1]]
  out [format "%-22s %6d %9.2f  %-14s %d" $name [llength $insts] $area [join $states ,] $touched]
  incr total_cells [llength $insts]
  set total_area [expr {$total_area + $area}]
}
out [format "%-22s %6d %9.2f" total $total_cells $total_area]
out [format "share of %.1f um2 of standard cells: %.2f%%" $cell_area [expr {$cell_area > 0 ? 100.0 * $total_area / $cell_area : 0.0}]]
out ""

out [format "%-5s %8s %8s %6s %9s  %s" cluster "x um" "y um" cells "area um2" "flop clock"]
foreach cluster [lsort [dict keys $clusters]] {
  set insts [dict get $clusters $cluster]
  set x0 ""
  set area 0.0
  set clocks {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set master [$inst getMaster]
    set area [expr {$area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      lappend clocks [clock_source [$clock getNet]]
    }
  }
  set clocks [lsort -unique $clocks]
  out [format "%-5s %8.2f %8.2f %6d %9.2f  %s" $cluster [spare_um [expr {($x0 + $x1) / 2}]] \
    [spare_um [expr {($y0 + $y1) / 2}]] [llength $insts] $area [expr {[llength $clocks] ? [join $clocks ", "] : "-"}]]
}
close $file

puts [format "inventory: %d spare cells in %d clusters, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $total_cells [dict size $clusters] $total_area [expr {$cell_area > 0 ? 100.0 * $total_area / $cell_area : 0.0}] $cell_area]
puts "inventory: written to $report"
