# Periclase-BPU

Periclase-BPU is the block-ahead branch prediction unit of a server core. It
predicts one fetch block of up to 32 bytes every core clock cycle, two blocks
ahead, from a 512-entry block table and eight banks of perceptron weights, and
sends each prediction north to fetch. Redirects and resolution updates come
from the backend on the south edge, and a 32-bit AHB-Lite slave on the fabric
clock holds the threshold, the enables and eight event counters. It is
hardened in ASAP7 at 850 MHz as one flat block, `bpu`, of about 45,000
standard cells and ten SRAM macros.

Release 1.1 adds a read-only `ID` register at 0x030 of the AHB-Lite slave
(revision 1.1 and the in-flight depth, 0x00100101), made as a functional
ECO on the routed block of release 1.0 (ECO 1.1). Nothing else changes: the
RTL and constraints of 1.0 are locked, and the ECO's RTL and testbench
changes are patches under `eco/`.

Version 1.2 recovers leakage on the routed block of release 1.1 by swapping
cells between their RVT, LVT and SLVT twins (`make eco2`), with no cell
moved and no wire changed. Its function, pins and views' names are 1.1's.
Release 1.2 is commit a35d1d2, released by run signoff-6
(`runs/signoff-6.rst`).

Version 1.3 is a 950 MHz grade of the same block for cores that run
faster: 1.1's function implemented anew with `clk` at 1.052 ns in 1.0's
outline and with the pins that 1.0 shipped (`make g950`, build folder
`build/g950/`), followed by 1.2's threshold swap on its routed block.
Release 1.3 is commit 5da9acd, released by run signoff-9
(`runs/signoff-9.rst`).

![Routed block](doc/images/bpu_routed.png)

The picture is the routed block of run signoff-4, the release run
(`build/bpu/6_final.odb` from a clean checkout of commit b410090), drawn by
`scripts/unit_picture.py`.
The macros are dark grey: block-table bank 0 and the perceptron macros of
slots 0 and 1 in the west, bank 1 and slots 2 and 3 in the east. Registers
are coloured by unit: prediction queue orange (north), update queue and
training blue (south), history and checkpoints green, target and region
table magenta, control red, perceptron sums brown, registers cyan (west).
Logic gates, buffers and the clock tree are light grey.

## Status

The RTL is frozen at commit 46f02d2 (see the RTL freeze section of
`doc/spec.rst`). The core outline is fixed at 182.574 x 122.040 um (22,281
um2) and the die at 186.894 x 126.360 um (23,616 um2).

Release 1.0 is commit b410090. `make signoff RECORD=1` from a clean
checkout of it, with an empty home folder and an empty build folder, gave
**`SIGNOFF PASS`** (run signoff-4, `runs/signoff-4.rst`): 30 checks passed,
including `rebuilt` on the committed abstract and timing models, with
frozen, antenna, levels and record not applicable, and `signoff/pending`
empty. The project's five checks (floorplan and SLVT, clock tree with
clock-pin slew, reset X-check, scan shift, power ratios) passed in the same
run. `signoff run signoff/bpu.toml --release` from the same checkout then
gave **`SIGNOFF PASS`** with 31 checks passed and nothing open. The figures
below come from run signoff-4 unless the row says otherwise. Its routed block is the
one of run signoff-3, because no layout input changed and the flow repeats
exactly at 12 threads.

ECO 1.1, the `ID` register, is built by `make eco1` on that routed block
and signed off by `make signoff-eco1` with `signoff/bpu_eco1.toml`, which
holds the same limits. The ECO compares 1.0's synthesized netlist with the
patched one point by point, finds five changed points (two state bits and
three `ahb_hrdata` bits, 107 cells in their cones), copies their cones into
the routed block, sweeps 26 cells that only the old cones read, and routes
the 206 changed nets with every other net held, in 25.5 minutes at 12
threads (runs eco-5 to eco-7, `runs/eco-7.rst`).

Release 1.1 is commit e941e1b. `make signoff RECORD=1` from a clean
checkout of it, with an empty home folder and an empty build folder, gave
**`SIGNOFF PASS`** on `signoff/bpu.toml` and **`SIGNOFF PASS`** on
`signoff/bpu_eco1.toml` (run signoff-5, `runs/signoff-5.rst`), 30 checks
passed on each, and the project's five checks passed on both blocks.
`signoff run signoff/bpu_eco1.toml --release` from the same checkout then
gave **`SIGNOFF PASS`** with 31 checks passed (antenna, levels and faults
not applicable) and the release flag set. In that run 1.0's routed block
equals the one of run signoff-4 and the ECO block equals the one of run
eco-7, DEF for DEF, so the figures below hold for both runs.

Release 1.2 is commit a35d1d2. `make signoff RECORD=1` from a clean
checkout of it, with an empty home folder and an empty build folder, gave
**`SIGNOFF PASS`** on `signoff/bpu.toml`, `signoff/bpu_eco1.toml` and
`signoff/bpu_eco2.toml` (run signoff-6, `runs/signoff-6.rst`), 30 checks
passed on each, with the project's five checks passed on all three blocks
and `runs/signoff.csv` unchanged, in 3 hours and 10 minutes. `signoff run
signoff/bpu_eco2.toml --release` from the same checkout then gave
**`SIGNOFF PASS`** with 31 checks passed (antenna, levels and faults not
applicable) and the release flag set. In that run 1.0's and 1.1's DEFs
equal those of releases 1.0 and 1.1, and the swap took the same batches
and gave the same figures as run eco2-2, so the figures of 1.2 below hold
for both runs.

