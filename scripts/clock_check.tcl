# Clock tree check of bpu

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [string toupper [setting CORNER SS]]
set mode [setting MODE func]
set database [setting CHECK_DB build/bpu/6_final.odb]
set parasitics [setting PARASITICS spef]
set spef [setting CHECK_SPEF build/bpu/6_final.spef]
set sdc [setting CHECK_SDC constraints/$mode.sdc]
set work [setting CHECK_WORK build/clockcheck]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set clock_layer [setting CLOCK_WIRE_LAYER M5]
set worst_count [setting WORST_PINS 5]
set nldm $platform/lib/NLDM
set label "$corner $mode"

# Set the limits, judged at the slow corner in functional mode
set judged [expr {$corner eq "SS" && $mode eq "func"}]
set insertion_limit 350.0
set skew_limit 80.0

# Judge register clock-pin slew at the typical corner
# Sign-off bars 60 ps at a register clock pin at typical; the slow and fast
# corners are reported beside it.
set pin_slew_limit [setting CLOCK_PIN_SLEW_PS 60.0]
set pin_slew_judged [expr {$corner eq "TT"}]

# Print a verdict and count the failures
set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc stop {text} {
  puts "FAIL $text"
  puts "clock_check: $::label stopped"
  exit 1
}

# Check the inputs
suppress_message STA 1212
if {$corner ni {SS TT FF}} {
  stop "corner '$corner' is not one of SS, TT, FF"
}
if {$parasitics ni {spef placement}} {
  stop "PARASITICS '$parasitics' is not spef or placement"
}
set inputs [list $database $sdc $nldm/fakeram_256x128.lib $nldm/fakeregfile_64x64.lib]
if {$parasitics eq "spef"} {
  lappend inputs $spef
}
foreach path $inputs {
  if {![file isfile $path]} {
    stop "missing file $path ($label)"
  }
}
puts "clock_check: $label on $database"

# Unpack and read the corner's cell Liberty
# Each file is written under a private name and renamed, so that two
# runs of the same corner never read a half-written file.
file mkdir $work/lib
foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach vt {L R SL} {
    set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$version.lib
    if {[file isfile $nldm/$name]} {
      set lib $nldm/$name
    } elseif {[file isfile $nldm/$name.gz]} {
      set lib $work/lib/$name
      if {![file isfile $lib] || [file mtime $lib] < [file mtime $nldm/$name.gz]} {
        set part $lib.[pid]
        set in [open $nldm/$name.gz rb]
        zlib push gunzip $in
        set out [open $part wb]
        fcopy $in $out
        close $in
        close $out
        file rename -force $part $lib
      }
    } else {
      stop "missing file $nldm/$name or $name.gz ($label)"
    }
    read_liberty $lib
  }
}

# Read the macros' typical views
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeregfile_64x64.lib

# Read the design
read_db $database
set block [ord::get_db_block]

# Record every max transition that the SDC sets
set slew_limits {}
rename ::set_max_transition ::clock_check_set_max_transition
proc ::set_max_transition {args} {
  lappend ::slew_limits $args
  uplevel 1 [list ::clock_check_set_max_transition {*}$args]
}

# Read the mode with clocks propagated
set ::clock_tree_built 1
read_sdc $sdc

# Release scan_en in shift mode
# With the test enable held at 1 the timer drops the clock gates' rising
# arc, and the gated sinks lose their arrivals. The gates pass the clock
# whatever the enable, so the tree is read with scan_en free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "clock_check: scan_en released in shift mode, so that the clock gates pass the rising edge"
}

# Load parasitics
if {$parasitics eq "spef"} {
  read_spef $spef
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  set unannotated {}
  set counts {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) } $line -> count]} {
      lappend counts $count
    } elseif {[string trim $line] ne ""} {
      lappend unannotated [string trim $line]
    }
  }
  if {[llength $counts] != 2} {
    verdict 0 "SPEF annotation counts not read ($label)"
  } else {
    puts "clock_check: [lindex $counts 0] drivers without parasitics and [lindex $counts 1] partly without, in all"
  }
  set estimate ""
} else {
  # Model clock wires on M5, as flow/cts.tcl does, because the platform's
  # clock wire (about 51 ohm/um) is far more resistive than M4 to M7.
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
  puts "clock_check: no SPEF, so parasitics are placement estimates (clock wires as $clock_layer)"
  puts "clock_check: every figure below is an estimate, not a sign-off reading"
  set estimate ", estimate"
}

# Check that every clock is propagated
set clock_names {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend clock_names $name
  if {![get_property $clock is_propagated]} {
    verdict 0 "$name is not propagated, so no latency can be read ($label)"
  }
}
puts "clock_check: clocks [join $clock_names {, }]"

