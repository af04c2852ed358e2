# Sign-off configuration of ECO 1.1 of bpu

include = ["signoff/bpu.limits.toml", "signoff/bpu.sources.toml"]
design = "eco/eco1.json"
# a flat block of about 50,000 cells, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# The ECO on 1.0's routed block
# The swept cells are the ones that the changed points left without loads,
# as build/eco1/reports/eco1_swept.txt lists them.
[frozen]
start = "build/bpu/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_51458_", "_51470_", "_51519_", "_51520_", "_51521_", "_51522_",
  "_54868_", "_54869_", "_54870_", "_54871_", "_54872_", "_54874_",
  "_54875_", "_54876_", "_54877_", "_54878_", "_54879_", "_54880_",
  "_77375_", "_77376_", "_77377_", "_77378_", "_77379_", "_77380_",
  "_77381_", "_77382_"
]
reason = "ECO 1.1 sweeps the 1.0 logic that only the changed points of the ID register read"

# Targets of the ECO, from its patch (run eco-7)
# The patch adds the 107 cells of the five changed cones and sweeps the 26
# that only the old cones read, so 232 nets change their pins. Repair may
# add a tenth more cells, and the route may move a fifth more nets beside
# the changed ones. No cell of 1.0 moves or changes size.
[[goal]]
figure = "cells_added"
max = 118

[[goal]]
figure = "cells_removed"
max = 26

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 278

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

# Hand-off views, committed for integration and rebuilt by make views
[[rebuilt]]
committed = "views/eco1/*.lef"
built = "build/eco1/views/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/eco1/views/*.lib"
