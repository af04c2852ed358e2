# Spare cells of bpu

proc spare_setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

proc spare_um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Register master most used in the design
proc spare_flop_master {block} {
  set master [spare_setting SPARE_FLOP]
  if {$master ne ""} {
    return $master
  }
  set counts {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] && ![string match spare_* [$inst getName]]} {
      dict incr counts $name
    }
  }
  if {![dict size $counts]} {
    error "spares: the design has no SDFH register to copy"
  }
  lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0
}

# Short lower-case name of a master's function (NAND2x1_ASAP7_75t_L: nand2)
proc spare_function {master} {
  if {[string match SDF* $master]} {
    return flop
  }
  if {![regexp {^([A-Z]+[0-9]*?)x[0-9]} $master -> function]} {
    error "spares: cannot name master $master"
  }
  string tolower $function
}

# Netlist of one cluster
# Returns the cells as {suffix master} and the tie connections as
# {suffix pin tie}. Inputs of NAND, OAI and XNOR gates are tied high and
# every other input low, so each cluster offers a constant of both values to
# a later fix. No tie cell drives more than SPARE_TIE_LOADS inputs.
proc spare_netlist {block kind} {
  set db [ord::get_db]
  if {$kind eq "channel"} {
    set masters [spare_setting SPARE_CHANNEL_CELLS]
  } else {
    set masters [spare_setting SPARE_CELLS]
    set flop [spare_flop_master $block]
    for {set count 0} {$count < [spare_setting SPARE_FLOPS 0]} {incr count} {
      lappend masters $flop
    }
  }
  lassign [spare_setting SPARE_TIE_CELLS] high_master low_master
  set limit [spare_setting SPARE_TIE_LOADS 8]

  foreach master $masters {
    dict incr uses [spare_function $master]
  }
  set cells {}
  set loads {high {} low {}}
  foreach master $masters {
    set function [spare_function $master]
    set suffix $function
    if {[dict get $uses $function] > 1} {
      set suffix ${function}_[expr {[incr index($function)] - 1}]
    }
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      error "spares: no master $master"
    }
    lappend cells [list $suffix $master]
    set level [expr {[regexp {^(NAND|OAI|XNOR)} $master] ? "high" : "low"}]
    foreach mterm [$cell getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "CLK"} {
        dict lappend loads $level [list $suffix [$mterm getName]]
      }
    }
  }

  set connections {}
  foreach level {high low} tie_master [list $high_master $low_master] {
    set pins [dict get $loads $level]
    set ties [expr {([llength $pins] + $limit - 1) / $limit}]
    for {set tie 0} {$tie < $ties} {incr tie} {
      set suffix tie$level[expr {$ties > 1 ? "_$tie" : ""}]
      lappend cells [list $suffix $tie_master]
      foreach pin [lrange $pins [expr {$tie * $limit}] [expr {($tie + 1) * $limit - 1}]] {
        lappend connections [list {*}$pin $suffix]
      }
    }
  }
  return [list $cells $connections]
}

proc spare_area {block kind} {
  set db [ord::get_db]
  set area 0.0
  foreach cell [lindex [spare_netlist $block $kind] 0] {
    set master [$db findMaster [lindex $cell 1]]
    set area [expr {$area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  }
  return $area
}

# Is a point on a row and clear of every macro, halo and blockage?
# Rows are cut at the halos only by tapcell, so the macros are checked too,
# for a floorplan that has placed them but not yet cut its rows.
proc spare_free_point {block macros x y} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Channel beside a macro: its blockage on the pin side
proc spare_channel_point {block suffix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${suffix}(\[./\]u_macro)?\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "spares: [llength $found] macros named *$suffix"
  }
  set macro [$found getBBox]
  set best ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
      continue
    }
    set gap [expr {max([$box xMin] - [$macro xMax], [$macro xMin] - [$box xMax])}]
    if {$gap >= 0 && ($best eq "" || $gap < $best_gap)} {
      set best $box
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "spares: no channel blockage beside [$found getName]"
  }
  list [expr {([$best xMin] + [$best xMax]) / 2}] [expr {([$macro yMin] + [$macro yMax]) / 2}]
}

