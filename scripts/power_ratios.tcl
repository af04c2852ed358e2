# Standard-cell power by window

# Run a command and return what it printed
proc capture {args} {
  utl::redirectStringBegin
  set code [catch {uplevel 1 $args} result]
  set text [utl::redirectStringEnd]
  if {$code} {
    error $result
  }
  return $text
}

# Read the corner's Liberty
# Standard cells come first, so that the SDC units are theirs (ps, fF).
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

# Read or estimate the parasitics
# A database that holds global routes is estimated from them, any other
# from placement.
if {$::env(POWER_SPEF) ne ""} {
  regexp {Found (\d+) unannotated drivers} [capture report_parasitic_annotation] -> drivers
  read_spef $::env(POWER_SPEF)
  regexp {Found (\d+) unannotated drivers} [capture report_parasitic_annotation] -> missing
  puts "power: parasitics from $::env(POWER_SPEF) on [expr {$drivers - $missing}] of $drivers drivers"

  # Stop on a SPEF that does not match the database
  # CTS dummy loads drive no net, so a matching SPEF still leaves about 3%
  # of the drivers without parasitics.
  if {$missing > 0.05 * $drivers} {
    puts "power: FAIL, $missing drivers have no parasitics in $::env(POWER_SPEF)"
    exit 1
  }
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
    puts "power: ESTIMATE, parasitics estimated from placement, no SPEF read"
  } else {
    puts "power: ESTIMATE, parasitics estimated from global routes, no SPEF read"
  }
}

# Read the functional constraints
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# Count the pins that a window can annotate
# Every port and every signal pin of a standard cell is expected in the
# dump. Macro pins are left out because the macro models are not traced.
set expected [llength [get_ports *]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      incr expected
    }
  }
}
puts "power: $expected port and standard-cell pins to annotate"

# Report each window from its own activity
foreach window $::env(POWER_WINDOWS) {
  lassign [split $window :] name file
  puts "power: reading $name activity from $file"
  set log [capture read_vcd -scope $::env(POWER_SCOPE) $file]
  puts $log
  if {![regexp {Annotated (\d+) pin activities} $log -> annotated]} {
    set annotated 0
  }
  set report [capture report_power -format json -digits 6]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-+.eE0-9\]+)" $report -> watts($group)]} {
      puts "power: FAIL, no $group total in the $name report"
      exit 1
    }
  }
  set cells [expr {$watts(Total) - $watts(Macro)}]
  puts [format "power: window %s cells_mw %.6f sequential_mw %.6f combinational_mw %.6f clock_mw %.6f macro_mw %.6f annotated %d of %d" \
    $name [expr {$cells * 1e3}] [expr {$watts(Sequential) * 1e3}] [expr {$watts(Combinational) * 1e3}] \
    [expr {$watts(Clock) * 1e3}] [expr {$watts(Macro) * 1e3}] $annotated $expected]
}
