# Timing ECO on the routed bpu

set input $::env(OUT)/5_route.odb
source flow/setup.tcl
source flow/eco_route.tcl
file mkdir $reports
set ::clock_tree_built 1
read_sdc $::env(SDC)
log_constraints $::env(SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Extract a routed database in a session of its own
# Extraction rewrites every wire in the session and drops the router's
# patches (92,930 patch rectangles fell to 411 on the routed block). The ECO
# session must keep the wires as the router wrote them.
proc extract {database spef} {
  set ::env(EXTRACT_DB) $database
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
}

# Read the extracted parasitics at both corners
# Steiner estimates go in first, so that nets which the repair changes get
# an estimate of their own and every other net keeps its extracted values.
proc read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc worst {corner delay} {
  set paths [find_timing_paths -corner $corner -path_delay $delay -sort_by_slack -group_path_count 1]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}
}
proc report_slack {stage} {
  foreach corner {slow fast} {
    set setup [worst $corner max]
    set hold [worst $corner min]
    puts [format "eco: %-6s %-4s setup WNS %7.1f ps, hold WNS %6.1f ps" $stage $corner $setup $hold]
  }
}

# Find the clk sinks that arrive more than ECO_SKEW_PS ahead of the latest
# at the slow corner, macro clock pins included. ECO_SKEW_PS of 0 finds none.
proc early_sinks {} {
  if {$::env(ECO_SKEW_PS) <= 0} {
    return {}
  }
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
  set early {}
  foreach entry $arrivals {
    if {[lindex $entry 1] < $latest - $::env(ECO_SKEW_PS)} {
      lappend early [lindex $entry 0]
    }
  }
  return $early
}

# Check both corners with scan_en released, so that the shift paths count
proc misses {} {
  if {[llength [early_sinks]]} {
    return 1
  }
  release_scan
  set clean [expr {[worst slow max] >= 0 && [worst fast max] >= 0 && [worst slow min] >= 0 && [worst fast min] >= 0}]
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [utl::redirectStringEnd]
  hold_scan
  expr {!$clean || [string trim $electrical] ne ""}
}

# Time the routed block
extract $input $out/5_route.spef
read_parasitics $out/5_route.spef
report_slack before
set setup_before [expr {min([worst slow max], [worst fast max])}]

# Keep the routed block when nothing misses
# The routed file is copied rather than written again, so the database
# stays byte for byte the router's. A copy keeps its source's date, which
# is older than the stage's stamp, so the copies are dated now.
proc keep_routed {} {
  foreach extension {spef odb} {
    file copy -force $::out/5_route.$extension $::out/5_eco.$extension
    file mtime $::out/5_eco.$extension [clock seconds]
  }
}
if {![misses]} {
  puts "eco: no setup, hold or electrical miss, so the routed block is kept"
  keep_routed
  exit
}

# Keep the routed block when the ECO is switched off
if {!$::env(ECO_ENABLE)} {
  puts "eco: switched off, so the routed block is kept with the misses above"
  keep_routed
  exit
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# Give each endpoint that repair_timing leaves below the margin a buffer
# repair_timing backs out a hold buffer that slows its driver's slew by more
# than a fifth, and so leaves a few scan inputs behind (RSZ-0064). Each gets
# a buffer in front of its own pin when its setup slack exceeds the reserve.
proc mend_hold {margin reserve} {
  set cell [lindex [get_lib_cells */$::env(ECO_HOLD_BUFFER)] 0]
  set count 0
  foreach pass {1 2 3} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin slack_max] > $reserve} {
        dict set pins [get_full_name $pin] $pin
      }
    }
    if {![dict size $pins]} {
      break
    }
    dict for {name pin} $pins {
      incr count
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    }
  }
  puts "eco: $count hold buffers inserted at single endpoints"
}

# Delay the early sinks
# The tree builder can hang a register on an upper tree net beside the
# buffers below it, a buffer's delay ahead of its neighbours. Each such sink
# gets a delay buffer in front of its clock pin.
proc mend_early_sinks {} {
  set cell [lindex [get_lib_cells */$::env(ECO_SKEW_BUFFER)] 0]
  set count 0
  foreach pin [early_sinks] {
    incr count
    puts [format "eco: early sink %s at %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_skew_$count -net_name eco_skew_net_$count
    [sta::sta_to_db_net [get_nets -of_objects $pin]] setSigType CLOCK
  }
  puts "eco: $count delay buffers at early clock sinks"
}

# Repair, route and time again, up to ECO_ROUNDS times
set round 0
while {[misses] && $round < $::env(ECO_ROUNDS)} {
  incr round

  # Record cells and connections
  set masters {}
  set places {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
  set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }

  # Repair with the placed cells locked
  # Only new and resized cells move in detailed placement. scan_en is
  # released so that the shift paths keep their hold repair.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  release_scan
  global_route -start_incremental
  repair_design
  repair_timing -setup -max_utilization 70
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization 70
  # A BUFx2 adds about 20 ps at the slow corner, so 50 ps of setup slack
  # leaves the setup check clear of it.
  mend_hold $::env(ECO_HOLD_MARGIN) 50
  mend_early_sinks
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  report_slack repair
  hold_scan

  # Drop the wires of every net whose pins changed or moved
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] || [dict get $places $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set moved [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $moved $name] || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted $name
    }
  }
  puts "eco: round $round, [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [llength $rerouted] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt -verbose

  # Route the changed nets with every other net held
  set violations [eco_route $rerouted $reports/5_eco_route]
  check_placement -verbose
  global_connect
  puts "eco: round $round, $violations router violations left"
  if {$violations} {
    write_db $out/5_eco_failed.odb
    error "the incremental route left $violations violations, see 5_eco_failed.odb"
  }

  # Write the patched block ahead of its extraction
  write_db $out/5_eco.odb
  extract $out/5_eco.odb $out/5_eco.spef
  read_parasitics $out/5_eco.spef
  report_slack "round $round"
}

report_slack after
if {[misses]} {
  puts "eco: misses left after $round rounds"
}
set setup_after [expr {min([worst slow max], [worst fast max])}]
if {$setup_after < $setup_before} {
  puts [format "eco: setup WNS fell from %.1f to %.1f ps" $setup_before $setup_after]
}
