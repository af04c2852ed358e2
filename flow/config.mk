# Flow settings for bpu

# Design
DESIGN        = bpu
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
# Twelve threads take detailed routing (most of a run) to about 1.7 h.
THREADS       = 12

# Synthesis
# LVT maps the logic; RVT and SLVT are loaded later so that repair can swap.
SYNTH_VT        = L
SYNTH_PERIOD_PS = 1176
ABC_SCRIPT      = $(FLOW_HOME)/scripts/abc_speed.script
ABC_DRIVER      = BUFx2_ASAP7_75t_L
ABC_LOAD_FF     = 3.898
# DFFHQx4 has no scan twin, so it is kept out and every flop maps to DFFHQN.
DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
PARAMETERS      =

# Scan
SCAN_FLOP_FROM  = DFFHQNx*
SCAN_FLOP_TO    = SDFHx
SCAN_ENABLE     = scan_en
SCAN_CHAINS     = 8

# Floorplan
# The core outline is fixed at RTL freeze, from the scan netlist at 54%
# utilization and 3:2.
CORE_UTILIZATION = 54
CORE_ASPECT      = 1.5
CORE_WIDTH       = 182.574
CORE_HEIGHT      = 122.040
CORE_MARGIN      = 2.16
MACRO_HALO       = 1.0
MACRO_CHANNEL    = 5.0
# Narrowest logic column left between the two macro groups
MIN_CENTER_WIDTH = 30

# Power grid
GRID_STRAP_WIDTH = 0.8
GRID_STRAP_PITCH = 5.4

# Placement
PLACE_DENSITY       = 0.62
PLACE_REPAIR_TIMING = 1
# Order of cell mirroring at placement and after the tree: "tool" is the
# tool's optimize_mirroring, whose order follows memory addresses (1.0 to
# 1.2 as released); "ordered" is flow/mirror.tcl's, fixed by the design
MIRROR              = tool
VT_LIST             = L R SL
MAX_SLVT_SHARE      = 28

# Routing layers
MIN_ROUTING_LAYER     = M2
MAX_ROUTING_LAYER     = M7
MIN_CLK_ROUTING_LAYER = M4