Release 1.3, the 950 MHz grade, is commit 5da9acd. `make signoff-g950
RECORD=1` from a clean checkout of it, with an empty home folder and an
empty build folder, gave **`SIGNOFF PASS`** on `signoff/bpu_g950.toml`
(run signoff-9, `runs/signoff-9.rst`) with 29 checks passed, the project's
five checks passed and `runs/signoff.csv` unchanged, in 2 hours and 14
minutes; `lock` was not applicable there, because no copy of the locked
limits stood beside the clone. `signoff run signoff/bpu_g950.toml
--release` from the same checkout, with a read-only copy of the locked
limits beside it, then gave **`SIGNOFF PASS`** with 31 checks passed (antenna, levels and faults not
applicable; `lock` passed, and `record` compared 26 figures with
`runs/signoff.csv`), the release flag set and no check left out. The grade's DEFs before and
after the swap, its abstract, timing models and constraint views equal
those of run signoff-7, so the grade's figures below, taken from that run,
hold for both runs.

What is still open:
* The tool's cell mirroring (`optimize_mirroring`), the last step of
  placement and of the tree stage, takes nets in an order that follows
  memory addresses, so two runs of one commit can part: release run
  signoff-8 of the grade, on the machine of run signoff-7, mirrored two
  cells otherwise and read +0.5 ps at global route against -26.5 ps
  (`runs/signoff-8.rst`). What makes the addresses differ between runs
  was not found. The grade now mirrors in an order set by the design
  (`flow/mirror.tcl`, `MIRROR = ordered`), with which run signoff-9 gave
  run signoff-7's block. 1.0 to 1.2 keep the tool's step, so that their
  released blocks rebuild as released; their placements have repeated so
  far (1.0's placed database had one digest in runs signoff-7 to
  signoff-9), but the step could part two of their runs. The earlier
  finding that the grade's flow differs between machine kinds is
  withdrawn.
* In runs signoff-7 and signoff-9 the grade's block entered detailed
  routing at -26.5 ps at global route (one clock-gating check, whose
  routed slack was over +7.2 ps). The release target has no gate there;
  the entry rule of the grade's plan (at least 0 at global route) binds
  development runs only.
* The grade meets setup at SS by 7.5 ps in runs signoff-7 and signoff-9
  (6.2 ps in run g950-1). Its tree builder hung one register on an upper tree net, which
  the timing ECO stage mends with a delay buffer (`ECO_SKEW_PS`). The tree
  stage itself does not yet keep sinks off upper nets.
* The flow scripts that 1.0, 1.1 and 1.2 share with the grade changed
  (floorplan and placement for the copied pins, the view writer and
  comparison, the power and clock checks, the timing ECO stage and the ECO
  route check). 1.0's block, rebuilt with `make final` from committed files
  of commit 0f292fc on the machine of run signoff-7, has the DEF digest of
  release 1.0 (`runs/release.sha256`), and its global route, router passes
  and final timing lines are those of run signoff-4. After the grade's
  mirroring change (placement and tree scripts), 1.0 was rebuilt again on
  that machine from commit f3f4af2: placement from synthesis in release run
  signoff-9's clone, the rest with `make build/bpu/5_groute.odb` and
  `make final`; its placed, tree and
  global-route databases equal those of the rebuild above, the router gave
  signoff-4's passes, and its DEF has release 1.0's digest again (`make
  release-digests`). 1.1's and 1.2's blocks were not rebuilt after the
  changes, so their DEFs were not checked again.
* The view SDC files of every block are now written by the timer with
  each budget's reference clock pin, but they miss the 0.5 ps bar of
  `make sdc-compare` against `constraints/`. On 1.1's block `func` agreed
  within 0.2 ps and `shift` differed on `clk` by up to 1.6 ps of hold at
  FF (run sdc-views-1). On 1.2's block `func` differs by up to 0.8 ps of
  setup at SS and `shift` again by up to 1.6 ps of hold at FF (run
  eco2-2). The constraints take another reference register at each
  corner when they are read at one corner alone, as sign-off reads them,
  and one file must name one register for every corner.
* Setup at SS is met by 3.5 ps on a path from `redirect_tag_q[1]` into a
  perceptron macro's read address. The macro is clocked 41 ps ahead of the
  launching register and has a derated typical-only setup of 55 ps
  (`runs/signoff-3.rst`).
* The ECO route holds every net that it does not route as special wiring,
  and the router does not judge corner spacing against special wiring. The
  route therefore checks the spliced block with the router's checker and
  routes again where that finds markers, which took four checks in run
  eco-7. The timing ECO stage uses the same route but has not run on a
  block with a miss since, because 1.0 has none.
* The DRC deck samples 50 of the die's 247 windows, and figures on paths
  through the SRAM macros rest on their typical-only views.
* The testbench work merged after the release commit (commit a3d5514:
  random starts in two runs, three `hclk` phases for every reset offset of
  `reset_transfer`, and the slot 0 row clear) was not read by the release
  run. `signoff run --only lock,design,bench,coverage,mutants,gatesim` on
  that commit, with the routed block of run signoff-3, passed every check:
  bench 16 of 16 items, gate-level simulation 24 of 24 items, 29 of 30
  and 19 of 20 mutants, 99.8% of lines and 97.7% of branches.
* Reset cases that no test covers are listed in the Resets section of
  `doc/spec.rst`. The response of a counter read that both resets meet is
  now checked against the outcomes that the interface allows, but in
  `reset_transfer` no such read answers ERROR, and only two OKAY reads see
  the core reset fall during the read. A counter snapshot that the core
  reset leaves unchanged is not covered.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 850 MHz (1.176 ns) | +3.5 ps setup at SS (routed, extracted, 5% OCV, 10% on the macros, 35 ps uncertainty); +268.3 ps at TT, +315.0 ps at FF | run signoff-4 |
