# Setup path classes of bpu

# Register groups
# Names are matched on the instance with its bit indices and Yosys suffix
# removed (u_target.s_target), and a name with a slash on a macro pin
# (u_perceptron.u_px_s0_b0.u_macro/raddr_in). Yosys names the order bits of
# the R/S register after the net they drive, u_target.beaten.
set groups {
  macro_out     {*.u_macro/rd_out *.u_macro/rdata_out}
  macro_loop_in {*.u_macro/addr_in *.u_macro/ce_in *.u_macro/raddr_in *.u_macro/ren_in}
  macro_data_in {*.u_macro/wd_in *.u_macro/we_in *.u_macro/waddr_in *.u_macro/wen_in
                 *.u_macro/wdata_in *.u_macro/wmask_in}
  r_stage       {r_bank r_history r_tag u_history.r_row u_history.r_slot_row}
  rs_register   {u_perceptron.s_sum_word u_perceptron.s_carry_word u_target.s_offset
                 u_target.s_type u_target.s_target u_target.beaten u_target.s_unconditional
                 u_target.s_conditional u_target.s_hit}
  s_state       {u_target.address_current u_target.first_current u_target.force_* s_force
                 u_history.global_history u_history.path_history u_history.bank_current
                 u_history.row_history u_history.slot_history u_history.s_tag u_history.s_row
                 u_history.s_slot_row}
  sc_register   {c_start c_next c_taken c_hit c_first c_exit_offset c_exit_type c_exit_slot
                 c_offset c_type c_sum u_perceptron.c_sum_word u_perceptron.c_carry_word
                 u_history.c_global u_history.c_path u_history.c_bank u_history.c_row
                 u_history.c_slot_row u_history.c_pretag}
  loop_control  {u_control.running u_control.r_valid u_control.s_valid u_control.c_valid
                 u_control.issue_room}
  restore_from  {u_history.checkpoint redirect_address_q redirect_tag_q redirect_sampled
                 u_control.held u_control.started u_control.restart_* u_control.in_flight_tags
                 in_flight oldest}
}

# Class rules
# Each rule gives the class, its clock, and the groups at the start and at
# the end of the path. An endpoint takes the first class that its worst path
# matches, and other when none does. A clk class needs clk at both ends, the
# hclk class hclk at either end. Only the classes in shadowed may also match an endpoint that
# an earlier class took, and any other double match stops the report.
set classes {
  loop_R      clk  {macro_out r_stage}                 {rs_register}
  loop_S      clk  {rs_register s_state loop_control}  {s_state r_stage sc_register loop_control macro_loop_in}
  restore     clk  {restore_from}                      {s_state r_stage macro_loop_in}
  port_in     clk  {input_port}                        {*}
  port_out    clk  {*}                                 {output_port}
  macro_read  clk  {macro_out}                         {*}
  macro_write clk  {*}                                 {macro_loop_in macro_data_in}
  hclk        hclk {*}                                 {*}
}
set shadowed {macro_read macro_write}
set class_notes {
  loop_R      "macro read data, r_bank, r_history and r_tag to the R/S register (carry-save sums, slot fields, order bits, hit)"
  loop_S      "R/S register, S-stage state and loop control to the histories, the next address, the S/C register and the macro read address and enables"
  restore     "checkpoints, redirect registers and restart state of u_control to the restored histories, address and lookup"
  port_in     "clk input ports (fetch_ready, redirect_*, update_*, rst_n) to their registers"
  port_out    "registers to the clk output ports (fetch_valid, fetch_data, update_ready)"
  macro_read  "macro read data outside the loop (training and allocation reads in u_update)"
  macro_write "macro write data, write address and enables, and loop addresses from other logic"
  hclk        "hclk registers and ports, and the crossings between hclk and clk"
  other       "every other clk endpoint"
}

