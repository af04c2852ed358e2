# Sign-off configuration of the threshold swap 1.2 of bpu

include = ["signoff/bpu.limits.toml", "signoff/bpu.sources.toml"]
design = "eco/eco1.json"
# a flat block of about 50,000 cells, so every tool gets three times its time-out
patience = 3

# The function is 1.1's, so the netlist to compare is 1.1's resynthesized one.
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco2/6_final.odb"
gds = "build/eco2/6_final.gds"

# The swap on 1.1's routed block
# Only masters change, between twins of one footprint, so every cell, pin,
# wire, via and fill shape of 1.1 stays where it was.
[frozen]
start = "build/eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

# Targets of the swap
# 1.1's figures come from run signoff-5: setup_slack_ns 0.003494 and
# leakage_power_mw 1.42276, of which 67.004 uW is the logic (standard cells
# outside the clock tree, from sign-off's power instance table of that run).
# The swap adds, removes and moves no cell and reroutes no net.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the swap count of the stage's report (run eco2-2)
[[goal]]
figure = "cells_resized"
min = 38535
max = 38535

[[goal]]
figure = "nets_rerouted"
max = 0

# 1.1's 3.494 ps less 0.5 ps of room for paths that no swap touches
[[goal]]
figure = "setup_slack_ns"
min = 0.0030

# 1.1's 1.42276 mW less half of its logic leakage (33.502 uW), rounded down
[[goal]]
figure = "leakage_power_mw"
max = 1.389257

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

# Hand-off views, committed for integration and rebuilt by make eco2
[[rebuilt]]
committed = "views/eco2/*.lef"
built = "build/eco2/views/*.lef"

[[rebuilt]]
committed = "views/eco2/*.lib"
built = "build/eco2/views/*.lib"