| fabric clock `hclk` | 400 MHz, asynchronous | +971.4 ps setup at SS (flow's own extraction, whose `clk` figures equal sign-off's) | run signoff-4 |
| hold | met at every corner | +24.5, +13.9 and +6.0 ps at SS, TT and FF in `func`; +15.1, +11.6 and +6.0 ps in `shift` | run signoff-4 |
| throughput | 1,000 blocks in 1,000 cycles | 1000 (`FIGURE blocks_per_kcycle`), also on the final netlist | run signoff-4 (bench, gatesim) |
| redirect to first prediction | at most 5 cycles | 4 (`FIGURE redirect_cycles`) | run signoff-4 |
| standard cells | about 47,000, `IN_FLIGHT` 12 to 16 | 44,650 after synthesis and scan at `IN_FLIGHT` 16, the value nearest 47,000; 45,582 placed after the tree and repair, of which 692 are hold buffers | runs/in-flight-size.rst, run signoff-4 |
| utilization | 54%, 3:2 outline | 53.6% at the floorplan, 55.2% routed by the floorplan check, 55.7% by sign-off (cell area 7,611.6 um2) | run signoff-4 |
| SLVT share | at most 28% of cells | 3.1% | run signoff-4 |
| insertion delay, skew of `clk` | at most 350 ps, 80 ps at SS | 306.5 ps, 52.6 ps (`scripts/clock_check.sh` on the extracted block) | run signoff-4 |
| clock-pin slew | at most 60 ps at TT | 49.9 ps (sign-off); 58.2, 49.9 and 47.2 ps at SS, TT and FF (`scripts/clock_check.sh`) | run signoff-4 |
| static IR drop | at most 3% per rail | 2.07% (14.5 mV), with the SRAM powers of the limits and 246 feed points a rail | run signoff-4 |
| idle and partial-load power | at most 15% and 45% of full load | idle 9.5%, partial load 39.7% (1.242 and 5.178 of 13.045 mW, standard cells, TT, `scripts/power_ratios.sh` on the routed netlist and SPEF) | run signoff-4 |
| mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 19 of 20 | run signoff-4 |
| coverage | 90% of lines and branches | 99.8% of lines, 97.4% of branches; 97.7% of branches with the testbench of commit a3d5514 | run signoff-4, commit a3d5514 |
| routing and DRC | no violation | router: no marker; DRC: no judged marker (50 of 247 windows sampled); LVS passes | run signoff-4 |
| hand-off views | committed LEF and Liberty equal the built ones | the committed abstract and both models equal the built ones (`rebuilt`, 3 of 3) | run signoff-4 |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS` (30 passed), every project check passed; `--release`: `SIGNOFF PASS` (31 passed) | run signoff-4 |

### ECO 1.1 against 1.0

The figures of 1.1 come from run signoff-5 (`runs/signoff-5.rst`), the
release run of 1.1, whose ECO stages printed the lines of run eco-7
(`runs/eco-7.rst`) and whose ECO block equals eco-7's. Its verdict on
`signoff/bpu_eco1.toml` was **`SIGNOFF PASS`** (30 checks passed,
including frozen, equiv, routing, rebuilt on `views/eco1/` and the ECO's
goals), and the project's five checks passed on the ECO block. The
`hclk` setup figures come from the flow's own extraction.

| target | specification | 1.0 (run signoff-4) | 1.1 (run signoff-5) |
|---|---|---|---|
| core clock `clk`, setup at SS | 850 MHz | +3.5 ps | +3.5 ps |
| fabric clock `hclk`, setup at SS | 400 MHz | +971.4 ps | +963.2 ps |
| hold, `func` SS, TT, FF | met | +24.5, +13.9, +6.0 ps | +24.5, +13.9, +6.0 ps |
| hold, `shift` SS, TT, FF | met | +15.1, +11.6, +6.0 ps | +15.7, +12.0, +6.0 ps |
| clock-pin slew at TT | at most 60 ps | 49.9 ps | 49.9 ps |
| static IR drop | at most 3% | 2.07% | 2.07% |
| idle and partial-load power | at most 15% and 45% | 9.5%, 39.7% | 9.5%, 39.7% |
| cell area, placed cells | 54% utilization | 7,611.6 um2, 45,582 | 7,618.4 um2, 45,663 |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 29 of 30, 19 of 20; 99.8%, 97.4% | 29 of 30, 19 of 20; 99.8%, 97.7% |
| routing and DRC | no violation | none (50 of 247 windows) | none (50 of 247 windows) |
| ECO: cells added, removed, moved, resized | goals 118, 26, 0, 0 | | 107, 26, 0, 0 |
| ECO: nets rerouted | goal 278 | | 239 |
| ECO route | ends with no marker within an hour at 12 threads | | 0 markers, 28.6 min (25.5 min and 5.5 GB at the peak in run eco-7) |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS`; `--release`: `SIGNOFF PASS` | `SIGNOFF PASS`; `--release`: `SIGNOFF PASS` |

### Threshold swap 1.2 against 1.1

