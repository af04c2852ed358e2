# Scan chain stitching of bpu

set input $::env(OUT)/3_place.odb
source flow/setup.tcl
set chains $::env(SCAN_CHAINS)

# Follow a clock net back through gates and buffers to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set pin [$driver findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$driver findITerm A]
    }
    set net [$pin getNet]
  }
  return ""
}

# Net that a port drives into the core, past its buffer
proc port_net {block name} {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Find a point's place along the tree builder's sink curve
# clock_tree_synthesis sorts the sinks of each clock net along this curve, on
# the unit square over the net's sinks, and cuts the sorted list into leaf
# clusters. Scan neighbours taken in the same order mostly share a leaf
# buffer, so their QN to SI paths see almost no skew at the fast corner. The
# recursion stops at 24 levels, well below one database unit.
proc curve_position {x y {depth 0}} {
  if {($x >= 1.0 && $y >= 1.0) || $depth == 24} {
    return 0.5
  }
  set quadrant [lindex {0 1 3 2} [expr {min(int(2 * $x), 1) * 2 + min(int(2 * $y), 1)}]]
  set inner [curve_position [expr {2 * abs($x - 0.5)}] [expr {2 * abs($y - 0.5)}] [incr depth]]
  if {$quadrant % 2} {
    set inner [expr {1 - $inner}]
  }
  expr {fmod(($quadrant + $inner) / 4.0 + 0.875, 1.0)}
}

# Sort {x y item} entries along the curve over their bounding box
proc curve_sort {entries} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $y0}]
  set keyed [lmap entry $entries {
    lassign $entry x y
    set u [expr {$width ? double($x - $x0) / $width : 0.0}]
    set v [expr {$height ? double($y - $y0) / $height : 0.0}]
    list [curve_position $u $v] $entry
  }]
  lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}
}

# Order the flops of one domain, branch by branch
# The branches follow the curve by their centres. The curve is a closed loop,
# so each branch is entered at its flop nearest the previous branch's last
# flop and followed once round.
proc order_domain {branches start} {
  set centres {}
  dict for {name entries} $branches {
    set x [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]]
    set y [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]]
    set count [llength $entries]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $name]
  }

  set flops {}
  lassign $start last_x last_y
  foreach centre [curve_sort $centres] {
    set entries [curve_sort [dict get $branches [lindex $centre 2]]]
    set first 0
    set nearest ""
    set index 0
    foreach entry $entries {
      lassign $entry x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set first $index
      }
      incr index
    }
    set entries [concat [lrange $entries $first end] [lrange $entries 0 [expr {$first - 1}]]]
    lassign [lindex $entries end] last_x last_y
    lappend flops {*}[lmap entry $entries {lindex $entry 2}]
  }
  return $flops
}

proc skipped {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Group the scan flops of each domain by the net at their clock pin
# Flops named in SCAN_SKIP (the spare flops) stay off the chains.
set skip [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : ""}]
set left_off {}
set branches {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[skipped [$inst getName] $skip]} {
    lappend left_off [$inst getName]
    continue
  }
  set pin [$inst findITerm CLK]
  set domain [clock_port [$pin getNet]]
  if {$domain ni {clk hclk}} {
    puts "stitch: FAIL [$inst getName] is clocked by neither clk nor hclk"
    exit 1
  }
  lassign [$pin getAvgXY] found x y
  dict update branches $domain nets {
    dict lappend nets [[$pin getNet] getName] [list $x $y $inst]
  }
}

if {[llength $skip]} {
  puts "stitch: [llength $left_off] flops left off the chains by SCAN_SKIP ($skip)"
}

# Order each domain from the scan_in port of its first chain
lassign [[$block findBTerm scan_in\[0\]] getFirstPinLocation] found x y
set core_flops [order_domain [dict get $branches clk] [list $x $y]]
lassign [[$block findBTerm scan_in\[[expr {$chains - 1}]\]] getFirstPinLocation] found x y
set fabric_flops [order_domain [dict get $branches hclk] [list $x $y]]
foreach domain {clk hclk} {
  set nets [dict get $branches $domain]
  set count [tcl::mathop::+ {*}[lmap entries [dict values $nets] {llength $entries}]]
  puts "stitch: $domain has $count flops on [dict size $nets] clock nets"
}

# Split the core domain into the first chains and give hclk the last
set lists {}
set core_chains [expr {$chains - 1}]
set length [expr {([llength $core_flops] + $core_chains - 1) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend lists [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend lists $fabric_flops

# Stitch each chain between its scan ports
# A chain must not end on a synchronizer's first stage, so such a flop
# trades places with the one before it.
set chain 0
foreach flops $lists {
  set last [lindex $flops end]
  if {[string match *meta* [$last getName]]} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }

  set scan_in [port_net $block scan_in\[$chain\]]
  set previous $scan_in
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Move the scan_out gate's input from scan_in to the chain's end
  set moved 0
  foreach iterm [$scan_in getITerms] {
    if {[$iterm isInputSignal] && ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
      $iterm connect $previous
      incr moved
    }
  }
  if {$moved != 1} {
    puts "stitch: FAIL chain $chain moved $moved gate inputs from scan_in\[$chain\]"
    exit 1
  }
  puts "stitch: chain $chain has [llength $flops] flops"
  incr chain
}

write_db $out/3_stitch.odb
