# Detailed route of bpu

set input $::env(OUT)/5_groute.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
log_constraints $::env(SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route on M2 to M7
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $out/5_route_maze.log \
  -save_guide_updates -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt
write_db $out/5_route.odb

# Count the router's violations
# The report's lines are indented, so each is trimmed before the match.
if {![file exists $reports/5_route_drc.rpt]} {
  puts "droute: FAIL the router wrote no violation report"
  exit 1
}
set violations 0
set file [open $reports/5_route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type*" [string trim $line]]} {
    incr violations
  }
}
close $file
puts "droute: $violations violations left"