The figures of 1.2 come from run eco2-2 (`runs/eco2-2.rst`): `make eco2`
on the working build, whose 1.1 block equals release 1.1's DEF for DEF, and
`make signoff-eco2-only RECORD=1` on its block, which gave **`SIGNOFF
PASS`** on `signoff/bpu_eco2.toml` (30 checks passed, frozen with every
routing and via layer, equiv, rebuilt on `views/eco2/` and the eleven goals
among them) and wrote 1.2's rows of `runs/signoff.csv`. The release run
signoff-6 gave the same figures from a clean checkout (the sign-off
figures, the swap's batches, the leakage tables and the power script's
windows); only the stage and sign-off times differ. The swap changed the masters of
38,535 cells, and the DEF differs from 1.1's in those master names only.
Logic means the standard cells outside the clock tree. Leakage is sign-off's
at TT unless the row says otherwise.

| target | specification | 1.1 (run signoff-5) | 1.2 (run eco2-2) |
|---|---|---|---|
| logic leakage at TT | at most half of 1.1's | 67.00 uW | 12.86 uW (19.2% of 1.1's) |
| `leakage_power_mw` (goal) | at most 1.38926 mW | 1.42276 mW | 1.36862 mW |
| leakage of macros, clock tree | unchanged by the swap | 1289.00, 66.76 uW | 1289.00, 66.76 uW |
| setup at SS (`setup_slack_ns`, goal) | at least +3.0 ps | +3.494 ps | +4.331 ps |
| endpoints under 20 ps at SS, `func` | no more than 1.1's | 7 | 6 |
| hold, `func` SS, TT, FF | met | +24.5, +13.9, +6.0 ps | +24.1, +13.5, +5.8 ps |
| hold, `shift` SS, TT, FF | met | +15.7, +12.0, +6.0 ps | +24.1, +13.5, +5.8 ps |
| cells added, removed, moved; nets rerouted (goals) | 0 | | 0, 0, 0; 0 |
| cells resized (goal) | the swap count | | 38,535 (38,471 LVT to RVT, 64 SLVT to LVT) |
| SLVT share | at most 28% | 3.1% | 2.9% |
| clock-pin slew at TT | at most 60 ps | 49.9 ps | 49.5 ps |
| static IR drop | at most 3% | 2.07% | 2.07% |
| idle and partial-load power | at most 15% and 45% | 9.5%, 39.7% | 9.5%, 39.7% (1.170 and 4.864 of 12.266 mW) |
| stage time | under half an hour | | 27.9 min, beside 1.1's sign-off, with the power script and summary (run signoff-6); 12.5 min before they joined it (run eco2-2) |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS`; `--release`: `SIGNOFF PASS` | `SIGNOFF PASS` (30 passed, with `RECORD=1`), the project's five checks passed; `--release`: `SIGNOFF PASS` (31 passed) (run signoff-6) |

The logic left on LVT and SLVT (4,728 and 26 cells, 6.4 of the 12.9 uW)
is mostly in `u_history` (1,499 LVT cells), `u_update` (979),
`u_perceptron` (734), the top level (478) and `u_block_table` (450), by
the units of `make leakage`. `make eco2-residue` sorts it by what holds
each cell, with leakage from Liberty at TT:

| cells left | LVT | SLVT | leakage | why |
|---|---|---|---|---|
| no room for their own growth | 3,293 | 23 | 5.31 uW | every path through the cell has less than 20 ps plus the swap's predicted growth at SS |
| room alone, on a shared path | 1,275 | 0 | 2.12 uW | the cell alone had room, but its path missed with the other swaps of its batch and the least leakage per ps went back first |
| on a path under 20 ps | 118 | 3 | 0.29 uW | on one of the paths that were under 20 ps in 1.1, which stay as they are |
| kept by the swap | 42 | 0 | 0.11 uW | registers on the clock nets of the port budgets' reference registers |

![Thresholds of 1.2](doc/images/bpu_eco2_vt.png)

The picture is the block of run eco2-2 (`build/eco2/6_final.odb`), drawn
by `scripts/vt_picture.py`: RVT cells pale blue, LVT orange, SLVT red, the
clock tree black and the macros grey. The LVT cells left gather in the
middle column between the macro groups and in the south, where the
update queue and training sit in the picture of the routed block above.

### 950 MHz grade against 1.0, 1.1 and 1.2

The grade (version 1.3) is 1.1's function built anew by `make g950` with
`clk` at 1.052 ns (`g950/func.sdc`, generated from `constraints/func.sdc`
with its period, the reset bound and both crossing bounds at 1,052 ps),
1.0's outline, grid and macro places, and the pins of 1.0's abstract copied
into its floorplan. 1.2's threshold swap then runs on its routed block in
`build/g950/swap/`. Its sign-off configuration, `signoff/bpu_g950.toml`,
holds the locked limits of the grade and keeps ports, pins, pin order and
outline against 1.0's placed database.

The grade's figures come from run signoff-7 (`runs/signoff-7.rst`), the
first complete release run, and hold for the release run signoff-9
(`runs/signoff-9.rst`), whose DEFs, views and 24 recorded sign-off figures
equal signoff-7's. Run signoff-7, `make signoff-g950 RECORD=1` from a clean
checkout of commit 0f292fc, gave `SIGNOFF FAIL` on `rebuilt` alone, because
the committed models were those of the working build of run g950-1, whose
block had taken the other cell mirroring (`runs/signoff-8.rst`); its views
were then committed. Run signoff-9, the same command on commit 5da9acd,
gave **`SIGNOFF PASS`** and its `--release` run `SIGNOFF PASS` (31 checks passed, release flag set). The
working build of run g950-1 (`runs/g950-1.rst`) had given **`SIGNOFF
PASS`** (30 checks passed) on a block that met setup at SS by 6.2 ps; its
figures are given in run signoff-7's record beside that run's. The 1.0, 1.1 and 1.2 columns are those of the sections
above; where a figure comes from another run, the row says so.

