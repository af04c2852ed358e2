# Power grid of bpu

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails under M9 straps, with an M8 and M9 ring
# M3 to M7 stay free for signals, so the rails join M9 through via stacks.
# An M8 strap over the rows would cut the stacks of every rail beneath it,
# so M8 runs only in the ring, where it joins the ends of the M9 straps.
set strap_width $::env(GRID_STRAP_WIDTH)
set strap_pitch $::env(GRID_STRAP_PITCH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_ring -grid core -layers {M8 M9} -widths {0.5 0.5} -spacings {0.2 0.2} -core_offsets {0.5 0.5}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -pitch $strap_pitch -offset 1.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
# The stacks' cuts are spread to 114 nm: at pdngen's default pitch the V6
# cuts of a stack stand 34 nm apart, and the deck wants 45 (V6.S.1-2-3). At
# 114 nm the V8 cuts clear their spacing too.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the macros' M4 supply pins to the M9 straps above them
# The strap pitch plus one strap width stays under the perceptron macro's
# width, so every macro is crossed by both supplies.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $::env(MACROS) \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}

pdngen

# Check that every supply shape reaches the pins
check_power_grid -net VDD
check_power_grid -net VSS
