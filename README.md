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
(revision 1.1 and the in-flight depth, 0x00100101), made as a functional ECO
on the routed block of release 1.0 (ECO 1.1), whose RTL and testbench changes
are patches under `eco/`. Version 1.2 recovers leakage on the routed block of
release 1.1 by swapping cells between their RVT, LVT and SLVT twins (`make
eco2`), with no cell moved and no wire changed. Version 1.3 is a 950 MHz grade
for cores that run faster: 1.1's function implemented anew with `clk` at
1.052 ns in 1.0's outline and with the pins that 1.0 shipped (`make g950`,
build folder `build/g950/`), followed by 1.2's threshold swap on its routed
block. Version 1.4 is a compact derivative: 1.1's function with `IN_FLIGHT`
at 12 in an outline of its own, 1,950 um2 smaller, with 1.0's pins and 700
spare cells for metal-only fixes (`make if12`, build folder `build/if12/`).

## Releases

| release | commit | release run | verdict | `clk` period | worst setup slack at SS | die area | standard cells | block leakage at TT |
|---|---|---|---|---|---|---|---|---|
| 1.0 | b410090 | signoff-4 | `SIGNOFF PASS` (30 passed), `--release`: `SIGNOFF PASS` (31 passed) | 1.176 ns | +3.495 ps (signoff-4) | 23,615.9 um2 (signoff-4) | 45,582 (signoff-4) | not recorded |
| 1.1 | e941e1b | signoff-5 | `SIGNOFF PASS` on 1.0 and 1.1 (30 passed on each), `--release`: `SIGNOFF PASS` (31 passed) | 1.176 ns | +3.494 ps (signoff-5) | 23,615.9 um2 (signoff-5) | 45,663 (signoff-5) | 1.42276 mW (signoff-6) |
| 1.2 | a35d1d2 | signoff-6 | `SIGNOFF PASS` on 1.0, 1.1 and 1.2 (30 passed on each), `--release`: `SIGNOFF PASS` (31 passed) | 1.176 ns | +4.331 ps (signoff-6) | 23,615.9 um2 (signoff-6) | 45,663 (signoff-6) | 1.36862 mW (signoff-6) |
| 1.3 | 5da9acd | signoff-9 | `SIGNOFF PASS` (29 passed, `lock` not applicable), `--release`: `SIGNOFF PASS` (31 passed, `lock` among them) | 1.052 ns | +7.452 ps (signoff-9) | 23,615.9 um2 (signoff-9) | 46,278 (signoff-9) | 1.375 mW (signoff-7) |
| 1.4 | 5b0b2d2 | signoff-10 | `SIGNOFF PASS` on `signoff/bpu_if12.toml` (30 passed, `lock` among them), `--release`: `SIGNOFF PASS` (31 passed) | 1.176 ns | +14.535 ps (signoff-10) | 21,666 um2 (signoff-10) | 40,809, 700 spares among them (signoff-10) | 1.355 mW (signoff-10) |

Each release run is `make signoff RECORD=1` (`make signoff-g950 RECORD=1` for
1.3, `make signoff-if12 RECORD=1` for 1.4) from a clean clone of the
release commit, followed by `signoff run --release` on the released block, and its record is in `runs/` under the
run's name. The `clk` period, setup slack and die area are sign-off's
`period_ns`, `setup_slack_ns` and `die_area_um2` in `runs/signoff.csv`, which
each release run left unchanged and compared in its `--release` run
(`record`, 26 of 26). The cell count is the flow's count of placed standard
cells in the routed block (1.0's, the grade's and 1.4's after the tree and
repair, 1.1's and 1.2's after their ECOs), hold buffers included and fill left out
(`runs/runs.csv`). Block leakage is sign-off's `leakage_power_mw`, which
`runs/signoff.csv` does not hold, so it is taken from the run records. Run
signoff-4 did not record it. 1.1's figure is that of 1.1's block in run
signoff-6, whose DEF equals release 1.1's (run eco2-2 gives the same figure
for run signoff-5), and 1.3's is that of run signoff-7, whose DEFs run
signoff-9 repeats. 1.4's figures are those of its release run signoff-10,
which equal those of its working build (run if12-2).

