# Floorplan of bpu

set input $::env(OUT)/1_scan.odb
source flow/setup.tcl

foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Sum the cells after scan and the macros
set cell_area 0.0
set macro_area 0.0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict set masters [$master getName] $master
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Derive the 3:2 core at the target utilization
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set derived_width [expr {sqrt($::env(CORE_ASPECT) * $core_area)}]
set derived_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]

# Snap to the site and to pairs of rows, so that the rails alternate evenly
set derived_width [expr {ceil($derived_width / $site_width) * $site_width}]
set derived_height [expr {ceil($derived_height / (2 * $row_height)) * 2 * $row_height}]
puts [format "floorplan: 54%% of this netlist gives a %.3f x %.3f um core" $derived_width $derived_height]

# Use the outline fixed at RTL freeze
# The core was derived as above from the frozen netlist and is kept, so that
# a later netlist changes the utilization and not the outline.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set columns [expr {$core_width / $site_width}]
set row_pairs [expr {$core_height / (2 * $row_height)}]
if {abs($columns - round($columns)) > 1e-6 || abs($row_pairs - round($row_pairs)) > 1e-6} {
  puts "floorplan: FAIL core $core_width x $core_height um is off the site or row-pair grid"
  exit 1
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

# Check that both macro groups fit
# Each group is the block-table bank and two columns of two perceptron
# macros, with a channel after each column.
set bank [dict get $masters fakeram_256x128]
set slot [dict get $masters fakeregfile_64x64]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set slot_width [expr {double([$slot getWidth]) / $dbu}]
set slot_height [expr {double([$slot getHeight]) / $dbu}]
set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set group_width [expr {$bank_width + 2 * $slot_width + 3 * $channel}]
set group_height [expr {max($bank_height, 2 * $slot_height) + 2 * $halo}]
set center_width [expr {$core_width - 2 * $group_width}]

puts [format "floorplan: macro group %.2f x %.2f um, %.2f um left between groups" \
  $group_width $group_height $center_width]
if {$group_height > $core_height} {
  puts [format "floorplan: FAIL macro group is %.2f um tall with halos, the core only %.2f um" \
    $group_height $core_height]
  exit 1
}
if {$center_width < $::env(MIN_CENTER_WIDTH)} {
  puts [format "floorplan: FAIL macro groups leave %.2f um between them, under %s um" \
    $center_width $::env(MIN_CENTER_WIDTH)]
  exit 1
}

# Create the die, rows and tracks
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the macros and pins
# A block that drops into a released block's place copies that block's pins
# from its abstract (PIN_LEF) and never runs the pin placer.
source flow/macros.tcl
if {[info exists ::env(PIN_LEF)] && $::env(PIN_LEF) ne ""} {
  if {[info exists ::env(PIN_MAP)] && $::env(PIN_MAP) eq "1"} {
    source flow/pins_map.tcl
  } else {
    source flow/pins_copy.tcl
  }
} else {
  source flow/pins.tcl
}

# Plan the spare cells
# They are placed after global placement, but their area belongs to the
# outline, so derive the core again with the clusters that fit beside the
# macros.
if {[info exists ::env(SPARE_PITCH)] && $::env(SPARE_PITCH) ne ""} {
  source flow/spares.tcl
  set plan [spare_plan $block]
  set spare_area [dict get $plan area]
  puts [format "floorplan: %d spare clusters of %d cells planned" [llength [dict get $plan points]] [dict get $plan cells]]
  set core_area [expr {($cell_area + $spare_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set spare_width [expr {ceil(sqrt($::env(CORE_ASPECT) * $core_area) / $site_width) * $site_width}]
  set spare_height [expr {ceil(sqrt($core_area / $::env(CORE_ASPECT)) / (2 * $row_height)) * 2 * $row_height}]
  puts [format "floorplan: with %.1f um2 of spares, 54%% of this netlist gives a %.3f x %.3f um core" \
    $spare_area $spare_width $spare_height]
  set cell_area [expr {$cell_area + $spare_area}]
}

# Insert taps and endcaps
# Rows are cut one halo from each macro. A row left in a channel gets an
# endcap at each end, and the endcap is the tap cell itself.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# Build the grid
source flow/grid.tcl

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.1f%%" $utilization]
write_db $out/2_floorplan.odb
