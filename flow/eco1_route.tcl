# Route of ECO 1.1 on bpu

set input $::env(ECO_IN)
source flow/setup.tcl
set reports $::env(ECO_REPORTS)
set ::clock_tree_built 1
read_sdc $::env(SDC)
log_constraints $::env(SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source flow/eco_route.tcl

# Route the nets whose pins the patch changed
set file [open $reports/eco1_nets.txt]
set nets [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
set markers [eco_route $nets $reports]

# Keep the best routed block even with markers left
# Fill, GDS and views still follow, so that only the routing and DRC checks
# of the ECO's sign-off fail, with their figures.
write_db $::env(ECO_OUT)
if {$markers} {
  puts "eco1: the route left $markers markers, see $reports/eco_route_drc.rpt"
} else {
  puts "eco1: routed with no marker"
}