The RTL is frozen at commit 46f02d2 (specification, section RTL freeze). For
1.0 to 1.3 the core outline is fixed at 182.574 x 122.040 um (22,281 um2) and the die at
186.894 x 126.360 um (23,616 um2). The release notes give, for each release,
the views handed over, how to build them, the known limits, the figures
against the specification and the history of its release runs. The
integration notes give pins, clocks, resets, scan, supply and power.

### Sign-off with the current configurations

The sign-off configurations take `hresetn` on the `reset` scheme, like
`rst_n`, and the project's power check judges the idle and partial-load
ratios at SS, with TT beside them. Run signoff-11 signed off 1.0, 1.1, 1.2
and 1.4 again under them, with `RECORD=1`, on blocks rebuilt on an Intel Xeon
machine (15 cores, 47 GB) from clean clones of commit bd49c5a whose DEFs have
the releases' SHA-256 digests (`runs/release.sha256`,
`runs/release-g950.sha256`, `runs/release-if12.sha256`). `runs/signoff.csv`
was rewritten unchanged. It is not a release run: the blocks were built
in stages beside one another, and the sign-off scripts are those of
commits 931a91f and 8ee39dd, which change no flow stage. Run signoff-12
signed off the grade (1.3) under the same configurations, with `RECORD=1`,
from a clean clone of commit 1ee2550 on an AMD EPYC machine (15 cores,
47 GB), in one `make signoff-g950` from an empty `build/`; its swapped DEF
has release 1.3's digest, and `runs/signoff.csv` was rewritten unchanged.

| release | `signoff run` | project's checks | idle, partial load at SS | idle, partial load at TT |
|---|---|---|---|---|
| 1.0 | `SIGNOFF PASS`, 30 passed (`lock` among them), `reset/hresetn` 2 crossings | 5 of 6 passed; power fails on its listed idle miss | **18.37%** (over), 44.88% | 9.52%, 39.69% |
| 1.1 | `SIGNOFF PASS`, 30 passed | 5 of 6 passed; power fails on its listed idle miss | **18.38%** (over), 44.88% | 9.53%, 39.70% |
| 1.2 | `SIGNOFF PASS`, 30 passed | 5 of 6 passed; power fails on its listed idle miss | **15.15%** (over), 43.12% | 9.54%, 39.65% |
| 1.3 | `SIGNOFF PASS`, 30 passed (run signoff-12) | 5 of 6 passed; power fails on its listed idle miss | **15.21%** (over), 43.14% | 9.72%, 39.81% |
| 1.4 | `SIGNOFF PASS`, 30 passed | 6 of 6 passed | 14.79%, 43.07% | 9.69%, 39.90% |

Sign-off's recorded figures (among them setup and hold slack, cells and
IR drop) did not change. The ratios are standard-cell power in
the bench's full-load, partial-load and idle windows
(`scripts/power_ratios.sh`); the limits are 15% and 45%.

### What is open

