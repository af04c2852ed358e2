# Flow settings of the compact derivative of bpu (GRADE=if12)
# Included after flow/config.mk: what is set here replaces the flow's value,
# and every other setting is the flow's.

# 1.1's function with IN_FLIGHT at 12, from its patched sources
DESIGN_JSON     = if12/design.json
OUT             = build/if12

# Floorplan
# Own 3:2 core at 54% of the scan netlist with its spares, and the pins that
# 1.0 shipped, on 1.0's edges and in its order
CORE_WIDTH      = 174.798
CORE_HEIGHT     = 116.640
PIN_LEF         = views/bpu.lef
PIN_MAP         = 1
FEED_SOURCES    = signoff/bpu_if12.sources.toml

# Placement and tree
MIRROR          = ordered

# Spare cells
# Clusters on a 23 um grid leave no standard cell more than 25 um from one
# (the largest pitch that passed on 1.0's floorplan and on trial outlines
# near this one); the spare flops stay off the chains and out of the swap
SPARE_PITCH     = 23
SCAN_SKIP       = spare_*
ECO2_SKIP       = spare_*

# Views
VIEW_SDC_CORNERS = ss tt ff

# Timing ECO
# The grade's settings: a sink hung more than 75 ps ahead of the latest on
# its clock gets a delay buffer, and the ECO route checks a database copy
ECO_SKEW_PS     = 75
ECO_CHECK_DB    = 1
# Run if12-2's ECO route still left one corner-spacing marker after the
# fourth check, each check having left fewer (9, 6, 2, 2, 1)
ECO_ROUTE_CHECKS = 8