# Units of registers named after top-level nets
# Yosys names such a flop after the net of rtl/bpu.sv that it drives, so
# the name has no instance prefix. Each net is listed under the unit that
# drives it. The port registers and wrappers of bpu itself count as top.
set top_units {
  u_control    {c_tag clear_active clear_row in_flight oldest oldest_select s_force
                update_ready redirect_capture_enable}
  u_history    {r_bank r_history r_tag}
  u_target     {c_start c_next c_taken c_hit c_first c_exit_offset c_exit_type c_exit_slot
                c_offset c_type region_entries region_pointer}
  u_perceptron {c_sum}
  u_update     {check_tag read_bank read_row read_slot_row}
  u_regs       {predict_enable train_enable alloc_enable threshold}
  u_pred_queue {fetch_data fetch_valid}
  top          {redirect_address_q redirect_tag_q redirect_sampled core_reset_n
                u_core_reset u_redirect_gate u_update_gate}
}

proc fail {message} {
  puts "paths: FAIL $message"
  exit 1
}

# Check the inputs
set input [expr {[info exists ::env(PATHS_DB)] ? $::env(PATHS_DB) : ""}]
if {![file isfile $input]} {
  fail "no database at '$input' (PATHS_DB)"
}
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} {
  fail "no SPEF at '$spef' (PATHS_SPEF)"
}
set report_file [expr {[info exists ::env(PATHS_REPORT)] && $::env(PATHS_REPORT) ne "" ?
  $::env(PATHS_REPORT) : "$::env(REPORTS)/path_classes.rpt"}]
file mkdir [file dirname $report_file]
set started [clock seconds]

source flow/setup.tcl
package require json
puts "paths: read $input"

# Propagate the clocks once the tree is built
# Before the tree the clk port drives the registers and clock gates itself.
set clock_tree 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    set clock_tree 0
    break
  }
}
set ::clock_tree_built $clock_tree

# Read or estimate the parasitics
# They go in ahead of the SDC, because at_mean_arrival measures the tree
# for the port budgets while the SDC is read. Estimates use the flow's
# layers and model the clock on M5, as the clock tree stage does.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
if {$spef ne ""} {
  utl::redirectStringBegin
  report_parasitic_annotation
  regexp {Found (\d+) unannotated drivers} [utl::redirectStringEnd] -> drivers
  read_spef $spef
  utl::redirectStringBegin
  report_parasitic_annotation
  regexp {Found (\d+) unannotated drivers} [utl::redirectStringEnd] -> missing
  puts "paths: $spef annotates [expr {$drivers - $missing}] of $drivers drivers"

  # Stop on a SPEF that does not match the database
  # CTS dummy loads drive no net, so a matching SPEF still leaves a few
  # percent of the drivers without parasitics.
  if {$missing > 0.05 * $drivers} {
    fail "$missing of $drivers drivers have no parasitics in $spef"
  }
  set parasitics "SPEF $spef"
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      set routed 1
      break
    }
  }
  if {$routed} {
    estimate_parasitics -global_routing
    set parasitics "global routes"
  } else {
    estimate_parasitics -placement
    set parasitics "placement"
  }
}

# Read the constraints and catch names that match nothing
utl::redirectStringBegin
set sdc_error [catch {read_sdc $::env(SDC)} message]
set sdc_log [utl::redirectStringEnd]
puts -nonewline $sdc_log
if {$sdc_error} {
  fail "$::env(SDC) does not read: $message"
}
set unmatched [regexp -all -line {not found} $sdc_log]
if {$unmatched > 0} {
  fail "names in $::env(SDC) that match nothing: $unmatched"
}
puts "paths: parasitics from $parasitics, [expr {$clock_tree ? {propagated} : {ideal}}] clocks, $::env(SDC)"

