# Sign-off configuration of bpu

include = ["signoff/bpu.limits.toml", "signoff/bpu.sources.toml"]
design = "design.json"
# a flat block of about 50,000 cells, so every tool gets three times its time-out
patience = 3

[files]
synth = "build/bpu/1_synth.v"
odb = "build/bpu/6_final.odb"
gds = "build/bpu/6_final.gds"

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
committed = "views/*.lef"
built = "build/bpu/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/bpu/views/*.lib"

# Own checks
[[fault]]
name = "turned_bank"
build = "openroad -no_init -no_splash -exit scripts/faults/turn_macro.tcl"
command = "make check"
says = "u_bt_bank0 is R0, expected MY"
needs = ["build/bpu/3_place.odb"]

[[fault]]
name = "weak_macro_leaf"
build = "openroad -no_init -no_splash -exit scripts/faults/weak_macro_leaf.tcl"
command = "env CORNERS=SS MODES=func scripts/clock_check.sh"
says = "FAIL clk"
needs = ["build/bpu/6_final.odb", "build/bpu/6_final.spef"]

[[fault]]
name = "open_fetch_valid"
build = "python3 scripts/netlist_fault.py open-d fetch_valid build/bpu/6_final.v build/bpu/6_final.v"
command = "scripts/xcheck.sh build/bpu/6_final.v"
says = "XCHECK FAIL"
needs = ["build/bpu/6_final.v"]
