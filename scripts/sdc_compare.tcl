# Timing of bpu under one SDC

set corner $::env(COMPARE_CORNER)
set mode $::env(COMPARE_MODE)
set kind $::env(COMPARE_KIND)
set sdc $::env(COMPARE_SDC)
set block $::env(COMPARE_BLOCK)
set label "$corner $mode $kind"
puts "sdc_compare: $label on $block with $sdc"

# Read the corner's cells and the SRAMs' typical views
suppress_message STA 1212
foreach lib [concat $::env(COMPARE_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Read the routed block, its parasitics and the SDC
# The parasitics go in first, because at_mean_arrival measures the tree
# while the source SDC is read, and the view was written the same way.
read_db $block/6_final.odb
read_spef $block/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc

# Name the reference pins that the helper chose
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin [string range $key [string length $clock]+1 end]
    puts "sdc_compare: $label reference $clock $pin"
  }
}

# Collect the worst path to each endpoint of a clock
# Outputs are matched by the clock of their output delay. An endpoint in
# two path groups keeps its worse slack.
proc endpoint_slacks {check scope clock count args} {
  switch $scope {
    all {
      set range [list -to [get_clocks $clock]]
    }
    inputs {
      set range [list -from [all_inputs] -to [get_clocks $clock]]
    }
    outputs {
      set range [list -to [all_outputs]]
    }
  }
  set slacks {}
  set paths [find_timing_paths -path_delay $check {*}$range -group_path_count $count \
    -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
  foreach path $paths {
    set capture [get_property $path endpoint_clock]
    if {$capture eq "" || $capture eq "NULL" || [get_name $capture] ne $clock} {
      continue
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  return $slacks
}

# Print WNS and TNS in ns
# WNS is the worst slack even when it is positive, so that a budget that
# moves shows on a block that meets timing.
foreach clock {clk hclk} {
  foreach scope {all inputs outputs} {
    foreach check {max min} name {setup hold} {
      set worst none
      foreach slack [dict values [endpoint_slacks $check $scope $clock 1]] {
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      set total 0.0
      set failing 0
      foreach slack [dict values [endpoint_slacks $check $scope $clock 1000000 -slack_max 0]] {
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      if {$worst ne "none"} {
        set worst [format %.6f [expr {$worst / 1000.0}]]
      }
      puts [format "sdc_compare: figure %s %s %s %s %s %s wns %s tns %.6f failing %d" \
        $corner $mode $kind $clock $scope $name $worst [expr {$total / 1000.0}] $failing]
    }
  }
}
puts "sdc_compare: $label done"
