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
# Instance-name patterns of scan flops left off the chains (spare flops)
SCAN_SKIP       =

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

# Spare cells
# Left empty, SPARE_PITCH adds none, and the released blocks build as they
# were. Set, it places clusters on a grid of that pitch (um) after global
# placement (flow/spares.tcl). The masters are listed once per cell of a
# cluster, and an empty SPARE_FLOP takes the design's most used scan flop.
SPARE_PITCH          =
SPARE_CELLS          = INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L \
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_L
SPARE_FLOP           =
SPARE_FLOPS          = 2
SPARE_CHANNEL_MACROS = u_bt_bank0 u_bt_bank1
SPARE_CHANNEL_CELLS  = INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
  NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
SPARE_TIE_CELLS      = TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
SPARE_TIE_LOADS      = 8
# Every standard cell must lie this close to a cluster (um)
SPARE_REACH          = 25

# Routing layers
MIN_ROUTING_LAYER     = M2
MAX_ROUTING_LAYER     = M7
MIN_CLK_ROUTING_LAYER = M4

# Threshold swap
# Instance-name patterns of cells that keep their threshold (spare cells)
ECO2_SKIP             =
