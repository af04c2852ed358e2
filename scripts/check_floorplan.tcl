# Floorplan and scan check of bpu

set failures 0
set block NULL

proc result {ok text} {
  global failures
  if {$ok} {
    puts "check: pass  $text"
  } else {
    puts "check: FAIL  $text"
    incr failures
  }
}

# Read the placed database
set database $::env(CHECK_DB)
puts "check: reading $database"
if {![file exists $database]} {
  puts "check: FAIL  $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_middle_x [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set core_middle_y [um [expr {([$core yMin] + [$core yMax]) / 2}]]

# Flow settings against the targets
result [expr {$::env(CORE_UTILIZATION) == 54}] "CORE_UTILIZATION is $::env(CORE_UTILIZATION), target 54"
result [expr {$::env(CORE_ASPECT) == 1.5}] "CORE_ASPECT is $::env(CORE_ASPECT), target 1.5 (3:2)"
result [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), allowed M1 to M7"

# Outline and utilization
set aspect [expr {$core_width / $core_height}]
result [expr {abs($aspect - 1.5) < 0.015}] [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height $aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
set flops 0
set scan_flops 0
set gates 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    incr flops
    if {[string match SDFH* $name]} {
      incr scan_flops
    }
  }
  if {[string match ICG* $name]} {
    incr gates
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result [expr {abs($utilization - 54) <= 6}] [format "utilization %.1f%% of cells and macros, target 54%% within 6 points" $utilization]
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
result [expr {$slvt_share <= $::env(MAX_SLVT_SHARE)}] [format "SLVT %.1f%% of cells, at most %s%%" $slvt_share $::env(MAX_SLVT_SHARE)]

# Macro groups, orientation and columns
proc macro_named {pattern} {
  global macros
  foreach inst $macros {
    if {[regexp "(^|\[./\])${pattern}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

result [expr {[llength $macros] == 10}] "[llength $macros] macros, expected 10"
set halo $::env(MACRO_HALO)
foreach {side bank slots orient} {west u_bt_bank0 {0 1} MY east u_bt_bank1 {2 3} R0} {
  set bank_inst [macro_named $bank]
  if {$bank_inst eq "NULL"} {
    result 0 "no macro $bank"
    continue
  }
  set box [$bank_inst getBBox]
  result [expr {[$bank_inst getOrient] eq $orient}] "$bank is [$bank_inst getOrient], expected $orient"
  if {$side eq "west"} {
    set edge_gap [um [expr {[$box xMin] - [$core xMin]}]]
  } else {
    set edge_gap [um [expr {[$core xMax] - [$box xMax]}]]
  }
  result [expr {$edge_gap < 0.1}] [format "%s lies %.3f um from the %s core edge" $bank $edge_gap $side]
  set offset [expr {[um [expr {([$box yMin] + [$box yMax]) / 2}]] - $core_middle_y}]
  result [expr {abs($offset) < 2.2}] [format "%s is %.2f um off the core's middle" $bank $offset]

  # Slot columns step inward from the bank
  set previous_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  foreach slot $slots {
    set upper [macro_named u_px_s${slot}_b0]
    set lower [macro_named u_px_s${slot}_b1]
    if {$upper eq "NULL" || $lower eq "NULL"} {
      result 0 "slot $slot lacks a bank macro"
      continue
    }
    set upper_box [$upper getBBox]
    set lower_box [$lower getBBox]
    result [expr {[$upper getOrient] eq $orient && [$lower getOrient] eq $orient}] \
      "slot $slot macros are [$upper getOrient] and [$lower getOrient], expected $orient"
    result [expr {[$upper_box xMin] == [$lower_box xMin] && [$upper_box yMin] >= [$lower_box yMax]}] \
      "slot $slot has bank 0 above bank 1 in one column"
    set column_x [um [expr {([$upper_box xMin] + [$upper_box xMax]) / 2}]]
    set inward [expr {$side eq "west" ? $column_x > $previous_x : $column_x < $previous_x}]
    result $inward [format "slot %s column at x %.2f lies inward of the previous one" $slot $column_x]
    set previous_x $column_x
  }
}

# Keep-outs: no cell within a halo, and soft blockages in the channels
set inflate [expr {round($halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $inflate && [$box xMax] > [$keepout xMin] - $inflate &&
        [$box yMin] < [$keepout yMax] + $inflate && [$box yMax] > [$keepout yMin] - $inflate} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells inside a $halo um macro halo"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result [expr {$soft == [llength $macros]}] "$soft soft channel blockages, one per macro"

# Pin sides
set die_left [$die xMin]
set die_right [$die xMax]
set die_bottom [$die yMin]
set die_top [$die yMax]
set bank_box [[macro_named u_bt_bank0] getBBox]
set misplaced {}
set bad_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend misplaced $name
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[scan $layer M%d level] != 1 || $level > 7} {
    lappend bad_layer $name
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match fetch_* $name]} {
    set ok [expr {[$box yMax] == $die_top}]
  } elseif {[string match redirect_* $name] || [string match update_* $name]} {
    set ok [expr {[$box yMin] == $die_bottom}]
  } elseif {[string match ahb_* $name]} {
    set ok [expr {[$box xMin] == $die_left && ($y > [$bank_box yMax] || $y < [$bank_box yMin])}]
  } else {
    set ok [expr {[$box xMin] == $die_left}]
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
result [expr {[llength $bad_layer] == 0}] "[llength $bad_layer] pins above M7 [lrange $bad_layer 0 4]"
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_y [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
result [expr {abs($clock_y - [um [expr {($die_bottom + $die_top) / 2}]]) < 2.5}] \
  [format "clk enters the west edge at y %.2f, middle %.2f" $clock_y [um [expr {($die_bottom + $die_top) / 2}]]]

# Supply layers: straps only on M1, M2, M8 and M9
set long_middle 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer in {M3 M4 M5 M6 M7} && max([$wire getDX], [$wire getDY]) > 2 * $dbu} {
        incr long_middle
      }
    }
  }
}
result [expr {$long_middle == 0}] "$long_middle supply straps on M3 to M7"

# Scan: every flop a scan flop with SE on scan_en, every gate's SE too
proc source_port {net} {
  # Follow buffers back to the port that drives the net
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
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Flops named in SCAN_SKIP (the spare flops) have SE tied and are listed
set skip [expr {[info exists ::env(SCAN_SKIP)] ? $::env(SCAN_SKIP) : ""}]
set off_enable 0
set off_chain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match SDFH* $name] && ![string match ICG* $name]} {
    continue
  }
  set listed 0
  foreach pattern $skip {
    if {[string match SDFH* $name] && [string match $pattern [$inst getName]]} {
      set listed 1
    }
  }
  if {$listed} {
    puts "check: note  [$inst getName] left off the chains by SCAN_SKIP, SE not on $::env(SCAN_ENABLE)"
    incr off_chain
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [source_port $net] ne $::env(SCAN_ENABLE)} {
    incr off_enable
  }
}
set share [expr {100.0 * $scan_flops / max($flops, 1)}]
result [expr {$flops > 0 && $scan_flops == $flops}] [format "%d of %d flops are scan flops (%.1f%%)" $scan_flops $flops $share]
result [expr {$off_enable == 0}] "$off_enable scan flops or clock gates with SE off $::env(SCAN_ENABLE)"
if {[llength $skip]} {
  puts "check: $off_chain scan flops left off the chains by SCAN_SKIP ($skip)"
}
set scan_inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set scan_outputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]]
result [expr {$scan_inputs == $::env(SCAN_CHAINS) && $scan_outputs == $::env(SCAN_CHAINS)}] \
  "$scan_inputs scan inputs and $scan_outputs scan outputs for $::env(SCAN_CHAINS) chains"
puts "check: $gates clock gates, $cells cells"

if {$failures > 0} {
  puts "check: $failures FAILED"
  exit 1
}
puts "check: all passed"
