# Periclase-BPU

Periclase-BPU is the block-ahead branch prediction unit of a server core. It
predicts one fetch block of up to 32 bytes every core clock cycle, two blocks
ahead, from a 512-entry block table and eight banks of perceptron weights, and
sends each prediction north to fetch. Redirects and resolution updates come
from the backend on the south edge, and a 32-bit AHB-Lite slave on the fabric
clock holds the threshold, the enables and eight event counters. It is
hardened in ASAP7 at 850 MHz as one flat block, `bpu`, of about 45,000
standard cells and ten SRAM macros.

![Routed block](doc/images/bpu_routed.png)

The picture is the routed block of run signoff-2 (`build/bpu/6_final.odb`
from a clean checkout of commit d43629f), drawn by `scripts/unit_picture.py`.
The macros are dark grey: block-table bank 0 and the perceptron macros of
slots 0 and 1 in the west, bank 1 and slots 2 and 3 in the east. Registers
are coloured by unit: prediction queue orange (north), update queue and
training blue (south), history and checkpoints green, target and region
table magenta, control red, perceptron sums brown, registers cyan (west).
Logic gates, buffers and the clock tree are light grey.

## Status

The RTL is frozen at commit 46f02d2 (see the RTL freeze section of
`doc/spec.rst`). The core outline is fixed at 182.574 x 122.040 um (22,281
um2) and the die at 186.894 x 126.360 um (23,616 um2). `make signoff` has
been run from a clean checkout to a verdict (run signoff-2, commit d43629f,
`runs/signoff-2.rst`). The block is **not signed off**: the verdict was
`SIGNOFF FAIL`, with 24 checks passed and the project's five checks passed.
Four of the tool's failures were pending rows of run signoff-1 under which
nothing failed any more. With those rows removed, the tool run again on the
same build gave `SIGNOFF OPEN`, 27 checks passed and slack, clocks and sdc
open. The remaining misses are listed with their figures in
`signoff/pending`:

* Hold at the fast corner misses by 2.9 ps at 4 scan inputs, in `func` and
  in `shift`. The ECO stage that should mend them is off, because its
  incremental route has not yet been run to the end (design review DR21).
* Clock-pin slew at the typical corner is 87.3 ps at 52 of 10,990 clock
  pins under checkpoint leaves, against 60 ps. The clock tree judges leaf
  slew with placement parasitics, which read about a third low.
* `constraints/func.sdc` gives `scan_in` the functional budgets of its
  clock, which the limits do not list. Without them, sign-off finds inputs
  with no delay.

Two weaknesses are known beyond these. Hold buffers are 8,522 of the 53,187
placed cells, almost all on scan inputs, because scan stitching ignored the
clock branches (DR22). The branch `stitch-by-branch` stitches by clock net
and inserts 651 hold buffers up to global route. A clean clone of it routed
with no violation, and the flow's extraction found no setup or hold miss
(+20.6 ps setup at SS, +3.0 ps hold at FF), but it has not been taken to a
verdict (`runs/stitch-1.rst`). The DRC deck samples 50 of the die's 247 windows.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 850 MHz (1.176 ns) | +5.6 ps setup at SS (routed, extracted, 5% OCV, 10% on the macros, 35 ps uncertainty) | run signoff-2 |
| fabric clock `hclk` | 400 MHz, asynchronous | +977.2 ps setup at SS (flow's own extraction) | run signoff-2 |
| hold | met at every corner | open: -2.9 ps at FF in `func` and `shift` (4 endpoints); +4.4 ps at SS, +2.7 ps at TT | run signoff-2 |
| throughput | 1,000 blocks in 1,000 cycles | 1000 (`FIGURE blocks_per_kcycle`), also on the final netlist | run signoff-2 (bench, gatesim) |
| redirect to first prediction | at most 5 cycles | 4 (`FIGURE redirect_cycles`) | run signoff-2 |
| standard cells | about 47,000, `IN_FLIGHT` 12 to 16 | 44,650 after synthesis and scan at `IN_FLIGHT` 16, the value nearest 47,000; 53,187 placed after the tree and repair | runs/in-flight-size.rst, run signoff-2 |
| utilization | 54%, 3:2 outline | 53.8% at the floorplan, 57.6% routed by the floorplan check, 58.1% by sign-off (cell area 8,149.1 um2) | run signoff-2 |
| SLVT share | at most 28% of cells | 2.2% | run signoff-2 |
| insertion delay, skew of `clk` | at most 350 ps, 80 ps at SS | 303.3 ps, 48.9 ps (`scripts/clock_check.sh` on the extracted block) | run signoff-2 |
| clock-pin slew | at most 60 ps at TT | open: 87.3 ps at 52 pins | run signoff-2 |
| static IR drop | at most 3% per rail | 2.07% (14.5 mV), with the SRAM powers of the limits and 246 feed points a rail | run signoff-2 |
| idle and partial-load power | at most 15% and 45% of full load | idle 9.5%, partial load 39.6% (1.244 and 5.177 of 13.061 mW, standard cells, TT, `scripts/power_ratios.sh` on the routed netlist and SPEF) | run signoff-2, DR20 |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 18 of 20 | run signoff-2 |
| coverage | 90% of lines and branches | 99.8% of lines, 97.4% of branches | run signoff-2 |
| routing and DRC | no violation | router: no marker; DRC: no judged marker (50 of 247 windows sampled); LVS passes | run signoff-2 |
| sign-off | SIGNOFF PASS | open: `SIGNOFF OPEN` (27 passed; slack, clocks, sdc open), after `SIGNOFF FAIL` on four stale pending rows | run signoff-2 |

## Running

The test command is:

    make ci

`.ci/run` installs what the checks need beyond the machine image and calls
it. It runs `signoff run signoff/bpu.toml --only
lock,design,bench,coverage,mutants`, the reference model's tests, the flow
through placement with its own checks (unconstrained endpoints, unmatched
constraints, illegal macros, unconnected supplies), `signoff run --early` on
the placed database, and the floorplan and scan check, and ends with a tally
line. It took 19.4 minutes beside a detailed route (clean clone of commit
65c8d10, empty home folder).

`make signoff` builds the block to GDS and runs the sign-off tool in both
modes at every corner, beside the project's own checks (clock tree, reset
X-check, scan shift, power ratios, floorplan and SLVT). It takes several
hours, most of it in detailed routing (2 hours at 12 threads in run
signoff-2, 3 hours 42 minutes in all).

The project needs these tools of the machine image: the `signoff` command,
which is the project's sign-off, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3, and OpenROAD-flow-scripts in
`$FLOW_HOME` for its ASAP7 platform (technology, cells, SRAM views and
`def2stream.py`). Nothing of the platform is copied into the repository.

The flow stages are described in `doc/flow.rst`. Make `build/` a link to a
folder outside the checkout if you want results to outlive it.

## Contents

| path | contents |
|---|---|
| `doc/spec.rst` | the specification, with floorplan, clocking and the derivation of the main sizes |
| `doc/interface.rst` | what is seen at the ports and registers, and every case where requests meet |
| `doc/design_review.rst` | the review of the plan and of the runs, DR1 to DR22 |
| `doc/integration.rst` | views, pins, clocks, resets, power and scan for integration |
| `doc/release.rst` | the release notes: views handed over, how to build them, known limits |
| `rtl/` | the RTL, one module per file |
| `model/` | the Python reference model and the generator of the test cases |
| `tb/` | the testbench, the reset X-check and scan benches, and the macro models |
| `tests/cases/` | generated vectors and scenario files |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `Makefile` | the implementation flow |
| `scripts/` | CI and sign-off drivers and the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits, the feed points and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