* **1.0, 1.1, 1.2 and the grade (1.3) miss the idle-power limit at SS.**
  With the ratios judged at SS (0.63 V, 100 C), the specification's corner,
  idle standard-cell power is 18.37% of full load on 1.0, 18.38% on 1.1,
  15.15% on 1.2 and 15.21% on the grade, over the 15% limit; partial load
  is 44.88%, 44.88%, 43.12% and 43.14%, within 45% (runs signoff-11 and
  signoff-12). The idle window keeps leakage at
  100 C and the clock tree, while full-load switching falls at 0.63 V. The
  threshold swap of 1.2 and of the grade cut logic leakage but keeps the
  clock tree's cells, and 1.2's 1,310 SLVT tree buffers and inverters leak
  0.290 mW at SS (the grade's 1,335 leak 0.289 mW); in 1.2's idle window
  the clock group is 1.062 of 1.585 mW. Moving all of
  them to LVT gave 10.90% idle but 350.0 ps of `clk` insertion delay at
  SS, failing its 350 ps limit (run clock-vt-probe-1, a probe by
  `scripts/clock_vt_probe.tcl` of commit a6e3b5c, outside the build and
  CI). Moving only the 251 SLVT leaf drivers of the grade whose flip-flops
  have at least 20 ps of margin gave 14.68% idle at SS, with the clock
  check and sign-off's timing checks passing, and 252 such drivers of 1.2
  gave 14.55%, with the clock check passing (run clock-vt-probe-2, a probe
  by `scripts/clock_leaf_vt_probe.tcl` of commit d43c33e, outside the build
  and CI). No recovery has been made on a routed block: no stage makes
  that move, and no changed block has been built, signed off or released.
  The four misses are listed in
  `signoff/pending` (`power_ratios:bpu:idle`, `power_ratios:bpu_eco1:idle`,
  `power_ratios:bpu_eco2:idle`, `power_ratios:bpu_g950:idle`), so the project's power check fails on
  each of these blocks, and `make eco2` stops on 1.2's ratio after building
  1.2. 1.4 meets both limits at SS (idle 14.79%, partial 43.07%).
* 1.0 to 1.2 keep the tool's cell mirroring (`optimize_mirroring`), whose net
  order follows memory addresses, so two of their runs could part as the
  grade's release runs signoff-7 and signoff-8 did. The grade mirrors in the
  design's order (`flow/mirror.tcl`). What makes the addresses differ was not
  found.
* The release target lets a block with a setup miss at global route into
  detailed routing, as in runs signoff-7 and signoff-9 (-26.5 ps).
* The tree stage does not keep sinks off upper tree nets. The grade's timing
  ECO stage mends such a sink with a delay buffer (`ECO_SKEW_PS`).
* The constraint views of 1.4 at TT and FF state the SRAM derates in an
  order that the timer chooses and that changed between the working build
  and the release run (run signoff-10); their content is the same, and the
  view writer does not sort these lines yet.
* A spare-cell fix has not been tried on the derivative: no metal-only ECO
  script exists yet.
* The view SDC files of 1.0 to 1.2 miss the 0.5 ps bar of `make sdc-compare`
  (up to 1.6 ps of hold at FF in `shift`).
* Setup at SS is met by 3.5 ps on 1.0 and 1.1, on a path into a perceptron
  macro's read address (4.3 ps on 1.2, 7.5 ps on the grade, 14.5 ps on
  1.4).
* The ECO route finds corner spacing against held nets only by checking the
  spliced block with the router's checker after the route.
* The DRC deck samples 50 of the die's 247 windows (47 of 234 on 1.4), and figures on paths
  through the SRAM macros rest on their typical-only views.
* Release run signoff-4 did not read the testbench of commit a3d5514.
* Some reset cases are covered by no test (specification, section Resets).

## Compact derivative 1.4

Version 1.4 is a compact derivative for cores that need less area: 1.1's
function with `IN_FLIGHT` at 12 (`ID` reads 0x000C0101), at 850 MHz, in a
3:2 outline of its own at 54% utilization, with 1.0's ports and pin order
and 700 spare cells in the base layers for a later metal-only fix. Its
sources are 1.1's with one more patch (`if12/if12_rtl.patch`), its testbench
patch changes only the values that the depth fixes (`if12/if12_tb.patch`),
and its case files are generated at depth 12 into `tests/cases/if12/`.
`make if12` builds it in `build/if12/` from synthesis to the swapped block,
GDS and views, and `make signoff-if12` builds it and 1.0's placed database
(its frozen start) from committed files and signs it off with
`signoff/bpu_if12.toml`.