| figure | specification | 1.0 (run signoff-4) | 1.1 (run signoff-5) | 1.2 (run eco2-2) | grade (runs signoff-7, signoff-9) |
|---|---|---|---|---|---|
| `clk` period | 1.176 ns; 1.052 ns for the grade | 1.176 ns | 1.176 ns | 1.176 ns | 1.052 ns |
| setup at SS, `clk` | met | +3.5 ps | +3.5 ps | +4.3 ps | +7.5 ps, into block-table bank 0's address |
| setup at TT, FF | met | +268.3, +315.0 ps | +268.3, +315.0 ps | +252.6, +306.2 ps | +137.3, +186.4 ps |
| hold at SS, TT, FF, `func` | met | +24.5, +13.9, +6.0 ps | +24.5, +13.9, +6.0 ps | +24.1, +13.5, +5.8 ps | +33.6, +19.8, +9.4 ps (the same in `shift`) |
| `clk` insertion and skew at SS | at most 350 and 80 ps | 306.5, 52.6 ps | 306.5, 52.6 ps | 306.3, 52.4 ps | 314.0, 59.0 ps (`scripts/clock_check.sh`) |
| clock-pin slew at TT | at most 60 ps | 49.9 ps | 49.9 ps | 49.5 ps | 46.8 ps |
| SLVT share | at most 28% of cells | 3.1% | 3.1% | 2.9% | 3.3% (floorplan check) |
| standard cells after scan | about 47,000 | 44,650 | 44,666 | 44,666 | 44,666 |
| cells placed after the tree and repair | | 45,582 | 45,663 | 45,663 | 46,278 |
| hold buffers (tree, global route) | | 692 | 692 (none added by the ECO) | 692 | 704 (393, 311) |
| utilization by sign-off | 54%, 3:2 outline | 55.7% | 55.7% | 55.7% | 56.1% (cell area 7,717.7 um2) |
| `clk` endpoints at SS in 10 ps bins, 0 to 100 ps | | 1, 6, 31, 61, 69, 56, 150, 126, 249, 218 (`make paths` on the rebuild of 1.0 whose DEF equals release 1.0's, see Status) | 1, 6, 31, 61, 69, 58, 146, 129, 250, 216 | 1, 5, 78, 224, 319, 327, 278, 188, 150, 118 | 2, 26, 144, 312, 442, 412, 347, 287, 214, 295 (before the swap 3, 28, 40, 37, 43, 136, 232, 299, 431, 238) |
| logic cells RVT, LVT, SLVT | | 876, 43,054, 90 (same rebuild) | 876, 43,135, 90 | 39,347, 4,728, 26 | 37,538, 6,962, 173 after the swap (888, 43,521, 264 before) |
| logic leakage at TT (flow's tables) | | 57.84 uW (R 0.29, L 56.73, SL 0.83; same rebuild) | 57.89 uW | 10.92 uW | 15.68 uW after the swap (R 5.50, L 8.02, SL 2.15), 61.73 uW before |
| leakage at TT by sign-off: macros, clock tree, logic | | 1,289.00, 66.76 uW, logic not split | 1,289.00, 66.76, 67.00 uW | 1,289.00, 66.76, 12.86 uW | 1,289.00, 67.82, 18.16 uW (logic R 6.29, L 9.35, SL 2.52) |
| block leakage (`leakage_power_mw`) | | 1.423 mW | 1.423 mW | 1.369 mW | 1.375 mW |
| total power of the workload | | 49.99 mW | 49.99 mW | 49.59 mW | 55.63 mW, with the SRAM powers of the grade's limits |
| idle and partial-load power | at most 15% and 45% | 9.5%, 39.7% | 9.5%, 39.7% | 9.5%, 39.7% | 9.7%, 39.8% (1.344 and 5.505 of 13.829 mW, bench at 1.052 ns) |
| static IR drop | at most 3% | 2.07% | 2.07% | 2.07% | 2.32% (16.2 mV) |
| throughput, redirect | 1,000 per 1,000 cycles; at most 5 | 1000; 4 | 1000; 4 | 1000; 4 | 1000; 4 (bench at 1.052 ns) |
| outline, pins, pin order | 1.0's | | frozen | frozen | frozen: 4 of 4 items passed; die 23,616 um2 |
| routing, DRC, LVS | no violation | none | none | none | router: no marker; DRC: no judged marker (50 of 247 windows); LVS passes |
| constraint views | within 0.5 ps of the source at each corner | up to 1.6 ps (one file) | up to 1.6 ps (run sdc-views-1) | up to 1.6 ps (run eco2-2) | within 0.5 ps at SS, TT and FF in both modes (`make sdc-compare` on the block of run signoff-7, 7.2 min) |
| sign-off | SIGNOFF PASS | `SIGNOFF PASS`; `--release`: `SIGNOFF PASS` | `SIGNOFF PASS`; `--release`: `SIGNOFF PASS` | `SIGNOFF PASS`; `--release`: `SIGNOFF PASS` (run signoff-6) | `SIGNOFF PASS` (run signoff-9; `lock` not applicable there), the five project checks passed; `--release`: `SIGNOFF PASS` (31 checks passed, release flag set) |

The 1.1 and 1.2 bins come from the swap stage's own timing of run eco2-2,
the grade's from its swap in run signoff-7 (`make paths` on the swapped
block gives the same bins within one endpoint), and 1.0's from `make
paths` on the extracted block. The flow's leakage tables of
1.1 and 1.2 are those of run eco2-2 (`make leakage`); they weigh each cell's
leakage states by default activity, and sign-off's weigh them by the
workload. The swap leaves more logic on LVT and SLVT in the grade than in 1.2
(6,962 and 173 cells against 4,728 and 26), so the grade's logic leakage
after the swap is higher; before the swap the grade had 31 endpoints under
20 ps at SS against 7 in 1.1.

Logic cells by unit and threshold (RVT/LVT/SLVT), from the flow's leakage
tables (`make leakage`) of 1.0's rebuild and of the grade's block after the
swap in run signoff-7:

| unit | 1.0 | grade |
|---|---|---|
| `u_pred_queue` | 2,574 (80/2,494/0) | 2,567 (2,468/97/2) |
| `u_update` | 12,266 (417/11,788/61) | 12,516 (10,483/1,915/118) |
| `u_history` | 9,330 (160/9,156/14) | 9,483 (7,767/1,689/27) |
| `u_target` | 5,188 (18/5,170/0) | 5,048 (4,355/692/1) |
| `u_perceptron` | 4,513 (11/4,500/2) | 4,693 (3,739/947/7) |
| `u_block_table` | 1,281 (0/1,281/0) | 1,325 (617/707/1) |
| `u_control` | 299 (6/293/0) | 333 (301/32/0) |
| `u_regs` | 2,054 (12/2,037/5) | 2,067 (1,854/209/4) |
| top level | 6,515 (172/6,335/8) | 6,641 (5,954/674/13) |
| logic | 44,020 (876/43,054/90) | 44,673 (37,538/6,962/173) |
| clock tree | 1,562 | 1,605 |

![Routed grade](doc/images/bpu_g950_routed.png)

The picture is the grade's swapped block of run signoff-7
(`build/g950/swap/6_final.odb`, whose DEF equals that of release run
signoff-9), drawn by `scripts/unit_picture.py` in the
colours of the picture of 1.0 above. Its thresholds are drawn in
`doc/images/bpu_g950_vt.png` by `scripts/vt_picture.py`: the LVT cells left
gather in the middle column and in the south-east, around the update queue
and training.

The grade closed at its clock with the flow of 1.0 and three settings of
`g950/config.mk`; a fourth, `MIRROR = ordered`, fixes the order of the
cell mirroring in placement and the tree stage (run signoff-8) and gave the
same block as the tool's order had in run signoff-7. Synthesis at 1.052 ns made the logic about 60 ps faster,
and the repair after the tree and at global route used SLVT and upsizing
where the tree cost 140 ps. Two more fixes were tried at global route and
not kept. A later macro clock (run g950-2) moved the S-stage paths by
20 ps but not the worst slack, because repair stops at zero, and it cost
208 hold buffers and 12 ps of sink spread. A 10 ps setup margin in both
repairs (run g950-3) gave +3.1 ps at global route against +0.5 ps, but it
first stopped the stage with EST-0104, now fixed, and was not routed. In
run g950-1 the routed block read -9.3 ps, and the timing ECO stage, running
on a block with a miss for the first time, repaired it by resizing. In run
signoff-7 global route read -26.5 ps on one clock-gating check and the
routed block +7.2 ps, so the ECO had nothing to resize. In both runs the timing ECO stage mended one early clock sink, a
register that the tree builder had hung on an upper tree net; in run
g950-1 it was 36 ps ahead of the others, which broke the 80 ps skew limit
at SS.

## Release

Release 1.0 of Periclase-BPU is commit b410090, released by run signoff-4
(`runs/signoff-4.rst`). From a clean checkout of that commit, `make signoff
RECORD=1` gave `SIGNOFF PASS` (30 checks passed, the project's five checks
passed), and `signoff run signoff/bpu.toml --release` then gave
`SIGNOFF PASS` with 31 checks passed (frozen, antenna and levels not
applicable) and the release flag set in its report. The views built by the
run equal the committed ones under `views/`. The release notes
(`doc/release.rst`) list what is handed over, how each view is built and
the known limits, and the integration notes (`doc/integration.rst`) give
pins, clocks, resets, scan, supply and power from this run.

What stayed open at release 1.0 is listed under Status: the 3.5 ps setup
margin at SS, the ECO route on a routed block (DR21), the sampled DRC
windows and typical-only SRAM views, and the reset cases that no test
covers. The commits after b410090 add ECO 1.1 (patches, stages, sign-off
configuration, views under `views/eco1/`), give the flow's timing ECO stage
the new ECO route, and change the testbench, the model and the documents.
1.0's RTL and constraints are locked. The timing ECO stage, rerun with the
new route on 1.0's routed block of run signoff-4, found no miss and passed
the block through with the same content, so the final stage did not run
again. A clean rebuild of 1.0 was not run after these commits.

Release 1.1 of Periclase-BPU is commit e941e1b, released by run signoff-5
(`runs/signoff-5.rst`). From a clean checkout of that commit, with an
empty home folder and an empty build folder, `make signoff RECORD=1` gave
`SIGNOFF PASS` on `signoff/bpu.toml` (30 checks passed) and `SIGNOFF PASS`
on `signoff/bpu_eco1.toml` (30 checks passed, frozen and the ECO's eight
goals among them), with the project's five checks passed on both blocks,
and left `runs/signoff.csv` unchanged. `signoff run signoff/bpu_eco1.toml
--release` from the same checkout then gave `SIGNOFF PASS` with
31 checks passed (antenna, levels and faults not applicable) and the release flag set in its report. 1.0's block of that run
equals the one of release 1.0, and the views built for both blocks equal
the committed ones under `views/` and `views/eco1/`. The release notes
give 1.1's views and limits, and the integration notes say where 1.1's
figures differ from 1.0's. The commits after e941e1b record that run, add
the threshold swap 1.2, and make the timer write the view SDC files of
every block. 1.0's and 1.1's RTL, constraints, committed views and
recorded sign-off figures are unchanged, and the DEFs of both blocks
rebuilt in the working build equal those of their releases.

Release 1.2 of Periclase-BPU is commit a35d1d2, released by run signoff-6
(`runs/signoff-6.rst`). From a clean checkout of that commit, with an
empty home folder and an empty build folder, `make signoff RECORD=1` built
and signed off 1.0, 1.1 and 1.2 in 3 hours and 10 minutes at 12 threads,
within the five hours that a release run may take on this machine, and
gave `SIGNOFF PASS` on each of `signoff/bpu.toml`, `signoff/bpu_eco1.toml`
and `signoff/bpu_eco2.toml` (30 checks passed on each), with the project's
five checks passed on all three blocks and `runs/signoff.csv` unchanged.
`signoff run signoff/bpu_eco2.toml --release` from the same checkout then
gave `SIGNOFF PASS` with 31 checks passed (antenna, levels and faults not
applicable) and the release flag set in its report. The DEFs of 1.0's and
1.1's blocks equal those of their releases, and the views built for the
three blocks equal the committed ones under `views/`, `views/eco1/` and
`views/eco2/`. 1.2's DEF digest is now in `runs/release.sha256`. The
release notes give 1.2's views and limits, and the integration notes give
1.2's figures beside 1.1's. The commits after a35d1d2 record that run and
make `make release-digests` fail when a digest differs (it printed the
mismatch and passed before, which `make signoff-eco2` relied on; the
release run of 1.2 did not use it).

The 950 MHz grade is built by `make g950` and signed off by `make
signoff-g950`, which also builds 1.0's placed database as the frozen start
of its pins. Release 1.3 of Periclase-BPU, the grade, is commit 5da9acd,
released by run signoff-9 (`runs/signoff-9.rst`). From a clean checkout of
that commit, with an empty home folder and an empty build folder, `make
signoff-g950 RECORD=1` gave `SIGNOFF PASS` on `signoff/bpu_g950.toml` (29
checks passed; `lock` not applicable, as no copy of the locked limits stood
beside the clone) with the project's five checks passed and
`runs/signoff.csv` unchanged, in 2 hours and 14 minutes at 12 threads.
`signoff run signoff/bpu_g950.toml --release` from the same checkout, with
a read-only copy of the locked limits beside it, then gave `SIGNOFF PASS` with 31 checks passed (antenna, levels and faults
not applicable), `lock` and `record` (26 of 26) among them, and the
release flag set in its report.
The grade's DEFs, abstract, timing models and constraint views equal those
of run signoff-7, whose views the commit holds; the swapped block's DEF
digest is in `runs/release-g950.sha256` (`make release-digests
RELEASE_DIGESTS=runs/release-g950.sha256` compares it; it is kept apart
from `runs/release.sha256`, which `make signoff-eco2` checks on builds
without the grade). The grade's first two release runs
did not release it: signoff-7 on commit 0f292fc failed `rebuilt` against
the working build's models, and signoff-8 on commit 90c76ee was stopped at
detailed routing once its placement had shown the other cell mirroring.
Commit 5da9acd fixed the grade's mirroring order. The release notes give
the grade's views and limits, and the integration notes its clocks, power
and threshold mix.

## Running

The test command is:

    make ci

`.ci/run` installs what the checks need beyond the machine image and calls
it. It runs `signoff run signoff/bpu.toml --only lock,design,bench` on
1.0, whose RTL is locked, applies the ECO's patches (`make eco1-src`) and
runs `signoff run signoff/bpu_eco1.toml --only
lock,design,bench,coverage,mutants` on the patched RTL, then the reference
model's tests, the flow through placement with its own checks
(unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies), `signoff run --early` on the placed database, and
the floorplan and scan check, and ends with a tally line. From a clean
clone with an empty home folder, all seven steps passed in 18.6 minutes on
commit ddfdb10, with an ECO route running beside it, and in 19.5 minutes
on commit afbb91f with the machine otherwise idle. CI's own run on commit
e941e1b, the release commit of 1.1, passed in 18.1 minutes. CI now has
an eighth step, which validates `signoff/bpu_eco2.toml`. From a clean clone of commit 1432749
with an empty home folder, all eight steps passed in 22.5 minutes, with a
sign-off run beside it, and on commit 9cd4790 in 17.7 minutes with the
machine otherwise idle. On commit ee432e2, which records release 1.2, all
eight steps passed in 16.7 minutes (1,002 s), from a clean clone beside a
read-only copy of the lock folder, with an empty home folder and
`CI=true`; the commit after it changes this README only.

CI now has thirteen steps: the eight above, the grade's sign-off
configuration, the check that `g950/func.sdc` is what
`scripts/grade_sdc.py` makes from `constraints/func.sdc`, the grade's flow
through placement beside 1.0's, `signoff run signoff/bpu_g950.toml --early`
on the grade's placed database, and the floorplan check of the grade. From
a clean clone of commit 6a74d51, beside a read-only copy of the lock folder,
with an empty home folder and `CI=true`, all thirteen passed in 22.4 minutes
(1,342 s), with the grade's build and sign-off running beside it. On commit
de5a8e4, which holds the flow of the grade's sign-off, all thirteen passed
in 19.0 minutes (1,142 s) in the same way, with a constraint comparison
beside it for its first seven minutes. On commit 1365737, which holds the
grade's views of run signoff-7, all thirteen passed in 21.4 minutes
(1,285 s) in the same way, on the machine of that run, beside a rebuild of
1.0's block (its tree and global route) and, for its first seven minutes,
a constraint comparison. On commit 44cb1de, which records release 1.3 and
holds the grade's ordered mirroring, all thirteen passed in 10.9 minutes
(653 s) in the same way, with the machine otherwise idle; its placed
databases of 1.0 and of the grade have the MD5 digests of those of release
run signoff-9 (`04eeee14...` and `21b846fa...`).

`make g950` runs the grade's stages from synthesis to the timing ECO and
final stage in `build/g950/` with the settings of `g950/config.mk`
(`make GRADE=g950 ...` runs any other target of the flow for it), then 1.2's
swap on that block, fill, GDS, views, timing in both modes at every corner
and the leakage tables in `build/g950/swap/`. `make paths PATHS_DB=...`
sorts the setup endpoints of a placed, tree, global-route or routed
database into slack bins, units and path classes (`scripts/path_classes.tcl`).
`make sdc-compare GRADE=g950 OUT=build/g950/swap ECO_FINAL=1` times each
per-corner constraint view against `g950/func.sdc` and
`constraints/shift.sdc` at its corner.

`make signoff` builds 1.0's block to GDS and runs the sign-off tool in
both modes at every corner, beside the project's own checks (clock tree,
reset X-check, scan shift, power ratios, floorplan and SLVT), and then does
the same for ECO 1.1 (`make eco1`, `signoff/bpu_eco1.toml`) and for the
threshold swap 1.2 (`make eco2`, `signoff/bpu_eco2.toml`). Each block is
signed off apart, so that a failed later block leaves the earlier verdicts
alone, and each block's sign-off runs beside the next block's build. The
run takes several hours, most of it in 1.0's detailed routing. In run
signoff-5, 1.0's stages up to its views took 2 hours and 49 minutes at 12
threads (2.15 hours of detailed routing) and ECO 1.1's stages 45 minutes.
A trial of `make signoff` on the working build, with 1.0's and 1.1's
blocks already built, ran all three sign-offs in 75.5 minutes and gave
`SIGNOFF PASS` on each (run eco2-2): 1.0's sign-off took 27 minutes, 1.1's
sign-off and 1.2's stage side by side 23 minutes, and 1.2's sign-off 21
minutes. The whole run from scratch, release run signoff-6, took 3 hours
and 10 minutes on the machine of that run: 1 h 26 min for 1.0's stages up
to its views (60 minutes of detailed routing), 32 min for 1.1's stages
beside 1.0's sign-off (26 min), 34 min for 1.1's sign-off beside 1.2's
stage (27.9 min), and 38 min for 1.2's sign-off. The earlier estimate of
4 hours and 27 minutes came from the stage times of run signoff-5 on an
earlier machine, whose detailed routing took 2.15 hours.
`make signoff-eco2` builds 1.0's and 1.1's blocks, checks that their DEFs
(and 1.2's) equal those of the releases by the digests in
`runs/release.sha256`, failing on any that differs, and signs off 1.2
alone.

`make eco2` runs the swap on 1.1's routed block and then the flow's final
stages, GDS, timing in both modes at SS, TT and FF (`make block-timing`),
the views and the leakage tables (`make leakage`), with the report of
what stays on LVT and SLVT (`make eco2-residue`). `make sdc-compare
OUT=build/eco2 ECO_FINAL=1` times a block under its view SDC files and
under `constraints/`.

ECO 1.1's records count its nets four ways. 232 nets changed their pins in
the patch: 206 rewired nets and 26 nets removed with the swept cells. The
ECO place stage handed the 206 rewired nets to the router, and the route
rerouted 213 nets: the 206 and seven kept nets that it moved beside them,
one of them the clock net `clknet_2_1__leaf_u_regs.fabric_clk` (run eco-7,
`reports/eco_route_nets.txt` against `reports/eco1_nets.txt`). Sign-off's
`nets_rerouted` is 239, which equals the 213 rerouted nets and the 26
removed ones. Sign-off does not list the nets that it counts, so that split
is inferred from the totals.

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
| `doc/design_review.rst` | the review of the plan and of the runs, DR1 to DR22, of the ECO plan, E1 to E5, of the threshold swap's plan, L1 to L5, and of the grade's plan, G1 to G5 |
| `doc/integration.rst` | views, pins, clocks, resets, power and scan for integration |
| `doc/release.rst` | the release notes: views handed over, how to build them, known limits |
| `rtl/` | the RTL, one module per file |
| `model/` | the Python reference model and the generator of the test cases |
| `tb/` | the testbench, the reset X-check and scan benches, and the macro models |
| `tests/cases/` | generated vectors and scenario files |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `views/` | the abstract and the SS and FF timing models handed to integration, generated by `make views` |
| `views/eco1/` | the abstract and timing models of ECO 1.1, generated by `make eco1` |
| `views/eco2/` | the abstract and timing models of the threshold swap 1.2, generated by `make eco2` |
| `views/g950/` | the abstract, timing models and per-corner constraint views of the 950 MHz grade, generated by `make g950` |
| `eco/` | the RTL and testbench patches of ECO 1.1 and its design file |
| `g950/` | the 950 MHz grade's design file, flow settings and generated `func.sdc` |
| `flow/`, `Makefile` | the implementation flow |
| `scripts/` | CI and sign-off drivers and the project's own checks |
| `signoff/` | the sign-off configurations of 1.0, ECO 1.1, the threshold swap 1.2 and the 950 MHz grade, the specification's limits, the feed points and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
