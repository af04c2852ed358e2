# Spare cluster coverage of bpu

source flow/spares.tcl

set database $::env(SPARE_DB)
puts "coverage: reading $database"
if {![file exists $database]} {
  puts "coverage: FAIL $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [spare_setting SPARE_REACH 25]
set over [spare_setting SPARE_COVER cells]

# Take the database's clusters, or the plan's where it has none
set clusters [spare_clusters $block]
if {[llength $clusters]} {
  puts "coverage: [llength $clusters] clusters in the database"
} elseif {[spare_setting SPARE_PITCH] ne ""} {
  set plan [spare_plan $block]
  set clusters [lmap point [dict get $plan points] {
    lassign $point name kind x y
    list $name $x $y
  }]
  puts [format "coverage: no spares in the database, so the plan at %s um pitch: %d x %d grid, %d points dropped, %d clusters, %d cells, %.1f um2" \
    [spare_setting SPARE_PITCH] [dict get $plan columns] [dict get $plan rows] [dict get $plan dropped] \
    [llength $clusters] [dict get $plan cells] [dict get $plan area]]
} else {
  puts "coverage: FAIL no spares in the database and no SPARE_PITCH to plan them"
  exit 1
}

# Measure every standard cell, or every row at half a micron
set samples {}
if {$over eq "rows"} {
  set step [expr {round(0.5 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
      lappend samples [list "[$row getName] at [format %.2f [expr {double($x) / $dbu}]]" $x $y]
    }
    lappend samples [list "[$row getName] end" [$box xMax] $y]
  }
} else {
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP)} $master]} {
      continue
    }
    set box [$inst getBBox]
    lappend samples [list "[$inst getName] ($master)" \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
puts "coverage: measuring [llength $samples] $over against a reach of $reach um"

set worst ""
set beyond {}
foreach sample $samples {
  lassign $sample name x y
  lassign [spare_nearest $clusters $x $y] distance cluster
  set distance [expr {$distance / $dbu}]
  if {$worst eq "" || $distance > [lindex $worst 0]} {
    set worst [list $distance $name $x $y $cluster]
  }
  if {$distance > $reach} {
    lappend beyond [list $distance $name $cluster]
  }
}

lassign $worst distance name x y cluster
puts [format "coverage: worst %s at %.2f %.2f um, %.2f um from cluster %s" \
  $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $distance $cluster]
if {[llength $beyond]} {
  foreach entry [lrange [lsort -real -decreasing -index 0 $beyond] 0 9] {
    lassign $entry distance name cluster
    puts [format "coverage:   %s %.2f um from cluster %s" $name $distance $cluster]
  }
  puts "coverage: FAIL [llength $beyond] of [llength $samples] $over beyond $reach um"
  exit 1
}
puts "coverage: PASS every one of [llength $samples] $over within $reach um"