# Index the register and macro clock pins
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set macros {}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  dict set macros [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      dict set macro_pins [$inst getName]/[[$iterm getMTerm] getName] 1
    }
  }
}
puts "clock_check: [dict size $register_pins] register clock pins, [dict size $macros] macros with [dict size $macro_pins] clock pins"

# Find every pin that a clock reaches
set sources {}
set network_pins {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    dict set sources [get_full_name $pin] 1
    lappend network_pins $pin
  }
}
lappend network_pins {*}[get_pins -hierarchical *]
set clock_pins {}
set driving {}
set loaded {}
foreach pin $network_pins {
  if {![sta::is_clock $pin]} {
    continue
  }
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  dict set clock_pins $name [list $pin $direction $clocks]
  if {$direction eq "output"} {
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    dict set driving $inst 1
    if {[$pin net] ne "NULL"} {
      dict set loaded $inst 1
    }
  }
}

# Sort the clock pins into sinks, tree cells and other loads
foreach clock $clock_names {
  set sinks($clock) {}
  set others($clock) {}
  set network($clock) {}
}
set shared {}
set tree_cells {}
dict for {name entry} $clock_pins {
  lassign $entry pin direction clocks
  if {[llength $clocks] > 1} {
    lappend shared $name
  }
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  foreach clock $clocks {
    lappend network($clock) $name
    if {$direction ne "input" || [dict exists $sources $name]} {
      continue
    }
    if {[dict exists $macros $inst] || [dict exists $register_pins $name]} {
      lappend sinks($clock) $name
    } elseif {[dict exists $driving $inst]} {
      dict set tree_cells $inst 1
    } else {
      lappend others($clock) $name
    }
  }
}

# Check that every loaded clock net has parasitics
# The tree builder's dummy loads drive no net, so they are left out.
if {$parasitics eq "spef"} {
  set bare {}
  foreach name $unannotated {
    if {![dict exists $clock_pins $name]} {
      continue
    }
    if {[[lindex [dict get $clock_pins $name] 0] net] eq "NULL"} {
      continue
    }
    lappend bare $name
  }
  verdict [expr {[llength $bare] == 0}] "[llength $bare] clock nets without parasitics, limit 0 ($label)"
  foreach name [lrange $bare 0 [expr {$worst_count - 1}]] {
    puts "clock_check:   no parasitics on the net of $name"
  }
}

# Count the tree cells by kind
# Cells whose clock output drives no net are the tree builder's dummy loads.
set kinds {}
set dummies {}
dict for {inst unused} $tree_cells {
  set master [get_property [get_cells $inst] ref_name]
  regexp {^([A-Za-z]+)} $master -> kind
  if {[dict exists $loaded $inst]} {
    dict incr kinds $kind
  } else {
    dict incr dummies $kind
  }
}
puts "clock_check: tree cells [join [lmap {kind count} $kinds {list $kind $count}] {, }]"
puts "clock_check: dummy loads [join [lmap {kind count} $dummies {list $kind $count}] {, }]"

# Check that a clock reaches every sink
set clocked {}
foreach clock $clock_names {
  foreach name $sinks($clock) {
    dict set clocked $name 1
  }
}
set unclocked {}
foreach name [concat [dict keys $register_pins] [dict keys $macro_pins]] {
  if {![dict exists $clocked $name]} {
    lappend unclocked $name
  }
}
verdict [expr {[llength $unclocked] == 0}] "[llength $unclocked] register or macro clock pins reached by no clock, limit 0 ($label)"
foreach name [lrange $unclocked 0 [expr {$worst_count - 1}]] {
  puts "clock_check:   no clock at $name"
}
verdict [expr {[llength $shared] == 0}] "[llength $shared] clock pins reached by more than one clock, limit 0 ($label)"
foreach name [lrange $shared 0 [expr {$worst_count - 1}]] {
  puts "clock_check:   several clocks at $name"
}

# Read a number, or count it as missing
proc figure {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Read the setup and hold skew of every clock from report_clock_skew
# Its -clocks option fails in this OpenROAD, so the whole report is parsed.
set tool_skews {}
foreach check {setup hold} {
  utl::redirectStringBegin
  report_clock_skew -$check -digits 2
  set text [utl::redirectStringEnd]
  set current ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> current]} {
      continue
    }
    if {$current ne "" && [regexp "^\\s*(-?\[0-9.\]+) $check skew" $line -> value]} {
      dict set tool_skews $current $check $value
    }
  }
}

