# Sign-off configuration of the compact derivative 1.4 of bpu: 1.1's function
# with IN_FLIGHT at 12, in an outline of its own, with spare cells

include = ["signoff/bpu_if12.limits.toml", "signoff/bpu_if12.sources.toml"]
design = "if12/design.json"
# a flat block of about 40,000 cells, so every tool gets three times its time-out
patience = 3

# The derivative's routed block after its threshold swap
# -D block=build/if12/3_place judges the placed netlist, spares included,
# with the checks that need no layout.
[vars]
block = "build/if12/swap/6_final"

[files]
synth = "build/if12/1_synth.v"
odb = "$block.odb"
gds = "$block.gds"

# Ports and pin order of the block that 1.0 shipped
# The outline is the derivative's own, so pins keep 1.0's edges, order, layers
# and pitch but not its coordinates; 1.0's placed database holds the pins of
# its abstract.
[frozen]
start = "build/bpu/3_place.odb"
keep = ["ports", "pin_order"]
reason = "the derivative keeps the ports and pin order of release 1.0 in a shorter outline"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, typical views only
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized into each clock domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "asynchronous fabric reset, synchronized into each clock domain"

# Configuration, hclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.counter_request"]
reason = "request toggles into the core clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_control", "u_regs.held_threshold", "u_regs.held_clear", "u_regs.word_select", "u_regs.counter_index"]
reason = "configuration and counter index held stable from the request toggle to its acknowledge"

# Acknowledges and snapshots, clk to hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_seen", "u_regs.counter_seen"]
reason = "acknowledge toggles into the fabric clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.counter_snapshot"]
reason = "counter snapshot held stable from its acknowledge toggle to the capture"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken on htrans[1] alone: NONSEQ and SEQ are handled alike, and IDLE and BUSY are both answered OKAY with no action, so bit 0 selects nothing"

# Power from the sustained workload
[power]
workload = "+test=workload +seed=1"
from_ns = "full_start_ns"
to_ns = "idle_end_ns"

# Hand-off views, committed for integration and rebuilt by make if12
[[rebuilt]]
committed = "views/if12/*.lef"
built = "build/if12/swap/views/*.lef"

[[rebuilt]]
committed = "views/if12/*.lib"
built = "build/if12/swap/views/*.lib"
