# Flow settings of the 950 MHz speed grade of bpu (GRADE=g950)
# Included after flow/config.mk: what is set here replaces the flow's value,
# and every other setting is the flow's.

# 1.1's function, from its patched sources, with clk at 1.052 ns
DESIGN_JSON     = g950/design.json
OUT             = build/g950
SDC             = g950/func.sdc
SYNTH_PERIOD_PS = 1052

# 1.0's outline and the pins that 1.0 shipped
PIN_LEF         = views/bpu.lef

# Placement and tree
# Cell mirroring in the design's order: the tool's order follows memory
# addresses, and from one netlist it mirrored 13,360 cells in run signoff-7
# and 13,358 in run signoff-8, whose blocks then differed
MIRROR          = ordered

# Views
# One SDC view for each mode and corner, each timed alone
VIEW_SDC_CORNERS = ss tt ff

# Timing ECO
# The clock check allows 80 ps of clk skew at SS. In run g950-1 one register
# hung on an upper net of its gate's tree, 36 ps ahead of the next sink.
ECO_SKEW_PS = 75
ECO_CHECK_DB = 1