# Strip bit indices and the Yosys cell suffix from a name
proc base_name {name} {
  regsub {\$.*$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  return $name
}

# Key of a path's start or end pin: the instance and pin base names, or a
# port and the side of the path it is on
proc pin_key {pin side} {
  if {[$pin is_top_level_port]} {
    return [list port $side]
  }
  set instance [base_name [get_full_name [$pin instance]]]
  return [list $instance [base_name [$pin port_name]]]
}

proc in_group {key group} {
  lassign $key instance pin
  switch $group {
    * {return 1}
    input_port {return [expr {$key eq {port start}}]}
    output_port {return [expr {$key eq {port end}}]}
  }
  if {$instance eq "port"} {
    return 0
  }
  foreach pattern [dict get $::groups $group] {
    set name [expr {[string first / $pattern] >= 0 ? "$instance/$pin" : $instance}]
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc in_any {key groups} {
  foreach group $groups {
    if {[in_group $key $group]} {
      return 1
    }
  }
  return 0
}

# Check that every pattern names something in the block
set instance_names {}
set macro_pins {}
foreach inst [$block getInsts] {
  dict set instance_names [base_name [$inst getName]] 1
  if {[[$inst getMaster] isBlock]} {
    foreach mterm [[$inst getMaster] getMTerms] {
      dict set macro_pins [base_name [$inst getName]]/[base_name [$mterm getName]] 1
    }
  }
}
dict for {group patterns} $groups {
  foreach pattern $patterns {
    set names [expr {[string first / $pattern] >= 0 ? $macro_pins : $instance_names}]
    if {[llength [dict filter $names key $pattern]] == 0} {
      fail "pattern $pattern of group $group matches nothing in the block"
    }
  }
}

proc unit_of {key} {
  lassign $key instance pin
  if {$instance eq "port"} {
    return ports
  }
  if {[regexp {([^.]+)\.u_macro$} $instance -> macro]} {
    return $macro
  }
  set head [lindex [split $instance .] 0]
  dict for {unit names} $::top_units {
    if {$head in $names} {
      return $unit
    }
  }
  return [expr {$head ne $instance ? $head : ""}]
}

proc clock_name {clock} {
  return [expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}]
}

# Find the worst path of every endpoint under the limit
set slack_limit 100.0
set endpoint_total [sta::endpoint_count]
set path_ends [find_timing_paths -path_delay max -sort_by_slack -slack_max $slack_limit \
  -group_path_count $endpoint_total -endpoint_path_count 1]
puts "paths: [llength $path_ends] path ends under $slack_limit ps among $endpoint_total endpoints"

set endpoints {}
foreach path_end $path_ends {
  set name [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {[dict exists $endpoints $name] && [dict get $endpoints $name slack] <= $slack} {
    continue
  }
  dict set endpoints $name [dict create slack $slack path $path_end]
}

# Classify each endpoint
set near_limit 20.0
foreach class [dict keys $class_notes] {
  dict set tally $class [dict create count 0 under0 0 under20 0 worst "" endpoint ""]
}
dict for {name record} $endpoints {
  set path_end [dict get $record path]
  set start_key [pin_key [get_property $path_end startpoint] start]
  set end_key [pin_key [get_property $path_end endpoint] end]
  set start_clock [clock_name [get_property $path_end startpoint_clock]]
  set end_clock [clock_name [get_property $path_end endpoint_clock]]
  set clocks [list $start_clock $end_clock]

  set matches {}
  foreach {class clock starts ends} $classes {
    if {$clock eq "clk" && !($start_clock in {clk ""} && $end_clock eq "clk")} {
      continue
    }
    if {$clock eq "hclk" && "hclk" ni $clocks} {
      continue
    }
    if {[in_any $start_key $starts] && [in_any $end_key $ends]} {
      lappend matches $class
    }
  }
  set class [expr {[llength $matches] ? [lindex $matches 0] : "other"}]
  foreach extra [lrange $matches 1 end] {
    if {$extra ni $shadowed} {
      fail "endpoint $name matches both $class and $extra"
    }
  }

  set unit [unit_of $end_key]
  if {$unit eq ""} {
    fail "endpoint $name belongs to no unit"
  }
  dict set endpoints $name class $class
  dict set endpoints $name unit $unit
  dict set endpoints $name clock $end_clock

  set slack [dict get $record slack]
  dict with tally $class {
    incr count
    if {$slack < 0} {
      incr under0
    }
    if {$slack < $near_limit} {
      incr under20
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint $name
    }
  }
}

# Split a path into launch, cells and wire
# Arrivals come from the JSON report, which gives each pin of the data path
# with its instance. With ideal clocks its clock paths carry the arrivals of
# the unbuffered clock net, so the launch latency is then taken as zero, as
# the SDC sets no clock latency.
proc path_detail {path_end} {
  sta::set_report_path_format json
  utl::redirectStringBegin
  sta::report_path_ends [list $path_end]
  set text [utl::redirectStringEnd]
  sta::set_report_path_format full
  set check [lindex [dict get [json::json2dict $text] checks] 0]

  set launch 0.0
  if {$::clock_tree_built && [dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]] > 0} {
    set launch [expr {[dict get [lindex [dict get $check source_clock_path] end] arrival] * 1e12}]
  }
  set crpr [expr {[dict exists $check crpr] ? [dict get $check crpr] * 1e12 : 0.0}]
  set detail [dict create launch $launch capture [expr {[$path_end target_clk_delay] * 1e12}] \
    margin [expr {[$path_end margin] * 1e12}] crpr $crpr \
    start_kind cell start 0.0 cells 0.0 wire 0.0 stages 0 chain {}]

  set points [dict get $check source_path]
  set first [lindex $points 0]
  set start [expr {[dict get $first arrival] * 1e12 - $launch}]
  set cell [dict get $first cell]
  if {[dict get $first instance] eq ""} {
    dict set detail start_kind input
  } elseif {$cell in $::env(MACROS)} {
    dict set detail start_kind macro
  } else {
    dict incr detail stages
  }
  dict set detail start $start
  set label [expr {[dict get $detail start_kind] eq "input" ? "input" : [short_cell $cell]}]
  set chain [list [format "%s %.0f" $label $start]]
  set previous $first
  foreach point [lrange $points 1 end] {
    set delay [expr {([dict get $point arrival] - [dict get $previous arrival]) * 1e12}]
    if {[dict get $point instance] ne "" && [dict get $point instance] eq [dict get $previous instance]} {
      dict set detail cells [expr {[dict get $detail cells] + $delay}]
      dict incr detail stages
      lappend chain [format "%s %.0f" [short_cell [dict get $point cell]] $delay]
    } else {
      dict set detail wire [expr {[dict get $detail wire] + $delay}]
      if {$delay >= 5.0} {
        lappend chain [format "w%.0f" $delay]
      }
    }
    set previous $point
  }
  if {[dict get $detail start_kind] eq "cell"} {
    dict set detail cells [expr {[dict get $detail cells] + $start}]
  }
  dict set detail chain $chain
  return $detail
}

proc short_cell {cell} {
  regsub {_ASAP7_75t_} $cell {_} cell
  return $cell
}

# Print a list of words in lines of about 100 characters
proc print_wrapped {indent words} {
  set line $indent
  foreach word $words {
    if {[string length $line] + [string length $word] > 100 && [string trim $line] ne ""} {
      puts $line
      set line "$indent  "
    }
    append line "$word > "
  }
  puts [string range $line 0 end-3]
}

# Split the worst path of each class
# The JSON report goes through a string redirect, which cannot run inside
# the report's tee, so every split is made first.
set details {}
dict for {class counts} $tally {
  if {[dict get $counts worst] ne ""} {
    dict set details $class [path_detail [dict get $endpoints [dict get $counts endpoint] path]]
  }
}

utl::teeFileBegin $report_file
puts "Setup paths of bpu at the slow corner in func mode"
puts "Database $input"
puts "Parasitics from $parasitics, [expr {$clock_tree ? {propagated} : {ideal}}] clocks, SDC $::env(SDC)"
foreach clock {clk hclk} {
  puts [format "%s period %.0f ps" $clock [get_property [get_clocks $clock] period]]
}

# Bin the endpoints of each clock
set bin_width 10.0
foreach clock {clk hclk} {
  set slacks {}
  dict for {name record} $endpoints {
    if {[dict get $record clock] eq $clock} {
      lappend slacks [dict get $record slack]
    }
  }
  puts "\n$clock setup endpoints under [format %.0f $slack_limit] ps"
  if {[llength $slacks] == 0} {
    puts "  none"
    continue
  }
  set bins [lrepeat [expr {int($slack_limit / $bin_width) + 1}] 0]
  set tns 0.0
  foreach slack $slacks {
    set index [expr {$slack < 0 ? 0 : min(int($slack / $bin_width) + 1, [llength $bins] - 1)}]
    lset bins $index [expr {[lindex $bins $index] + 1}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  puts [format "  %-12s %9s %10s" "slack (ps)" endpoints cumulative]
  set total 0
  for {set index 0} {$index < [llength $bins]} {incr index} {
    set label [expr {$index == 0 ? "below 0" : [format "%.0f to %.0f" \
      [expr {($index - 1) * $bin_width}] [expr {$index * $bin_width}]]}]
    incr total [lindex $bins $index]
    puts [format "  %-12s %9d %10d" $label [lindex $bins $index] $total]
  }
  puts [format "  WNS %.1f ps, TNS %.1f ps" [tcl::mathfunc::min {*}$slacks] $tns]
}

# Count the clk endpoints of each unit
set units {}
dict for {name record} $endpoints {
  if {[dict get $record clock] ne "clk"} {
    continue
  }
  set slack [dict get $record slack]
  set unit [dict get $record unit]
  if {![dict exists $units $unit]} {
    dict set units $unit [dict create count 0 under0 0 under20 0 worst $slack]
  }
  dict with units $unit {
    incr count
    incr under0 [expr {$slack < 0}]
    incr under20 [expr {$slack < $near_limit}]
    set worst [expr {min($worst, $slack)}]
  }
}
puts "\nclk endpoints under [format %.0f $slack_limit] ps by unit"
puts [format "  %-16s %9s %8s %9s %9s" unit "under [format %.0f $slack_limit]" "under 20" "under 0" "worst ps"]
foreach unit [lsort -command {apply {{a b} {
    expr {[dict get $::units $a worst] < [dict get $::units $b worst] ? -1 : 1}}}} [dict keys $units]] {
  dict with units $unit {
    puts [format "  %-16s %9d %8d %9d %9.1f" $unit $count $under20 $under0 $worst]
  }
}

# Table of the classes
puts "\nEndpoints by class, first match of the worst path"
puts [format "  %-12s %9s %8s %9s %9s" class "under [format %.0f $slack_limit]" "under 20" "under 0" "worst ps"]
dict for {class counts} $tally {
  dict with counts {
    puts [format "  %-12s %9d %8d %9d %9s" $class $count $under20 $under0 \
      [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
  }
}

# Worst path of each class
puts "\nWorst path of each class (delays in ps, wN is N ps of wire where it is 5 ps or more)"
set summary {}
dict for {class counts} $tally {
  puts "\n$class: [dict get $class_notes $class]"
  set under0 [dict get $counts under0]
  set under20 [dict get $counts under20]
  set worst [dict get $counts worst]
  if {$worst eq ""} {
    puts "  no endpoint under [format %.0f $slack_limit] ps"
    lappend summary "paths: class $class under0 0 under20 0 worst none start - end -"
    continue
  }
  set endpoint [dict get $counts endpoint]
  set path_end [dict get $endpoints $endpoint path]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  puts [format "  slack %.1f, %s -> %s" $worst $startpoint $endpoint]

  set detail [dict get $details $class]
  set kind [dict get $detail start_kind]
  set macro [expr {$kind eq "macro" ? [dict get $detail start] : 0.0}]
  set cells [dict get $detail cells]
  set wire [dict get $detail wire]
  set data [expr {$macro + $cells + $wire}]
  set share [expr {$data > 0 ? 100.0 / $data : 0.0}]
  puts [format "  data %.0f: macro clock to output %.0f (%.0f%%), cells %.0f (%.0f%%), wire %.0f (%.0f%%), %d cells" \
    $data $macro [expr {$macro * $share}] $cells [expr {$cells * $share}] $wire [expr {$wire * $share}] \
    [dict get $detail stages]]
  set external [expr {$kind eq "input" ? [format ", input delay %.0f" [dict get $detail start]] : ""}]
  puts [format "  clock latency launch %.0f, capture %.0f, CRPR %.0f, setup or output delay %.0f%s" \
    [dict get $detail launch] [dict get $detail capture] [dict get $detail crpr] [dict get $detail margin] $external]
  print_wrapped "  " [dict get $detail chain]
  lappend summary [format "paths: class %s under0 %d under20 %d worst %.1f start %s end %s" \
    $class $under0 $under20 $worst $startpoint $endpoint]
}

puts ""
foreach line $summary {
  puts $line
}
utl::teeFileEnd
puts "paths: report in $report_file, [expr {[clock seconds] - $started}] s"
