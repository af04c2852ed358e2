# Placement of bpu

set input $::env(OUT)/2_floorplan.odb
source flow/setup.tcl
read_sdc $::env(SDC)
log_constraints $::env(SDC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set density $::env(PLACE_DENSITY)

# Place the cells, then order the pins by them
# Pins copied from a released block (PIN_LEF) stay where they are.
if {![info exists ::env(PIN_LEF)] || $::env(PIN_LEF) eq ""} {
  global_placement -skip_io -density $density
  source flow/pins.tcl
}

# Place again with timing, from the pins' final places
global_placement -timing_driven -density $density

# Add the spare clusters
# They are fixed on legal sites before repair, so that legalization moves
# the logic around them.
if {[info exists ::env(SPARE_PITCH)] && $::env(SPARE_PITCH) ne ""} {
  source flow/spares.tcl
  spare_create $block
}

# Buffer the ports
# Case analysis holds scan_en and scan_in constant in this mode, and the
# resizer leaves constant nets alone, so release them for buffering and
# repair.
release_scan
buffer_ports
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Legalize
detailed_placement

# Repair setup at placement
# repair_design fixes only slew, capacitance and fanout, which leaves weak
# gates on long address nets, so size and buffer for timing once the cells
# are legal, then legalize again.
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -max_utilization 70
  detailed_placement
}
# Mirror cells where that shortens wire (MIRROR: the tool's order or the
# design's, see flow/mirror.tcl)
source flow/mirror.tcl
mirror_cells
check_placement -verbose

# Connect the supplies of the new cells
global_connect

set cells [llength [$block getInsts]]
puts "place: $cells instances after repair"
report_design_area
write_db $out/3_place.odb