# Cluster points and cell area for the block's core and macros
# A grid of SPARE_PITCH is centred on the core, with as many columns and rows
# as leave no core edge more than half a pitch from the outer points. Points
# on a macro, its halo (which has no rows) or a blockage are dropped, and each
# channel of SPARE_CHANNEL_MACROS gets a point at the macro's mid-height.
# Returns a dict: points ({name kind x y}, database units), dropped, area
# (um2) and cells.
proc spare_plan {block} {
  set dbu [$block getDbUnitsPerMicron]
  set pitch [expr {round([spare_setting SPARE_PITCH] * $dbu)}]
  set core [$block getCoreArea]
  set columns [expr {max(1, int(ceil(double([$core dx]) / $pitch)))}]
  set rows [expr {max(1, int(ceil(double([$core dy]) / $pitch)))}]
  set x0 [expr {([$core xMin] + [$core xMax]) / 2.0 - ($columns - 1) * $pitch / 2.0}]
  set y0 [expr {([$core yMin] + [$core yMax]) / 2.0 - ($rows - 1) * $pitch / 2.0}]

  set halo [expr {round([spare_setting MACRO_HALO 0] * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  set points {}
  set dropped 0
  set number 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($x0 + $column * $pitch)}]
      set y [expr {round($y0 + $row * $pitch)}]
      if {[spare_free_point $block $macros $x $y]} {
        lappend points [list [format c%02d $number] grid $x $y]
        incr number
      } else {
        incr dropped
      }
    }
  }
  set grid_points [llength $points]
  foreach suffix [spare_setting SPARE_CHANNEL_MACROS] {
    lappend points [list [format c%02d $number] channel {*}[spare_channel_point $block $suffix]]
    incr number
  }
  set channel_points [expr {[llength $points] - $grid_points}]

  set cells [expr {$grid_points * [llength [lindex [spare_netlist $block grid] 0]] +
    $channel_points * [llength [lindex [spare_netlist $block channel] 0]]}]
  set area [expr {$grid_points * [spare_area $block grid] + $channel_points * [spare_area $block channel]}]
  dict create points $points dropped $dropped area $area cells $cells \
    columns $columns rows $rows
}

# Legal places beside a point
# Rows, the fixed cells on them (taps and endcaps) and, for a grid cluster,
# the blockages are read once. A channel cluster stands inside its channel's
# soft blockage, which only keeps global placement out.
proc spare_sites {block} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$row getOrient] [[$row getSite] getWidth]]
  }
  set busy {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend busy [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict create rows $rows busy $busy blocked $blocked
}

# Find the free site nearest a point for one cell
proc spare_nearest_site {sites master px py kind window} {
  set width [$master getWidth]
  set height [$master getHeight]
  set best ""
  foreach row [dict get $sites rows] {
    lassign $row rx0 rx1 ry orient site
    set dy [expr {abs($ry + $height / 2.0 - $py)}]
    if {$dy > $window || $rx1 - $rx0 < $width} {
      continue
    }
    set taken [expr {[dict exists $sites busy $ry] ? [dict get $sites busy $ry] : {}}]
    if {$kind eq "grid"} {
      foreach box [dict get $sites blocked] {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $ry + $height && $by1 > $ry} {
          lappend taken [list $bx0 $bx1]
        }
      }
    }
    set start $rx0
    foreach interval [concat [lsort -integer -index 0 $taken] [list [list $rx1 $rx1]]] {
      lassign $interval ox0 ox1
      set end [expr {min($ox0, $rx1)}]
      if {$end - $start >= $width} {
        set x [expr {max($start, min($end - $width, round($px - $width / 2.0)))}]
        set x [expr {$rx0 + round(double($x - $rx0) / $site) * $site}]
        if {$x < $start} {
          incr x $site
        }
        if {$x + $width > $end} {
          incr x -$site
        }
        if {$x >= $start && $x + $width <= $end} {
          set cost [expr {abs($x + $width / 2.0 - $px) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $ry $orient]
          }
        }
      }
      set start [expr {max($start, $ox1)}]
    }
  }
  return $best
}

# Clock gates on clk, but not the macro gate, with their sinks' places
# Every gate but the macro gate is off in the idle window, so flops behind
# one add no idle power. The macro gate is found as the gate whose output
# reaches a macro pin.
proc spare_clock_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set input [[$inst findITerm CLK] getNet]
    if {$output eq "NULL" || $input eq "NULL" || [$input getBTerms] eq "" ||
        [[lindex [$input getBTerms] 0] getName] ne "clk"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set sinks {}
        break
      }
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [[$iterm getInst] getLocation]
      }
    }
    if {[llength $sinks]} {
      lappend gates [list $inst $sinks]
    }
  }
  return $gates
}

# Gate whose nearest register lies nearest a point
# The tree builder then hangs the spare flops on a leaf that already serves
# that corner of the core.
proc spare_nearest_gate {gates x y} {
  set best ""
  foreach entry $gates {
    lassign $entry gate sinks
    foreach sink $sinks {
      lassign $sink sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $gate
        set best_distance $distance
      }
    }
  }
  return $best
}

