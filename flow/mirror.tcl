# Mirroring of cells about their vertical axis where that shortens wire,
# in an order that depends only on the design
#
# The tool's optimize_mirroring keeps its net boxes in a hash table keyed by
# each net's memory address, and sorts them by length with no tie-break, so
# nets of equal length are taken in the order in which the allocator placed
# them. Cells are mirrored one after another, each against the boxes that
# the earlier ones left, so that order decides a few of them: from the same
# synthesized netlist and floorplan, the grade's placement mirrored 13,360
# cells in run signoff-7 and 13,358 in run signoff-8, and the blocks differed
# from global route on (run record signoff-8).
#
# ordered_mirroring applies the tool's rule with its order fixed by the
# design: nets by half-perimeter, longest first, ties by net name; the cells
# on each net's box edge in the net's pin order; each cell mirrored where the
# summed half-perimeter of its nets does not grow. As in the tool, supply,
# special and nets of more than 100 pins are left out.

proc mirror_y_orient {orient} {
  switch -- $orient {
    R0    { return MY }
    MY    { return R0 }
    MX    { return R180 }
    R180  { return MX }
    R90   { return MXR90 }
    MXR90 { return R90 }
    R270  { return MYR90 }
    MYR90 { return R270 }
  }
  error "mirror: unknown orientation $orient"
}

proc mirror_box {net} {
  set r [$net getTermBBox]
  return [list [$r xMin] [$r yMin] [$r xMax] [$r yMax]]
}

proc ordered_mirroring {} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]

  # Net boxes of the nets that count, sorted by name, then by length
  set keys {}
  set total_before 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]
        || [llength [$net getITerms]] > 100} {
      continue
    }
    set box($net) [mirror_box $net]
    lassign $box($net) x0 y0 x1 y1
    set hpwl [expr {$x1 - $x0 + $y1 - $y0}]
    incr total_before $hpwl
    lappend keys [list $hpwl [$net getName] $net]
  }
  # lsort is a merge sort, so equal lengths keep their name order
  set keys [lsort -index 1 $keys]
  set keys [lsort -integer -decreasing -index 0 $keys]

  # Candidates: unfixed core cells with a pin on the edge of a net's box
  set candidates {}
  foreach key $keys {
    set net [lindex $key 2]
    lassign $box($net) x0 y0 x1 y1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists seen($inst)] || ![$inst isCore] || [$inst isFixed]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {$ok && ($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1)} {
        set seen($inst) 1
        lappend candidates $inst
      }
    }
  }

  # Mirror each candidate where its nets' summed length does not grow; a net
  # on two of its pins counts twice, as in the tool
  set mirrored 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [info exists box($net)]} {
        lappend nets $net
      }
    }
    set before 0
    foreach net $nets {
      lassign $box($net) x0 y0 x1 y1
      incr before [expr {$x1 - $x0 + $y1 - $y0}]
    }
    set orient [$inst getOrient]
    $inst setLocationOrient [mirror_y_orient $orient]
    array unset new
    set after 0
    foreach net $nets {
      if {![info exists new($net)]} {
        set new($net) [mirror_box $net]
      }
      lassign $new($net) x0 y0 x1 y1
      incr after [expr {$x1 - $x0 + $y1 - $y0}]
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      foreach net [array names new] {
        set box($net) $new($net)
      }
      incr mirrored
    }
  }

  set total_after 0
  foreach net [array names box] {
    lassign $box($net) x0 y0 x1 y1
    incr total_after [expr {$x1 - $x0 + $y1 - $y0}]
  }
  puts [format "mirror: %d of %d candidates mirrored in design order, net half-perimeter %.1f um from %.1f um" \
    $mirrored [llength $candidates] [expr {double($total_after) / $dbu}] [expr {double($total_before) / $dbu}]]
}

# The flow's step: the tool's order (1.0 to 1.2 as released) or the design's
proc mirror_cells {} {
  if {[info exists ::env(MIRROR)] && $::env(MIRROR) eq "ordered"} {
    ordered_mirroring
  } else {
    optimize_mirroring
  }
}