**Status: released.** Release 1.4 is commit 5b0b2d2, made by run
signoff-10 (`runs/signoff-10.rst`): `make signoff-if12 RECORD=1` from a
clean clone with an empty home and build folder gave **`SIGNOFF PASS`** on
`signoff/bpu_if12.toml` (30 checks passed, `lock` among them), with the
project's five checks passed, and `signoff run signoff/bpu_if12.toml
--release` gave **`SIGNOFF PASS`** (31 passed, `record` 26 of 26). Its DEFs
before and after the swap equal those of the working build of run if12-2
(digest of the swapped DEF in `runs/release-if12.sha256`), and its
abstract and timing models equal the committed `views/if12/` files. The
derivative changed shared scripts (pins, spares, stitching, swap, ECO
route) behind settings whose defaults keep the released behaviour, and on
the flow of commit aa07a0a, the derivative's, the blocks of 1.0, 1.1 and
1.2 and the grade's swapped block were rebuilt from clean clones with DEFs
equal to their releases' (`make release-digests`, run rebuild-1,
`runs/rebuild-1.rst`). Run signoff-10 also placed 1.0's block again, the
derivative's frozen start, with the digest of release run signoff-9's.

| figure | specification | 1.0 (run signoff-4) | 1.2 (runs eco2-2, signoff-6) | 1.4 (runs if12-2, signoff-10) |
|---|---|---|---|---|
| `IN_FLIGHT`, `ID` | 12 to 16 | 16, none | 16, 0x00100101 | 12, 0x000C0101 |
| setup at SS, `clk` 1.176 ns | met | +3.5 ps | +4.3 ps | +14.5 ps |
| hold at SS, TT, FF (`func`) | met | +24.5, +13.9, +6.0 ps | +24.1, +13.5, +5.8 ps | +30.2, +16.1, +7.0 ps |
| `clk` insertion and skew at SS | at most 350, 80 ps | 306.5, 52.6 ps | 306.3, 52.4 ps | 302.4, 44.2 ps |
| core, die | 3:2 at 54% | 182.574 x 122.040 um, 23,616 um2 | the same | 174.798 x 116.640 um, 21,666 um2 (1,950 um2 less) |
| standard cells after scan | | 44,650 | 44,666 | 39,168 |
| cells placed after the tree and repair | | 45,582 | 45,663 | 40,809, 700 spares among them |
| utilization by the floorplan check | | 55.7% | 55.7% | 55.5% |
| SLVT share | at most 28% | 3.1% | 2.9% | 2.8% |
| block leakage at TT (sign-off) | | not recorded | 1.369 mW | 1.355 mW |
| idle, partial-load power | at most 15%, 45% at SS | SS: 18.4% (over), 44.9%; TT: 9.5%, 39.7% | SS: 15.2% (over), 43.1%; TT: 9.5%, 39.7% | SS: 14.8%, 43.1%; TT: 9.7%, 39.9% (run signoff-11) |
| static IR drop | at most 3% | 2.07% | 2.07% | 1.98% |
| spare cells | every cell within 25 um, at most 2% | none | none | 38 clusters, 1.19% of the cell area, farthest cell 19.8 um |

The release notes (section Version 1.4, the compact derivative) give the
full comparison, the views and the spare inventory, and the run records
if12-bench-1, spares-1, if12-1, if12-2 and signoff-10 give the runs.

## Routed block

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

CI now has twenty steps: the thirteen above and, for the compact
derivative, its sign-off configuration, its case files against the
generator, its patched sources, `signoff run signoff/bpu_if12.toml --only
lock,design,bench,coverage,mutants`, its flow through placement beside 1.0's
and the grade's, its early sign-off checks and its floorplan check. From a
clean clone of commit e535b9f, beside a read-only copy of the lock folder,
with an empty home folder and `CI=true`, all twenty passed in 14.2 minutes
(852 s), with the rebuilds of 1.0's chain and of the grade running beside
it from its fourth minute. Its placed
databases of 1.0 and of the grade again have the digests of release run
signoff-9, after the derivative's changes to the placement script, and its
placed database of the derivative equals that of run if12-2's working build
(`b983755f...`). On commit 6b46dbb, which records release 1.4, all twenty passed in 21.5
minutes (1,289 s) in the same way, with the machine otherwise idle (flow
through placement 709 s, against 852 s for the whole of the run on
e535b9f; the cause of the difference was not traced), and its three placed
databases again have the digests of runs signoff-9 and signoff-10. On commit
b2ce13e, which records run signoff-11, all twenty passed in 31.0 minutes
(1,861 s) in the same way, with the grade's timing ECO and threshold swap
running beside it. On commit 2c7ca33 all twenty passed in 22.1 minutes
(1,325 s) in the same way, on an AMD EPYC machine (15 cores, 47 GB), with
the grade's rebuild of run signoff-12 running beside it.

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

`make if12` builds the compact derivative in the same way in `build/if12/`
with the settings of `if12/config.mk`, from its patched sources
(`make if12-src`), and `make signoff-if12` builds it and 1.0's placed
database and signs it off. `make if12-place` runs it through placement,
`make if12-early` adds sign-off's early checks, and `make if12-cases`
writes its case files at depth 12 (`make if12-cases-check` compares them
with the generator). `make GRADE=if12 spare-inventory SPARE_DB=...` lists
the spare cells of a database by master and by cluster, and `make GRADE=if12
spare-coverage SPARE_DB=...` measures every standard cell's distance to its
nearest cluster and fails above 25 um. In release run signoff-10, `make
signoff-if12 RECORD=1` from a clean clone took 1 hour and 39 minutes at 12
threads with the machine otherwise idle: 81 minutes for the derivative's
stages to its views and leakage tables (37 minutes of detailed routing and
17.5 minutes of timing ECO), with 1.0's placement beside them, and 19
minutes for sign-off and the project's checks.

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
`build/eco1/reports/eco_route_nets.txt` against `eco1_nets.txt` beside it). Sign-off's
`nets_rerouted` is 239, which equals the 213 rerouted nets and the 26
removed ones. Sign-off does not list the nets that it counts, so that split
is inferred from the totals.

The project needs these tools of the machine image: the `signoff` command,
which is the project's sign-off, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3, and OpenROAD-flow-scripts in
`$FLOW_HOME` for its ASAP7 platform (technology, cells, SRAM views and
`def2stream.py`). Nothing of the platform is copied into the repository.

The flow stages are described in the implementation flow guide. Make `build/` a link to a
folder outside the checkout if you want results to outlive it.

## Contents

| path | contents |
|---|---|
| `doc/spec.rst` | the specification, with floorplan, clocking and the derivation of the main sizes |
| `doc/interface.rst` | what is seen at the ports and registers, and every case where requests meet |
| `doc/design_review.rst` | the review of the plan and of the runs, DR1 to DR22, of the ECO plan, E1 to E5, of the threshold swap's plan, L1 to L5, and of the grade's plan, G1 to G5 |
| `doc/integration.rst` | views, pins, clocks, resets, power and scan for integration |
| `doc/release.rst` | the release notes: for each release the views handed over, how to build them, known limits, figures and the history of its release runs |
| `rtl/` | the RTL, one module per file |
| `model/` | the Python reference model and the generator of the test cases |
| `tb/` | the testbench, the reset X-check and scan benches, and the macro models |
| `tests/cases/` | generated vectors and scenario files |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `views/` | the abstract and the SS and FF timing models handed to integration, generated by `make views` |
| `views/eco1/` | the abstract and timing models of ECO 1.1, generated by `make eco1` |
| `views/eco2/` | the abstract and timing models of the threshold swap 1.2, generated by `make eco2` |
| `views/g950/` | the abstract, timing models and per-corner constraint views of the 950 MHz grade, generated by `make g950` |
| `views/if12/` | the abstract, timing models, per-corner constraint views and spare inventory of the compact derivative, generated by `make if12` and `make spare-inventory` |
| `eco/` | the RTL and testbench patches of ECO 1.1 and its design file |
| `g950/` | the 950 MHz grade's design file, flow settings and generated `func.sdc` |
| `if12/` | the compact derivative 1.4's design file, flow settings and patches on 1.1's sources (`IN_FLIGHT` 12) and testbench |
| `flow/`, `Makefile` | the implementation flow |
| `scripts/` | CI and sign-off drivers and the project's own checks |
| `signoff/` | the sign-off configurations of 1.0, ECO 1.1, the threshold swap 1.2, the 950 MHz grade and the compact derivative 1.4, the limits of the specification, the grade and the derivative, the feed points and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