# Create, connect and fix the clusters
proc spare_create {block} {
  set db [ord::get_db]
  set plan [spare_plan $block]
  set sites [spare_sites $block]
  set gates [spare_clock_gates $block]
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && ![dict exists $supplies [$net getSigType]]} {
      dict set supplies [$net getSigType] $net
    }
  }
  set created {}
  set area 0.0

  foreach point [dict get $plan points] {
    lassign $point cluster kind px py
    lassign [spare_netlist $block $kind] cells connections
    set tie_nets {}

    # Place the widest cells first, each on the free site nearest the point
    set order [lsort -integer -decreasing -index 0 [lmap cell $cells {
      list [[$db findMaster [lindex $cell 1]] getWidth] {*}$cell
    }]]
    foreach entry $order {
      lassign $entry width suffix master_name
      set master [$db findMaster $master_name]
      set site ""
      for {set window 4000} {$site eq "" && $window <= 32000} {set window [expr {$window * 2}]} {
        set site [spare_nearest_site $sites $master $px $py $kind $window]
      }
      if {$site eq ""} {
        error "spares: no free site for spare_${cluster}_$suffix"
      }
      lassign $site cost x y orient
      set inst [odb::dbInst_create $block $master spare_${cluster}_$suffix]
      $inst setOrient $orient
      $inst setLocation $x $y
      # FIRM is the database's name for DEF's FIXED
      $inst setPlacementStatus FIRM
      set taken [expr {[dict exists $sites busy $y] ? [dict get $sites busy $y] : {}}]
      dict set sites busy $y [linsert $taken end [list $x [expr {$x + $width}]]]
      set inst_of($suffix) $inst
      set area [expr {$area + [spare_um $width] * [spare_um [$master getHeight]]}]
      lappend created $inst
    }

    # Tie the inputs
    # Tie nets take a suffix of their own, because a Verilog netlist cannot
    # hold a net and an instance of one name.
    foreach connection $connections {
      lassign $connection suffix pin tie
      set net_name spare_${cluster}_${tie}_net
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        [$inst_of($tie) getFirstOutput] connect $net
        lappend tie_nets $net
      }
      [$inst_of($suffix) findITerm $pin] connect $net
    }

    # Clock the flops from the nearest idle gate
    set flops [lsearch -all -inline -glob [array names inst_of] flop*]
    if {[llength $flops]} {
      set gate [spare_nearest_gate $gates $px $py]
      if {$gate eq ""} {
        error "spares: no clock gate for cluster $cluster"
      }
      foreach suffix $flops {
        [$inst_of($suffix) findITerm CLK] connect [[$gate findITerm GCLK] getNet]
      }
    }

    # Connect the supplies
    # global_connect skips dont_touch cells (ODB-0383), so every spare is
    # joined to the supply nets here.
    foreach suffix [array names inst_of] {
      foreach iterm [$inst_of($suffix) getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $supplies $type]} {
          $iterm connect [dict get $supplies $type]
        }
      }
    }

    # Keep repair off the gates and ties
    # A dont_touch flop would stop the tree builder (ODB-0370), so the flops
    # stay free and rely on their fixed place and missing paths.
    foreach suffix [array names inst_of] {
      if {![string match flop* $suffix]} {
        $inst_of($suffix) setDoNotTouch 1
      }
    }
    foreach net $tie_nets {
      $net setDoNotTouch 1
    }
    set clock [expr {[llength $flops] ? " flops on [[[$gate findITerm GCLK] getNet] getName]" : ""}]
    puts [format "spares: %s %-7s at %.2f %.2f um, %d cells%s" $cluster $kind [spare_um $px] [spare_um $py] \
      [llength $cells] $clock]
    array unset inst_of
  }

  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      set cell_area [expr {$cell_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
    }
  }
  puts [format "spares: %d clusters (%d grid points dropped), %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    [llength [dict get $plan points]] [dict get $plan dropped] [llength $created] $area \
    [expr {100.0 * $area / $cell_area}] $cell_area]
  return $created
}

# Clusters of a database by name, each at the centre of its cells' box
proc spare_clusters {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set clusters {}
  dict for {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    lappend clusters [list $cluster [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  return $clusters
}

# Straight-line distance from a point to the nearest cluster's centre, in
# database units
proc spare_nearest {clusters x y} {
  set best ""
  foreach cluster $clusters {
    lassign $cluster name cx cy
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  return $best
}