# Measure each clock
foreach clock $clock_names {
  puts ""
  puts "clock_check: $clock ($label$estimate)"

  # Read the late and early rise arrival at every sink
  set late {}
  set early_min ""
  set missing {}
  set inverted {}
  set register_count 0
  set macro_count 0
  foreach name $sinks($clock) {
    set pin [lindex [dict get $clock_pins $name] 0]
    set arrival [figure $pin arrival_max_rise]
    set early [figure $pin arrival_min_rise]
    set fall [figure $pin arrival_max_fall]
    if {$arrival eq "" || $early eq ""} {
      if {$fall ne ""} {
        lappend missing "$name (only the falling edge arrives)"
      } else {
        lappend missing $name
      }
      continue
    }
    if {$fall ne "" && $arrival > $fall} {
      lappend inverted $name
    }
    lappend late [list $name $arrival]
    if {$early_min eq "" || $early < $early_min} {
      set early_min $early
    }
    if {[dict exists $macro_pins $name]} {
      incr macro_count
    } else {
      incr register_count
    }
  }
  set unread $missing
  verdict [expr {[llength $missing] == 0}] "$clock [llength $missing] sinks without a rise arrival, limit 0 ($label)"
  foreach name [lrange $missing 0 [expr {$worst_count - 1}]] {
    puts "clock_check:   no arrival at $name"
  }
  # A sink that rises on the falling source edge would carry half a period
  verdict [expr {[llength $inverted] == 0}] "$clock [llength $inverted] sinks clocked inverted, limit 0 ($label)"
  foreach name [lrange $inverted 0 [expr {$worst_count - 1}]] {
    puts "clock_check:   inverted at $name"
  }
  if {![llength $late]} {
    verdict 0 "$clock has no sinks with an arrival, so insertion and skew cannot be read ($label)"
    continue
  }

  # Summarise the arrivals
  set late [lsort -real -index 1 $late]
  set earliest [lindex $late 0 1]
  set latest [lindex $late end 1]
  set total 0.0
  foreach entry $late {
    set total [expr {$total + [lindex $entry 1]}]
  }
  set mean [expr {$total / [llength $late]}]
  set spread [expr {$latest - $earliest}]
  puts [format "clock_check: %s %d sinks (%d register, %d macro clock pins)" \
    $clock [llength $late] $register_count $macro_count]
  puts [format "clock_check: %s late rise arrival min %.1f mean %.1f max %.1f ps" \
    $clock $earliest $mean $latest]
  puts "clock_check: $clock latest sinks"
  foreach entry [lrange [lreverse $late] 0 [expr {$worst_count - 1}]] {
    puts [format "clock_check:   %7.1f ps %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts "clock_check: $clock earliest sinks"
  foreach entry [lrange $late 0 [expr {$worst_count - 1}]] {
    puts [format "clock_check:   %7.1f ps %s" [lindex $entry 1] [lindex $entry 0]]
  }
  if {[llength $others($clock)]} {
    puts "clock_check: $clock also reaches [llength $others($clock)] pins that are neither sinks nor tree cells"
    foreach name [lrange $others($clock) 0 [expr {$worst_count - 1}]] {
      puts "clock_check:   $name"
    }
  }

  # Judge insertion and spread
  if {$clock eq "clk" && $judged} {
    verdict [expr {$latest <= $insertion_limit}] \
      [format "clk insertion delay %.1f ps, limit %.1f ps (%s%s)" $latest $insertion_limit $label $estimate]
    verdict [expr {$spread <= $skew_limit}] \
      [format "clk skew %.1f ps, limit %.1f ps (%s%s)" $spread $skew_limit $label $estimate]
  } else {
    puts [format "clock_check: %s insertion delay %.1f ps, skew %.1f ps (report only)" $clock $latest $spread]
  }

  # Compare with report_clock_skew
  if {![dict exists $tool_skews $clock setup] || ![dict exists $tool_skews $clock hold]} {
    verdict 0 "$clock report_clock_skew figure not read ($label)"
  } else {
    puts [format "clock_check: %s report_clock_skew setup %.1f ps, hold %.1f ps, against the sink spread %.1f ps" \
      $clock [dict get $tool_skews $clock setup] [dict get $tool_skews $clock hold] $spread]
    puts [format "clock_check: %s latest late arrival less earliest early arrival %.1f ps" \
      $clock [expr {$latest - $early_min}]]
    puts "clock_check: $clock report_clock_skew takes the worst launch and capture pair with a timed path,"
    puts "clock_check: $clock late launch against early capture, adds the uncertainty, credits the common path"
    puts "clock_check: $clock and counts clock-gate clock pins as captures, so it is no spread of sink arrivals"
  }

  # Read the slew at every pin of the clock network
  set slews {}
  set missing {}
  foreach name $network($clock) {
    set pin [lindex [dict get $clock_pins $name] 0]
    set rise [figure $pin slew_max_rise]
    set fall [figure $pin slew_max_fall]
    if {$rise eq "" || $fall eq ""} {
      lappend missing $name
      continue
    }
    lappend slews [list $name $rise $fall [expr {max($rise, $fall)}]]
  }
  verdict [expr {[llength $missing] == 0}] "$clock [llength $missing] clock network pins without a slew, limit 0 ($label)"
  if {![llength $slews]} {
    continue
  }
  set slews [lsort -real -decreasing -index 3 $slews]
  puts [format "clock_check: %s %d clock network pins, worst slew %.1f ps" \
    $clock [llength $slews] [lindex $slews 0 3]]
  foreach entry [lrange $slews 0 [expr {$worst_count - 1}]] {
    puts [format "clock_check:   %7.1f ps %s" [lindex $entry 3] [lindex $entry 0]]
  }

  # Judge the slew at the register clock pins
  set pin_slews {}
  foreach entry $slews {
    if {[dict exists $register_pins [lindex $entry 0]]} {
      lappend pin_slews $entry
    }
  }
  set pin_worst [expr {[llength $pin_slews] ? [lindex $pin_slews 0 3] : 0.0}]
  set pin_over 0
  foreach entry $pin_slews {
    if {[lindex $entry 3] > $pin_slew_limit} {
      incr pin_over
    }
  }
  if {![llength $pin_slews]} {
    verdict 0 "$clock no register clock-pin slew read ($label)"
  } elseif {$pin_slew_judged} {
    verdict [expr {$pin_over == 0}] [format "%s register clock-pin slew %.1f ps at %s, limit %.1f ps, %d of %d pins over (%s%s)" \
      $clock $pin_worst [lindex $pin_slews 0 0] $pin_slew_limit $pin_over [llength $pin_slews] $label $estimate]
  } else {
    puts [format "clock_check: %s register clock-pin slew %.1f ps at %s, %d of %d pins over %.1f ps (report only at %s)" \
      $clock $pin_worst [lindex $pin_slews 0 0] $pin_over [llength $pin_slews] $pin_slew_limit $corner]
  }
  puts [format "clock_check: summary %s %s %s sinks %d insertion %.1f skew %.1f slew %.1f missing %d pin_slew %.1f" \
    $corner $mode $clock [llength $late] $latest $spread [lindex $slews 0 3] [llength $unread] $pin_worst]

  # Judge the slew against the SDC's limits
  # A limit on the clock object applies to its clock path unless it was
  # given with -data_path only, and one on the design applies everywhere.
  set limits {rise {} fall {}}
  foreach call $slew_limits {
    set flags [lsearch -all -inline -glob $call -*]
    set words [lsearch -all -inline -not -glob $call -*]
    lassign $words value objects
    if {"-data_path" in $flags && "-clock_path" ni $flags} {
      continue
    }
    set applies 0
    foreach object $objects {
      set type [sta::object_type $object]
      if {$type eq "Clock" && [get_name $object] eq $clock} {
        set applies 1
      } elseif {$type ni {Clock Port Pin Net}} {
        set applies 1
      }
    }
    if {!$applies} {
      continue
    }
    foreach edge {rise fall} {
      if {"-rise" in $flags || "-fall" in $flags} {
        if {"-$edge" ni $flags} {
          continue
        }
      }
      dict lappend limits $edge $value
    }
  }
  if {![llength [dict get $limits rise]] && ![llength [dict get $limits fall]]} {
    puts "clock_check: $clock the SDC sets no clock-path slew limit, so the slews above are reported, not judged"
    continue
  }
  foreach edge {rise fall} {
    if {![llength [dict get $limits $edge]]} {
      puts "clock_check: $clock the SDC sets no $edge slew limit on the clock path"
      continue
    }
    set limit [tcl::mathfunc::min {*}[dict get $limits $edge]]
    set index [expr {$edge eq "rise" ? 1 : 2}]
    set worst [lindex [lsort -real -decreasing -index $index $slews] 0]
    set over 0
    foreach entry $slews {
      if {[lindex $entry $index] > $limit} {
        incr over
      }
    }
    verdict [expr {$over == 0}] [format "%s %s slew %.1f ps at %s, limit %.1f ps, %d pins over (%s%s)" \
      $clock $edge [lindex $worst $index] [lindex $worst 0] $limit $over $label $estimate]
  }
}

puts ""
puts "clock_check: $label done, $failures FAIL"
if {$failures} {
  exit 1
}
