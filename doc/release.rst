Periclase-BPU release notes
===========================

Periclase-BPU hands the ``bpu`` block, the block-ahead branch prediction unit
of the server core, to core integration as one flat hard macro in ASAP7. The
block runs its core clock ``clk`` at 850 MHz and its AHB-Lite slave on
``hclk`` at 400 MHz, and contains ten SRAM macros. How to place, connect,
time and power it is described in the integration notes.

Release 1.1 adds a read-only ``ID`` register by a functional ECO on the
routed block of release 1.0. Release 1.2 recovers leakage on 1.1's routed
block by a threshold swap. Release 1.3 is a grade of 1.1's function with
``clk`` at 1.052 ns in 1.0's outline. Release 1.4 is a compact derivative
of 1.1's function with ``IN_FLIGHT`` at 12, in an outline of its own and with
spare cells for metal-only fixes.

Release 1.0
-----------

Handed-over views
~~~~~~~~~~~~~~~~~

Every view is built from the routed block of one run into
``build/bpu/views/``.

==================  ===================================  ==========================
file                contents                             built from
==================  ===================================  ==========================
``bpu.gds``         routed and filled layout, merged     ``6_final.gds``
                    with the standard cells; the SRAM
                    cells are empty
``bpu.lef``         abstract: outline, signal pins,      ``6_final.odb``
                    obstructions on M1 to M8, supply
                    pins on M9
``bpu_ss.lib``      timing model at SS (0.63 V, 100 C)   ``6_final.odb``,
                                                         ``6_final.spef``
``bpu_ff.lib``      timing model at FF (0.77 V, 0 C)     ``6_final.odb``,
                                                         ``6_final.spef``
``bpu.v``           final netlist with scan chains       ``6_final.v``
``bpu_pg.v``        final netlist with supply pins       ``6_final_pg.v``
``bpu.spef``        parasitics of the routed block       ``6_final.spef``
``bpu_func.sdc``    functional constraints               ``constraints/func.sdc``
``bpu_shift.sdc``   scan shift constraints               ``constraints/shift.sdc``
==================  ===================================  ==========================

The SDC files source ``/opt/signoff/sdc.tcl`` for the port budgets, so that
file must be present wherever they are read.

Building the views
~~~~~~~~~~~~~~~~~~

``make views`` builds the whole set, and ``make signoff`` builds it before
the sign-off run. The flow stages and the views' scripts are described in
the implementation flow guide (sections Running the flow and Hand-off views).

==================  ============================================================
view                make target
==================  ============================================================
GDS                 ``make build/bpu/views/bpu.gds``
LEF                 ``make build/bpu/views/bpu.lef`` (``flow/abstract.tcl``)
Liberty SS          ``make build/bpu/views/bpu_ss.lib`` (``flow/model.tcl``)
Liberty FF          ``make build/bpu/views/bpu_ff.lib`` (``flow/model.tcl``)
netlists            ``make build/bpu/views/bpu.v build/bpu/views/bpu_pg.v``
SPEF                ``make build/bpu/views/bpu.spef``
SDC                 ``make build/bpu/views/bpu_func.sdc build/bpu/views/bpu_shift.sdc``
==================  ============================================================

Each target also runs the flow stages that it depends on, from synthesis
through ``make final`` and ``make gds``. Each timing model is written in an
OpenROAD session with its own corner alone, and each session uses at most
four threads. The LEF and both models are kept under ``views/`` as well.
Copy them over after a new routed block::

   cp build/bpu/views/bpu.lef build/bpu/views/bpu_*.lib views/

The figures of the integration notes are printed from the same build by
``python3 scripts/integration_figures.py build``.

Known limits
~~~~~~~~~~~~

* The SRAM macros have typical timing views only. Every timing figure on a
  path through a macro, and the macros' power and their share of the static
  drop, are estimates.
* The DRC deck runs on 50 of the die's 247 windows, so the rest of the
  layout is not checked for DRC.
* The timing models carry no on-chip variation. ``write_timing_model`` sets
  the derates of the constraints aside, so you must apply your own derate to
  the block's arcs.
* A clock-to-output arc of a model holds the latest arrival only. For hold
  at the receivers of the block's outputs, rely on the block's constraints,
  which hold every output to a minimum output delay of 0.
* ``scan_en`` and ``scan_in`` have no arcs in the models, because
  functional mode holds both at 0. No model of shift mode is delivered.
* Macro power is not reported for the partial-load and idle windows, only
  for the whole workload.
* Idle standard-cell power at SS is 18.4% of full load, over the
  specification's 15% (runs power-ss-1 and signoff-11). Partial load at SS
  is 44.9%, within 45%. Both were measured after the release. The idle
  window keeps leakage at 100 C and the clock tree, whose 1,310 SLVT
  buffers and inverters leak 0.290 mW at SS, while full-load switching
  falls at 0.63 V.
* Setup inside the block is met by 3.5 ps at SS. The worst path runs from
  ``redirect_tag_q[1]`` to the read address of a perceptron macro
  (``raddr_in[5]`` of ``u_perceptron.u_px_s2_b0``, run signoff-3). The
  macro is clocked 41 ps ahead of the launching register, and its setup of
  55 ps comes from its typical view with a 10% derate.
* The ECO stage repairs a routed block, but its detailed route had not yet
  ended on one at this release, so a late fix cost a new route from global
  routing. The route of ECO 1.1 now serves it (see Release 1.1).
* Reset cases that no test covers are listed in the specification (section
  Resets). The testbench after release 1.0 checks the response of a counter
  read that both resets meet against the outcomes that the interface
  allows, but in ``reset_transfer`` no such read answers ERROR, and only two
  OKAY reads see the core reset fall during the read. A counter snapshot
  that the core reset leaves unchanged is not covered.

Release run
~~~~~~~~~~~

Release 1.0 is commit b410090. Run signoff-4 made it from a clean checkout of
that commit, with an empty home folder and an empty ``build/``, at 12
threads:

==============================================  ==================================
step                                            result
==============================================  ==================================
``make signoff RECORD=1``                       ``SIGNOFF PASS``, 30 checks passed,
                                                frozen, antenna, levels and record
                                                not applicable; the project's five
                                                checks passed
``signoff run signoff/bpu.toml --release``      ``SIGNOFF PASS``, 31 checks passed,
                                                frozen, antenna and levels not
                                                applicable, release flag set
==============================================  ==================================

The 30 checks of ``make signoff`` include ``rebuilt`` on the committed
abstract and timing models, and ``signoff/pending`` was empty. The project's
five checks are floorplan and SLVT, clock tree with clock-pin slew, reset
X-check, scan shift and power ratios. The ``--release`` run left nothing
open. The views that the run built are the ones committed under ``views/``,
and sign-off's ``rebuilt`` check passed 3 of 3. The routed block is the one
of run signoff-3, because no layout input changed and the flow repeats
exactly at 12 threads. The figures of the integration notes were printed
from this run's build. The run is described in run record signoff-4.

Figures of 1.0
~~~~~~~~~~~~~~

The figures come from run signoff-4 unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 20 48 16

   * - target
     - specification
     - measured
     - source
   * - core clock ``clk``
     - 850 MHz (1.176 ns)
     - +3.5 ps setup at SS (routed, extracted, 5% OCV, 10% on the macros,
       35 ps uncertainty), +268.3 ps at TT, +315.0 ps at FF
     - run signoff-4
   * - fabric clock ``hclk``
     - 400 MHz, asynchronous
     - +971.4 ps setup at SS (flow's own extraction, whose ``clk`` figures
       equal sign-off's)
     - run signoff-4
   * - hold
     - met at every corner
     - +24.5, +13.9 and +6.0 ps at SS, TT and FF in ``func``, +15.1, +11.6
       and +6.0 ps in ``shift``
     - run signoff-4
   * - throughput
     - 1,000 blocks in 1,000 cycles
     - 1000 (``FIGURE blocks_per_kcycle``, the workload's full-load window,
       in which no update writes the block table), also on the final netlist
     - run signoff-4 (bench, gatesim)
   * - redirect to first prediction
     - at most 5 cycles
     - 4 (``FIGURE redirect_cycles``)
     - run signoff-4
   * - standard cells
     - about 47,000, ``IN_FLIGHT`` 12 to 16
     - 44,650 after synthesis and scan at ``IN_FLIGHT`` 16, the value
       nearest 47,000. 45,582 placed after the tree and repair, of which
       692 are hold buffers.
     - runs in-flight-12 to in-flight-16 (run record Cell count against
       IN_FLIGHT), run signoff-4
   * - utilization
     - 54%, 3:2 outline
     - 53.6% at the floorplan, 55.2% routed by the floorplan check, 55.7%
       by sign-off (cell area 7,611.6 um2)
     - run signoff-4
   * - SLVT share
     - at most 28% of cells
     - 3.1%
     - run signoff-4
   * - insertion delay, skew of ``clk``
     - at most 350 ps, 80 ps at SS
     - 306.5 ps, 52.6 ps (``scripts/clock_check.sh`` on the extracted block)
     - run signoff-4
   * - clock-pin slew
     - at most 60 ps at TT
     - 49.9 ps (sign-off). 58.2, 49.9 and 47.2 ps at SS, TT and FF
       (``scripts/clock_check.sh``).
     - run signoff-4
   * - static IR drop
     - at most 3% per rail
     - 2.07% (14.5 mV), with the SRAM powers of the limits and 246 feed
       points a rail
     - run signoff-4
   * - idle and partial-load power
     - at most 15% and 45% of full load, at SS
     - at SS, idle 18.4% (over the limit) and partial load 44.9% (2.161
       and 5.281 of 11.768 mW), at TT idle 9.5% and partial load 39.7%
       (1.242 and 5.178 of 13.045 mW), standard cells,
       ``scripts/power_ratios.sh`` on the routed netlist and SPEF
     - runs power-ss-1 and signoff-11 (SS), run signoff-4 (TT)
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 29 of 30, 19 of 20
     - run signoff-4
   * - coverage
     - 90% of lines and branches
     - 99.8% of lines, 97.4% of branches. 97.7% of branches with the
       testbench of commit a3d5514.
     - run signoff-4, commit a3d5514
   * - routing and DRC
     - no violation
     - router: no marker. DRC: no judged marker (50 of 247 windows
       sampled). LVS passes.
     - run signoff-4
   * - hand-off views
     - committed LEF and Liberty equal the built ones
     - the committed abstract and both models equal the built ones
       (``rebuilt``, 3 of 3)
     - run signoff-4
   * - sign-off
     - SIGNOFF PASS
     - ``SIGNOFF PASS`` (30 passed), every project check passed.
       ``--release``: ``SIGNOFF PASS`` (31 passed).
     - run signoff-4

After the release
~~~~~~~~~~~~~~~~~

These items stayed open at release 1.0: the 3.5 ps setup margin at SS, the
ECO route on a routed block (design review, DR21), the sampled DRC windows
and typical-only SRAM views, and the reset cases that no test covers.

The commits after b410090 add ECO 1.1 (patches, stages, sign-off
configuration, views under ``views/eco1/``), give the flow's timing ECO
stage the new ECO route, and change the testbench, the test cases, the model
and the documents. 1.0's RTL and constraints are locked. The timing ECO
stage, rerun with the new route on 1.0's routed block of run signoff-4,
found no miss and passed the block through with the same content, so the
final stage did not run again. A clean rebuild of 1.0 was not run after
these commits until release run signoff-5, whose 1.0 block equals that of
run signoff-4 DEF for DEF.

The testbench of commit a3d5514 starts two runs from a random state, repeats
every reset offset of ``reset_transfer`` at three ``hclk`` phases and checks
the slot 0 row clear. The release run did not read it. ``signoff run --only
lock,design,bench,coverage,mutants,gatesim`` on that commit, with the routed
block of run signoff-3, passed every check: bench 16 of 16 items, gate-level
simulation 24 of 24 items, 29 of 30 and 19 of 20 mutants, 99.8% of lines and
97.7% of branches.

Release 1.1
-----------

Release 1.1 adds the read-only ``ID`` register at 0x030 (0x00100101: minor
and major revision 1, ``IN_FLIGHT`` 16 in bits 20 to 16). Its RTL and
testbench changes are the patches ``eco/eco1_rtl.patch`` and
``eco/eco1_tb.patch``, and the block is 1.0's routed block with a
functional ECO (``make eco1``). Nothing else changes, and the RTL and
constraints of 1.0 are locked. Pins, outline, clock tree and the placement
of every 1.0 cell are kept. Reads of ``ID`` answer OKAY with no wait state,
also while the core is in reset, writes answer ERROR, and every address
above 0x030 answers ERROR.

The ECO
~~~~~~~

ECO 1.1 is built by ``make eco1`` on 1.0's routed block and signed off by
``make signoff-eco1`` with ``signoff/bpu_eco1.toml``, which holds the same
limits. The ECO compares 1.0's synthesized netlist with the patched one
point by point and finds five changed points (two state bits and three
``ahb_hrdata`` bits, 107 cells in their cones). It copies their cones into
the routed block, sweeps 26 cells that only the old cones read, and routes
the 206 changed nets with every other net held, in 25.5 minutes at 12
threads (runs eco-5 to eco-7).

Views
~~~~~

The views of 1.1 are built into ``build/eco1/views/`` with the same names
as those of 1.0, and its abstract and timing models are committed under
``views/eco1/``. The abstract equals 1.0's. The models differ on the
``hclk`` arcs of the AHB-Lite ports, as the integration notes give.

================================  =================================================
view                              make target
================================  =================================================
all views of 1.1                  ``make eco1``
GDS, LEF, Liberty, netlists,      ``build/eco1/views/`` (``bpu.gds``, ``bpu.lef``,
SPEF, SDC                         ``bpu_ss.lib``, ``bpu_ff.lib``, ``bpu.v``,
                                  ``bpu_pg.v``, ``bpu.spef``, ``bpu_*.sdc``)
================================  =================================================

Known limits
~~~~~~~~~~~~

The known limits of 1.0 hold for 1.1 as well, with these additions:

* Idle standard-cell power at SS is 18.4% of full load (2.163 of 11.769
  mW), over the specification's 15%, and partial load 44.9%, as on 1.0
  (run signoff-11, after the release).

* The ECO route holds every net that it does not route as special wiring,
  and the router does not judge corner spacing against special wiring. The
  route therefore checks the spliced block with the router's checker and
  routes again where that finds markers, which took four checks in run
  eco-7. The timing ECO stage uses the same route. On 1.0's block it has
  met no miss since, because 1.0 has none. It first ran on a block with a
  miss in the grade's run g950-1, where it repaired -9.3 ps by resizing and
  routed three nets again.

Release run
~~~~~~~~~~~

Release 1.1 is commit e941e1b, released by run signoff-5. From a clean
checkout of that commit, with an empty home folder and an empty
``build/``, ``make signoff RECORD=1`` gave ``SIGNOFF PASS`` on
``signoff/bpu.toml`` and on ``signoff/bpu_eco1.toml``, 30 checks passed on
each (on 1.1 ``frozen`` and the ECO's eight goals among them), with the
project's five checks passed on both blocks, and left ``runs/signoff.csv``
unchanged. ``signoff run signoff/bpu_eco1.toml --release`` from the same
checkout then gave ``SIGNOFF PASS`` with 31 checks passed (antenna, levels
and faults not applicable) and the release flag set in its report.

Both configurations judge the specification's limits in
``signoff/bpu.limits.toml``. The ECO's configuration adds its ``[frozen]``
table and goals: cells added at most 118, removed at most 26, none moved or
resized, and nets rerouted at most 278. The run gave 107, 26, 0, 0 and 239.

In that run 1.0's routed block equals the one of run signoff-4 and the ECO
block equals the one of run eco-7, DEF for DEF, so the figures below hold
for both runs. The views built for both blocks equal the committed ones
under ``views/`` and ``views/eco1/``. The integration notes say where 1.1's
figures differ from 1.0's.

ECO 1.1 against 1.0
~~~~~~~~~~~~~~~~~~~

The figures of 1.1 come from run signoff-5, the release run of 1.1, whose
ECO stages printed the lines of run eco-7 and whose ECO block equals
eco-7's. Its verdict on ``signoff/bpu_eco1.toml`` was ``SIGNOFF PASS`` (30
checks passed, including frozen, equiv, routing, rebuilt on ``views/eco1/``
and the ECO's goals), and the project's five checks passed on the ECO block.
The ``hclk`` setup figures come from the flow's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 26 22 26 26

   * - target
     - specification
     - 1.0 (run signoff-4)
     - 1.1 (run signoff-5)
   * - core clock ``clk``, setup at SS
     - 850 MHz
     - +3.5 ps
     - +3.5 ps
   * - fabric clock ``hclk``, setup at SS
     - 400 MHz
     - +971.4 ps
     - +963.2 ps
   * - hold, ``func`` SS, TT, FF
     - met
     - +24.5, +13.9, +6.0 ps
     - +24.5, +13.9, +6.0 ps
   * - hold, ``shift`` SS, TT, FF
     - met
     - +15.1, +11.6, +6.0 ps
     - +15.7, +12.0, +6.0 ps
   * - clock-pin slew at TT
     - at most 60 ps
     - 49.9 ps
     - 49.9 ps
   * - static IR drop
     - at most 3%
     - 2.07%
     - 2.07%
   * - idle and partial-load power at SS
     - at most 15% and 45%
     - 18.4% (over), 44.9% (runs power-ss-1, signoff-11)
     - 18.4% (over), 44.9% (run signoff-11)
   * - idle and partial-load power, measured at TT
     - at most 15% and 45%, at SS
     - 9.5%, 39.7%
     - 9.5%, 39.7%
   * - cell area, placed cells
     - 54% utilization
     - 7,611.6 um2, 45,582
     - 7,618.4 um2, 45,663
   * - mutants, coverage
     - 26 of 30, 14 of 20, and 90%
     - 29 of 30, 19 of 20, and 99.8%, 97.4%
     - 29 of 30, 19 of 20, and 99.8%, 97.7%
   * - routing and DRC
     - no violation
     - none (50 of 247 windows)
     - none (50 of 247 windows)
   * - ECO: cells added, removed, moved, resized
     - goals 118, 26, 0, 0
     -
     - 107, 26, 0, 0
   * - ECO: nets rerouted
     - goal 278
     -
     - 239
   * - ECO route
     - ends with no marker within an hour at 12 threads
     -
     - 0 markers, 28.6 min (25.5 min and 5.5 GB at the peak in run eco-7)
   * - sign-off
     - SIGNOFF PASS
     - ``SIGNOFF PASS``, ``--release``: ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, ``--release``: ``SIGNOFF PASS``

After the release
~~~~~~~~~~~~~~~~~

The commits after e941e1b record that run, add the threshold swap 1.2, and
make the timer write the view SDC files of every block. 1.0's and 1.1's
RTL, constraints, committed views and recorded sign-off figures are
unchanged, and the DEFs of both blocks rebuilt in the working build equal
those of their releases.

Release 1.2
-----------

Version 1.2 recovers leakage on the routed block of release 1.1 by a
threshold swap (``make eco2``): 38,535 cells change between their RVT, LVT
and SLVT twins, which share footprint, pins and metal. No cell moves, no
wire or via changes, and the function, pins, views' names, outline and
clock tree are 1.1's. The logic leakage at TT falls from 67.0 to 12.9 uW,
and the block's leakage from 1.423 to 1.369 mW, most of which is the
macros' 1.289 mW.

Views
~~~~~

The views of 1.2 are built into ``build/eco2/views/`` with the same names
as those of 1.0 and 1.1, and its abstract and timing models are committed
under ``views/eco2/``. The abstract equals 1.1's. The timing models move
where swapped cells sit on the ports' paths, as the integration notes give.
The SDC files of every block's views are now written by the timer from
``constraints/`` and need no other file (integration notes, Views).

================================  =================================================
view                              make target
================================  =================================================
all views of 1.2                  ``make eco2``
GDS, LEF, Liberty, netlists,      ``build/eco2/views/`` (``bpu.gds``, ``bpu.lef``,
SPEF, SDC                         ``bpu_ss.lib``, ``bpu_ff.lib``, ``bpu.v``,
                                  ``bpu_pg.v``, ``bpu.spef``, ``bpu_*.sdc``)
================================  =================================================

Known limits
~~~~~~~~~~~~

The known limits of 1.1 hold for 1.2, with these additions:

* The view SDC files of every block are written by the timer with each
  budget's reference clock pin, but they miss the 0.5 ps bar of ``make
  sdc-compare`` against ``constraints/``. On 1.1's block ``func`` agreed
  within 0.2 ps and ``shift`` differed on ``clk`` by up to 1.6 ps of hold
  at FF (run sdc-views-1). On 1.2's block ``func`` differs by up to 0.8 ps
  of setup at SS on paths from or to ports, while its ``clk`` WNS over all
  paths agrees within 0.2 ps, and ``shift`` again by up to 1.6 ps of hold at
  FF (run eco2-2). The constraints take another reference register for
  ``clk`` at each corner when they are read at one corner alone, as
  sign-off reads them, and one file must name one register for every
  corner.
* Leakage at SS and FF is an estimate from the flow's power report with
  default activity and the macros' typical views. Sign-off's figure is at
  TT.
* The swap moved the clock arrival of swapped registers by their clock pin
  capacitance only. Setup at SS is +4.3 ps and hold at FF +5.8 ps, against
  +3.5 and +6.0 ps in 1.1.
* Idle standard-cell power at SS is 15.15% of full load (1.585 of 10.461
  mW), over the specification's 15% by 0.15 points, and partial load 43.1%
  (run signoff-11, after the release). The swap keeps the clock tree's
  masters, and the tree's 1,310 SLVT buffers and inverters leak 0.290 mW at
  SS, most of its 1.062 mW in the idle window. Moving all of them to LVT
  (run clock-vt-probe-1) gave 10.9% idle but 350.0 ps of ``clk`` insertion
  delay at SS, failing its limit of 350 ps. No recovery has been made.

Release run
~~~~~~~~~~~

Release 1.2 is commit a35d1d2, released by run signoff-6. From a clean
checkout of that commit, with an empty home folder and an empty ``build/``,
``make signoff RECORD=1`` built and signed off 1.0, 1.1 and 1.2 in 3 hours
and 10 minutes at 12 threads, within the five hours that a release run may
take on that machine. It gave ``SIGNOFF PASS`` on each of
``signoff/bpu.toml``, ``signoff/bpu_eco1.toml`` and
``signoff/bpu_eco2.toml`` (30 checks passed on each), with the project's
five checks passed on all three blocks and ``runs/signoff.csv`` unchanged.
``signoff run signoff/bpu_eco2.toml --release`` from the same checkout then
gave ``SIGNOFF PASS`` with 31 checks passed (antenna, levels and faults not
applicable) and the release flag set in its report.

In that run the DEFs of 1.0's and 1.1's blocks equal those of releases 1.0
and 1.1, and the swap took the same batches and gave the same figures as
run eco2-2, so the figures of 1.2 below hold for both runs. The views built
for the three blocks equal the committed ones under ``views/``,
``views/eco1/`` and ``views/eco2/``. 1.2's DEF digest is in
``runs/release.sha256``. The integration notes give 1.2's figures beside
1.1's.

Threshold swap 1.2 against 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of 1.2 come from run eco2-2: ``make eco2`` on the working build,
whose 1.1 block equals release 1.1's DEF for DEF, and ``make
signoff-eco2-only RECORD=1`` on its block. That gave ``SIGNOFF PASS`` on
``signoff/bpu_eco2.toml`` (30 checks passed, frozen with every routing and
via layer, equiv, rebuilt on ``views/eco2/`` and the eleven goals among
them) and wrote 1.2's rows of ``runs/signoff.csv``. The release run
signoff-6 gave the same figures from a clean checkout (the sign-off figures,
the swap's batches, the leakage tables and the power script's windows).
Only the stage and sign-off times differ. The swap changed the masters of
38,535 cells, and the DEF differs from 1.1's in those master names only.
Logic means the standard cells outside the clock tree. Leakage is
sign-off's at TT unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 18 22 36

   * - target
     - specification
     - 1.1 (run signoff-5)
     - 1.2 (run eco2-2)
   * - logic leakage at TT
     - at most half of 1.1's
     - 67.00 uW
     - 12.86 uW (19.2% of 1.1's)
   * - ``leakage_power_mw`` (goal)
     - at most 1.38926 mW
     - 1.42276 mW
     - 1.36862 mW
   * - leakage of macros, clock tree
     - unchanged by the swap
     - 1289.00, 66.76 uW
     - 1289.00, 66.76 uW
   * - setup at SS (``setup_slack_ns``, goal)
     - at least +3.0 ps
     - +3.494 ps
     - +4.331 ps
   * - endpoints under 20 ps at SS, ``func``
     - no more than 1.1's
     - 7
     - 6
   * - hold, ``func`` SS, TT, FF
     - met
     - +24.5, +13.9, +6.0 ps
     - +24.1, +13.5, +5.8 ps
   * - hold, ``shift`` SS, TT, FF
     - met
     - +15.7, +12.0, +6.0 ps
     - +24.1, +13.5, +5.8 ps
   * - cells added, removed, moved, and nets rerouted (goals)
     - 0
     -
     - 0, 0, 0, and 0
   * - cells resized (goal)
     - the swap count
     -
     - 38,535 (38,471 LVT to RVT, 64 SLVT to LVT)
   * - SLVT share
     - at most 28%
     - 3.1%
     - 2.9%
   * - clock-pin slew at TT
     - at most 60 ps
     - 49.9 ps
     - 49.5 ps
   * - static IR drop
     - at most 3%
     - 2.07%
     - 2.07%
   * - idle and partial-load power at SS
     - at most 15% and 45%
     - 18.4% (over), 44.9%
     - 15.2% (over), 43.1% (1.585 and 4.511 of 10.461 mW, run signoff-11)
   * - idle and partial-load power, measured at TT
     - at most 15% and 45%, at SS
     - 9.5%, 39.7%
     - 9.5%, 39.7% (1.170 and 4.864 of 12.266 mW)
   * - stage time
     - under half an hour
     -
     - 27.9 min, beside 1.1's sign-off, with the power script and summary
       (run signoff-6). 12.5 min before they joined it (run eco2-2).
   * - sign-off
     - SIGNOFF PASS
     - ``SIGNOFF PASS``, ``--release``: ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` (30 passed, with ``RECORD=1``), the project's five
       checks passed, ``--release``: ``SIGNOFF PASS`` (31 passed) (run
       signoff-6)

The logic left on LVT and SLVT (4,728 and 26 cells, 6.4 of the 12.9 uW) is
mostly in ``u_history`` (1,499 LVT cells), ``u_update`` (979),
``u_perceptron`` (734), the top level (478) and ``u_block_table`` (450), by
the units of ``make leakage``. ``make eco2-residue`` sorts it by what holds
each cell, with leakage from Liberty at TT:

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - cells left
     - LVT
     - SLVT
     - leakage
     - why
   * - no room for their own growth
     - 3,293
     - 23
     - 5.31 uW
     - every path through the cell has less than 20 ps plus the swap's
       predicted growth at SS
   * - room alone, on a shared path
     - 1,275
     - 0
     - 2.12 uW
     - the cell alone had room, but its path missed with the other swaps of
       its batch and the least leakage per ps went back first
   * - on a path under 20 ps
     - 118
     - 3
     - 0.29 uW
     - on one of the paths that were under 20 ps in 1.1, which stay as they
       are
   * - kept by the swap
     - 42
     - 0
     - 0.11 uW
     - registers on the clock nets of the port budgets' reference registers

.. image:: images/bpu_eco2_vt.png
   :alt: Thresholds of 1.2

The picture is the block of run eco2-2 (``build/eco2/6_final.odb``), drawn
by ``scripts/vt_picture.py``: RVT cells pale blue, LVT orange, SLVT red, the
clock tree black and the macros grey. The LVT cells left gather in the
middle column between the macro groups and in the south, where the update
queue and training sit in the picture of 1.0's routed block
(``doc/images/bpu_routed.png``).

After the release
~~~~~~~~~~~~~~~~~

The commits after a35d1d2 record that run and make ``make release-digests``
fail when a digest differs. Before, it printed the mismatch and passed,
which ``make signoff-eco2`` relied on. The release run of 1.2 did not use
it.

Release 1.3, the 950 MHz grade
------------------------------

Version 1.3 is a faster grade of the same block for cores that run faster.
It implements 1.1's function (``ID`` reads 0x00100101) anew with ``clk`` at
1.052 ns (950.6 MHz) in 1.0's outline, grid and macro places, with the pins
of 1.0's abstract copied into its floorplan, so it drops into 1.0's place.
Every other figure of the specification holds, and the port budgets stay the
specification's in ns. It is built by ``make g950`` in ``build/g950/``, and
1.2's threshold swap then runs on its routed block in ``build/g950/swap/``,
so LVT and SLVT stay only where timing needs them.

The limits of the grade are ``signoff/bpu_g950.limits.toml``, the
specification's with ``clk`` at 1.052 ns and the SRAM powers for static drop
scaled to 950 MHz (4.5 and 1.7 mW). Its constraints are ``g950/func.sdc``,
generated from ``constraints/func.sdc`` by ``make g950-sdc`` with the core
period, the reset bound and both crossing bounds at 1,052 ps, and
``constraints/shift.sdc``. Its sign-off configuration,
``signoff/bpu_g950.toml``, holds the locked limits of the grade and keeps
ports, pins, pin order and outline against 1.0's placed database.

Views
~~~~~

The views of the grade are built into ``build/g950/swap/views/``, and its
abstract, timing models and constraint views are committed under
``views/g950/``. The abstract's pins equal 1.0's. The constraint views are
written by the timer for each mode and corner, each in a session with that
corner alone, and ``make sdc-compare`` found every figure of each within
0.5 ps of its source at that corner.

================================  =====================================================
view                              make target
================================  =====================================================
all views of the grade            ``make g950``
GDS, LEF, Liberty, netlists,      ``build/g950/swap/views/`` (``bpu.gds``, ``bpu.lef``,
SPEF                              ``bpu_ss.lib``, ``bpu_ff.lib``, ``bpu.v``,
                                  ``bpu_pg.v``, ``bpu.spef``)
SDC, one for each mode and        ``bpu_func_ss.sdc``, ``bpu_func_tt.sdc``,
corner                            ``bpu_func_ff.sdc``, and the same for ``shift``
================================  =====================================================

Known limits
~~~~~~~~~~~~

The known limits of 1.2 hold for the grade, with these changes:

* Setup at SS is met by 7.5 ps in runs signoff-7 and signoff-9, into the
  address of block-table bank 0 (6.2 ps in run g950-1, on the S stage into
  a perceptron macro's read address).
* The tool's cell mirroring (``optimize_mirroring``), the last step of
  placement and of the tree stage, takes nets in an order that follows
  memory addresses, so two runs of one commit can part. Release run
  signoff-8 of the grade, on the machine of run signoff-7, mirrored two
  cells otherwise and read +0.5 ps at global route against -26.5 ps. What
  makes the addresses differ between runs was not found. The grade's
  placement and tree stages therefore mirror cells in an order set by the
  design (``flow/mirror.tcl``, ``MIRROR = ordered``), and with it release
  run signoff-9 rebuilt run signoff-7's block and views exactly. Whether any
  later stage takes an order from memory addresses is not known. The
  earlier finding that the grade's flow differs between machine kinds is
  withdrawn.
* 1.0 to 1.2 keep the tool's step (``MIRROR = tool``), so that their
  released blocks rebuild as released. Their placements have repeated so
  far (1.0's placed database had one digest in runs signoff-7 to
  signoff-9), but the step could part two of their runs.
* In runs signoff-7 and signoff-9 the grade's block entered detailed
  routing at -26.5 ps at global route (one clock-gating check, whose routed
  slack was over +7.2 ps). The release target has no gate there. The entry
  rule of the grade's plan (at least 0 at global route) binds development
  runs only.
* Each constraint view serves one corner. Use the view of the corner that
  you time.
* The grade's timing ECO stage gave one register a delay buffer in front of
  its clock pin (``ECO_SKEW_PS``), because the tree builder had hung it on
  an upper tree net (36 ps ahead of the next sink in run g950-1). The tree
  stage itself does not yet keep sinks off upper nets.
* Idle standard-cell power at SS is 15.21% of full load (1.794 of 11.800
  mW, bench at 1.052 ns), over the specification's 15%, and partial load
  43.1% (runs signoff-11 and signoff-12, after the release). As on 1.2, the swap keeps the
  clock tree's masters; the tree's 1,335 SLVT buffers and inverters leak
  0.289 mW at SS, and the clock group is 1.174 of the 1.794 mW idle.
  Moving the 251 of them that drive flip-flops with at least 20 ps of
  margin to LVT gave 14.68% idle at SS, with the clock check and sign-off's
  timing checks passing (run clock-vt-probe-2, a probe). No recovery has
  been made.

Release run
~~~~~~~~~~~

Release 1.3 is commit 5da9acd, released by run signoff-9. ``make
signoff-g950`` builds the grade with ``make g950``, also builds 1.0's placed
database as the frozen start of its pins, and signs off the grade. From a
clean checkout of that commit, with an empty home folder and an empty
``build/``, ``make signoff-g950 RECORD=1`` gave ``SIGNOFF PASS`` on
``signoff/bpu_g950.toml`` with 29 checks passed, the project's five checks
passed and ``runs/signoff.csv`` unchanged, in 2 hours and 14 minutes at 12
threads. ``lock`` was not applicable there, because no copy of the locked
limits stood beside the clone. ``signoff run signoff/bpu_g950.toml
--release`` from the same checkout, with a read-only copy of the locked
limits beside it, then gave ``SIGNOFF PASS`` with 31 checks passed (antenna,
levels and faults not applicable), with ``lock`` passed and ``record``
comparing 26 figures with ``runs/signoff.csv`` (26 of 26), the release flag
set in its report and no check left out.

The grade's DEFs before and after the swap, its abstract, timing models and
constraint views equal those of run signoff-7, whose views the commit holds,
so the grade's figures below, taken from that run, hold for both runs. The
swapped block's DEF digest is in ``runs/release-g950.sha256``, and ``make
release-digests RELEASE_DIGESTS=runs/release-g950.sha256`` compares it. It
is kept apart from ``runs/release.sha256``, which ``make signoff-eco2``
checks on builds without the grade. The integration notes give the grade's
clocks, power and threshold mix.

Earlier runs of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The working-build sign-off of run g950-1 had given ``SIGNOFF PASS`` with 30
checks passed, on a block that met setup at SS by 6.2 ps. Its figures are
given in run record signoff-7 beside that run's.

The grade's first two release runs did not release it. Run signoff-7,
``make signoff-g950 RECORD=1`` from a clean checkout of commit 0f292fc, gave
``SIGNOFF FAIL`` on ``rebuilt`` alone, because the committed models were
those of the working build of run g950-1, whose block had taken the other
cell mirroring (run record signoff-8). Its views were then committed. Run
signoff-8 on commit 90c76ee was stopped at detailed routing once its
placement had shown the other cell mirroring. Commit 5da9acd fixed the
grade's mirroring order, and run signoff-9, the same command on that commit,
released the grade.

Earlier releases under the grade's flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow scripts that 1.0, 1.1 and 1.2 share with the grade changed
(floorplan and placement for the copied pins, the view writer and
comparison, the power and clock checks, the timing ECO stage and the ECO
route check). 1.0's block, rebuilt with ``make final`` from committed files
of commit 0f292fc on the machine of run signoff-7, has the DEF digest of
release 1.0 (``runs/release.sha256``), and its global route, router passes
and final timing lines are those of run signoff-4.

After the grade's mirroring change (placement and tree scripts), 1.0 was
rebuilt again on that machine from commit f3f4af2. Placement came from
synthesis in release run signoff-9's clone, and the rest ran with ``make
build/bpu/5_groute.odb`` and ``make final``. Its placed, tree and
global-route databases equal those of the rebuild above, the router gave
signoff-4's passes, and its DEF has release 1.0's digest again (``make
release-digests``). 1.1's and 1.2's blocks were not rebuilt after the
changes then. Run rebuild-1 later rebuilt all four released blocks from
clean clones on the compact derivative's flow (commit aa07a0a), and every
DEF had its release's digest.

The grade against 1.0, 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's figures come from run signoff-7, the first complete release run,
and hold for the release run signoff-9, whose DEFs, views and 24 recorded
sign-off figures equal signoff-7's. The 1.0, 1.1 and 1.2 columns are those
of the figure tables of those releases. Where a figure comes from another
run, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 16 12 15 15 15 27

   * - figure
     - specification
     - 1.0 (run signoff-4)
     - 1.1 (run signoff-5)
     - 1.2 (run eco2-2)
     - grade (runs signoff-7, signoff-9)
   * - ``clk`` period
     - 1.176 ns, 1.052 ns for the grade
     - 1.176 ns
     - 1.176 ns
     - 1.176 ns
     - 1.052 ns
   * - setup at SS, ``clk``
     - met
     - +3.5 ps
     - +3.5 ps
     - +4.3 ps
     - +7.5 ps, into block-table bank 0's address
   * - setup at TT, FF
     - met
     - +268.3, +315.0 ps
     - +268.3, +315.0 ps
     - +252.6, +306.2 ps
     - +137.3, +186.4 ps
   * - hold at SS, TT, FF, ``func``
     - met
     - +24.5, +13.9, +6.0 ps
     - +24.5, +13.9, +6.0 ps
     - +24.1, +13.5, +5.8 ps
     - +33.6, +19.8, +9.4 ps (the same in ``shift``)
   * - ``clk`` insertion and skew at SS
     - at most 350 and 80 ps
     - 306.5, 52.6 ps
     - 306.5, 52.6 ps
     - 306.3, 52.4 ps
     - 314.0, 59.0 ps (``scripts/clock_check.sh``)
   * - clock-pin slew at TT
     - at most 60 ps
     - 49.9 ps
     - 49.9 ps
     - 49.5 ps
     - 46.8 ps
   * - SLVT share
     - at most 28% of cells
     - 3.1%
     - 3.1%
     - 2.9%
     - 3.3% (floorplan check)
   * - standard cells after scan
     - about 47,000
     - 44,650
     - 44,666
     - 44,666
     - 44,666
   * - cells placed after the tree and repair
     -
     - 45,582
     - 45,663
     - 45,663
     - 46,278
   * - hold buffers (tree, global route)
     -
     - 692
     - 692 (none added by the ECO)
     - 692
     - 704 (393, 311)
   * - utilization by sign-off
     - 54%, 3:2 outline
     - 55.7%
     - 55.7%
     - 55.7%
     - 56.1% (cell area 7,717.7 um2)
   * - ``clk`` endpoints at SS in 10 ps bins, 0 to 100 ps
     -
     - 1, 6, 31, 61, 69, 56, 150, 126, 249, 218 (``make paths`` on the
       rebuild of 1.0 in run signoff-7's clone, whose DEF equals release
       1.0's)
     - 1, 6, 31, 61, 69, 58, 146, 129, 250, 216
     - 1, 5, 78, 224, 319, 327, 278, 188, 150, 118
     - 2, 26, 144, 312, 442, 412, 347, 287, 214, 295 (before the swap 3, 28,
       40, 37, 43, 136, 232, 299, 431, 238)
   * - logic cells RVT, LVT, SLVT
     -
     - 876, 43,054, 90 (same rebuild)
     - 876, 43,135, 90
     - 39,347, 4,728, 26
     - 37,538, 6,962, 173 after the swap (888, 43,521, 264 before)
   * - logic leakage at TT (flow's tables)
     -
     - 57.84 uW (R 0.29, L 56.73, SL 0.83, same rebuild)
     - 57.89 uW
     - 10.92 uW
     - 15.68 uW after the swap (R 5.50, L 8.02, SL 2.15), 61.73 uW before
   * - leakage at TT by sign-off: macros, clock tree, logic
     -
     - 1,289.00, 66.76 uW, logic not split
     - 1,289.00, 66.76, 67.00 uW
     - 1,289.00, 66.76, 12.86 uW
     - 1,289.00, 67.82, 18.16 uW (logic R 6.29, L 9.35, SL 2.52)
   * - block leakage (``leakage_power_mw``)
     -
     - 1.423 mW
     - 1.423 mW
     - 1.369 mW
     - 1.375 mW
   * - total power of the workload
     -
     - 49.99 mW
     - 49.99 mW
     - 49.59 mW
     - 55.63 mW, with the SRAM powers of the grade's limits
   * - idle and partial-load power, measured at TT
     - at most 15% and 45%, at SS
     - 9.5%, 39.7%
     - 9.5%, 39.7%
     - 9.5%, 39.7%
     - 9.7%, 39.8% (1.344 and 5.505 of 13.829 mW, bench at 1.052 ns)
   * - idle and partial-load power at SS
     - at most 15% and 45%
     - 18.4% (over), 44.9%
     - 18.4% (over), 44.9%
     - 15.2% (over), 43.1%
     - 15.2% (over), 43.1% (1.794 and 5.090 of 11.800 mW, runs signoff-11 and signoff-12)
   * - static IR drop
     - at most 3%
     - 2.07%
     - 2.07%
     - 2.07%
     - 2.32% (16.2 mV)
   * - throughput in the full-load window, where no update writes the
       block table, and redirect
     - 1,000 per 1,000 cycles, at most 5
     - 1000, 4
     - 1000, 4
     - 1000, 4
     - 1000, 4 (bench at 1.052 ns)
   * - outline, pins, pin order
     - 1.0's
     -
     - frozen
     - frozen
     - frozen: 4 of 4 items passed, die 23,616 um2
   * - routing, DRC, LVS
     - no violation
     - none
     - none
     - none
     - router: no marker, DRC: no judged marker (50 of 247 windows), LVS
       passes
   * - constraint views
     - within 0.5 ps of the source at each corner
     - up to 1.6 ps (one file)
     - up to 1.6 ps (run sdc-views-1)
     - up to 1.6 ps (run eco2-2)
     - within 0.5 ps at SS, TT and FF in both modes (``make sdc-compare`` on
       the block of run signoff-7, 7.2 min)
   * - sign-off
     - SIGNOFF PASS
     - ``SIGNOFF PASS``, ``--release``: ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, ``--release``: ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, ``--release``: ``SIGNOFF PASS`` (run signoff-6)
     - ``SIGNOFF PASS`` (run signoff-9, ``lock`` not applicable there), the
       five project checks passed, ``--release``: ``SIGNOFF PASS`` (31
       checks passed, release flag set)

The 1.1 and 1.2 bins come from the swap stage's own timing of run eco2-2,
the grade's from its swap in run signoff-7 (``make paths`` on the swapped
block gives the same bins within one endpoint), and 1.0's from ``make
paths`` on the extracted block. The flow's leakage tables of 1.1 and 1.2
are those of run eco2-2 (``make leakage``). They weigh each cell's leakage
states by default activity, and sign-off's weigh them by the workload. The
swap leaves more logic on LVT and SLVT in the grade than in 1.2 (6,962 and
173 cells against 4,728 and 26), so the grade's logic leakage after the
swap is higher. Before the swap the grade had 31 endpoints under 20 ps at
SS against 7 in 1.1.

Logic cells by unit and threshold (RVT/LVT/SLVT), from the flow's leakage
tables (``make leakage``) of 1.0's rebuild and of the grade's block after
the swap in run signoff-7:

=================  =========================  =========================
unit               1.0                        grade
=================  =========================  =========================
``u_pred_queue``   2,574 (80/2,494/0)         2,567 (2,468/97/2)
``u_update``       12,266 (417/11,788/61)     12,516 (10,483/1,915/118)
``u_history``      9,330 (160/9,156/14)       9,483 (7,767/1,689/27)
``u_target``       5,188 (18/5,170/0)         5,048 (4,355/692/1)
``u_perceptron``   4,513 (11/4,500/2)         4,693 (3,739/947/7)
``u_block_table``  1,281 (0/1,281/0)          1,325 (617/707/1)
``u_control``      299 (6/293/0)              333 (301/32/0)
``u_regs``         2,054 (12/2,037/5)         2,067 (1,854/209/4)
top level          6,515 (172/6,335/8)        6,641 (5,954/674/13)
logic              44,020 (876/43,054/90)     44,673 (37,538/6,962/173)
clock tree         1,562                      1,605
=================  =========================  =========================

.. image:: images/bpu_g950_routed.png
   :alt: Routed grade

The picture is the grade's swapped block of run signoff-7
(``build/g950/swap/6_final.odb``, whose DEF equals that of release run
signoff-9), drawn by ``scripts/unit_picture.py`` in the colours of the
picture of 1.0's routed block (``doc/images/bpu_routed.png``). Its
thresholds are drawn in ``doc/images/bpu_g950_vt.png`` by
``scripts/vt_picture.py``. The LVT cells left gather in the middle column
and in the south-east, around the update queue and training.

Timing closure
~~~~~~~~~~~~~~

The grade closed at its clock with the flow of 1.0 and three settings of
``g950/config.mk``. A fourth, ``MIRROR = ordered``, fixes the order of the
cell mirroring in placement and the tree stage (run signoff-8) and gave the
same block as the tool's order had in run signoff-7. Synthesis at 1.052 ns
made the logic about 60 ps faster, and the repair after the tree and at
global route used SLVT and upsizing where the tree cost 140 ps.

Two more fixes were tried at global route and not kept. A later macro clock
(run g950-2) moved the S-stage paths by 20 ps but not the worst slack,
because repair stops at zero, and it cost 208 hold buffers and 12 ps of sink
spread. A 10 ps setup margin in both repairs (run g950-3) gave +3.1 ps at
global route against +0.5 ps, but it first stopped the stage with EST-0104,
now fixed, and was not routed.

In run g950-1 the routed block read -9.3 ps, and the timing ECO stage,
running on a block with a miss for the first time, repaired it by resizing.
In run signoff-7 global route read -26.5 ps on one clock-gating check and
the routed block +7.2 ps, so the ECO had nothing to resize. In both runs
the timing ECO stage mended one early clock sink, a register that the tree
builder had hung on an upper tree net. In run g950-1 it was 36 ps ahead of
the others, which broke the 80 ps skew limit at SS.

Release 1.4, the compact derivative
-----------------------------------

Version 1.4 is a compact derivative for cores that need less area. It
implements 1.1's function with ``IN_FLIGHT`` at 12, so ``ID`` reads
0x000C0101, with ``clk`` at 1.176 ns (850 MHz), in a 3:2 outline of its own
at 54% utilization of its scan netlist with its spares. Its ports are 1.0's,
on 1.0's edges, layers and pitch and in 1.0's order, and 700 spare cells in
38 clusters let a later fix be made by a change of metal alone. It is built
by ``make if12`` in ``build/if12/``, and 1.2's threshold swap runs on its
routed block in ``build/if12/swap/``. Release 1.4 is commit 5b0b2d2,
made by run signoff-10 (Release run below).

The limits of the derivative are ``signoff/bpu_if12.limits.toml``, the
specification's with a size ceiling of 78,000 cells and a die-area goal of
at most 22,000 um2. Its constraints are ``constraints/func.sdc`` and
``constraints/shift.sdc``, unchanged. Its sign-off configuration,
``signoff/bpu_if12.toml``, holds the locked limits and the derivative's
feed points (``signoff/bpu_if12.sources.toml``, from its own floorplan by
``make if12-feed-points``), and keeps ports and pin order against 1.0's
placed database. ``make signoff-if12`` builds the derivative and that
database from committed files and signs off.

Views
~~~~~

The views are built into ``build/if12/swap/views/``. The abstract, timing
models, constraint views and spare inventory are committed under
``views/if12/``.

================================  =====================================================
view                              make target
================================  =====================================================
all views of the derivative       ``make if12``
GDS, LEF, Liberty, netlists,      ``build/if12/swap/views/`` (``bpu.gds``, ``bpu.lef``,
SPEF                              ``bpu_ss.lib``, ``bpu_ff.lib``, ``bpu.v``,
                                  ``bpu_pg.v``, ``bpu.spef``)
SDC, one for each mode and        ``bpu_func_ss.sdc``, ``bpu_func_tt.sdc``,
corner                            ``bpu_func_ff.sdc``, and the same for ``shift``
spare inventory                   ``make GRADE=if12 OUT=build/if12/swap``
                                  ``SPARE_DB=build/if12/swap/6_final.odb``
                                  ``spare-inventory`` (``views/if12/bpu_spares.rpt``)
================================  =====================================================

``make sdc-compare GRADE=if12 OUT=build/if12/swap ECO_FINAL=1
COMPARE_VIEWS=views/if12`` found every figure of the six constraint views
within 0.5 ps of its source at its corner (run if12-2, 4.3 min). Each
constraint view serves one corner: use the view of the corner that you time.
The views of the release run equal the committed ones except that four of
them (TT and FF) list the three derates of each SRAM library in the other
order (run signoff-10); sorted, they are equal.

Spare cells
~~~~~~~~~~~

A grid cluster holds 19 cells (2.16 um2), a channel cluster 8 (0.61 um2).
Every spare is LVT and fixed, the gates and ties carry ``dont_touch``, and
the two flops of a grid cluster are clocked from the nearest clock gate on
``clk`` other than the macro gate, all of which are off in the idle window.
Inputs of NAND, OAI and XNOR gates are tied high and every other input low,
and outputs are left open. The spare flops are ``SDFHx1`` with D, SI and SE
tied low, and they stay off the scan chains.

===========  =====  ==========  ============  ===============
master       cells  area (um2)  grid cluster  channel cluster
===========  =====  ==========  ============  ===============
``INVx1``    74     3.24        2             1
``BUFx2``    38     2.77        1             1
``NAND2x1``  74     6.47        2             1
``NOR2x1``   74     6.47        2             1
``AOI21x1``  38     4.43        1             1
``OAI21x1``  38     4.43        1             1
``OAI22x1``  36     5.25        1             0
``XOR2x2``   36     5.77        1             0
``XNOR2x2``  36     5.77        1             0
``SDFHx1``   72     26.24       2             0
``TIEHIx1``  74     3.24        2             1
``TIELOx1``  110    4.81        3             1
total        700    78.91       19            8
===========  =====  ==========  ============  ===============

The spares take 1.19% of the 6,626 um2 of standard cells.

The 36 grid clusters stand on a 23 um grid centred on the core (8 columns
and 6 rows, 12 points on macros and channel blockages dropped), and one
channel cluster stands at mid-height beside each block-table bank, at
(21.38, 59.28) and (157.72, 59.28) um. ``views/if12/bpu_spares.rpt``
(generated by ``scripts/spare_inventory.tcl``) gives every cluster with its
place and the clock gate of its flops. ``make spare-coverage`` measured
every standard cell of the swapped block within 19.79 um of a cluster.

Known limits
~~~~~~~~~~~~

The known limits of 1.2 hold for the derivative, with these changes:

* Setup at SS is met by 14.5 ps (runs if12-2 and signoff-10), into the
  address of block-table bank 0 from ``redirect_sampled``.
* The derivative's vectors at depth 12 (``tests/cases/if12/``) send updates
  and redirects on tags 12 to 15 in ``scn_ooo``, and the mutant that these
  catch (bit 0 of ``IN_FLIGHT`` in the update window check) is caught only
  because simulation reads 0 from a checkpoint beyond the depth.
* ``rtl`` does not prove every compare point: two to three of the 28,833
  rest on 20,000 random cycles, and which ones differs between runs
  (``u_update.drops_pending[1]`` and ``[3]`` in run if12-2;
  ``drops_pending[2]``, ``[3]`` and ``[4]`` in both sign-off runs of run
  signoff-10).
* The constraint view writer (``flow/sdc_view.tcl``) keeps the timer's
  order of the SRAM libraries' derate lines, which changed between run
  if12-2 and run signoff-10 in four of the six views.
* The spares are placed, tied, fixed and inventoried, but no metal-only ECO
  script has used them yet.
* The DRC deck runs on 47 of the derivative's 234 windows (run
  signoff-10), so the rest of the layout is not checked for DRC.
* The blocks of 1.0 to 1.3 rebuild as released on the derivative's flow
  (run rebuild-1, commit aa07a0a).
* Idle standard-cell power at SS is 14.8% of full load (1.439 of 9.729 mW),
  within the specification's 15% by 0.21 points, and partial load 43.1%
  (run signoff-11, after the release), so 1.0's to 1.2's misses of the idle
  limit do not hold for the derivative.

Release run
~~~~~~~~~~~

Release 1.4 is commit 5b0b2d2, released by run signoff-10. ``make
signoff-if12`` builds the derivative with ``make if12``, also builds 1.0's
placed database as the frozen start of its ports and pin order, and signs
off the derivative. From a clean checkout of that commit, with an empty home
folder, an empty ``build/`` and a read-only copy of the locked limits beside
it, ``make signoff-if12 RECORD=1`` gave ``SIGNOFF PASS`` on
``signoff/bpu_if12.toml`` with 30 checks passed (``lock`` among them;
antenna, levels, faults and record not applicable), the project's five
checks passed and ``runs/signoff.csv`` unchanged, in 1 hour and 39 minutes
at 12 threads. ``signoff run signoff/bpu_if12.toml --release`` from the
same checkout then gave ``SIGNOFF PASS`` with 31 checks passed (antenna,
levels and faults not applicable), with ``record`` comparing 26 figures
with ``runs/signoff.csv`` (26 of 26), the release flag set in its report
and no check left out.

The release run's DEFs before and after the swap equal those of the working
build of run if12-2, its abstract and timing models equal the committed
files, and its spare inventory equals ``views/if12/bpu_spares.rpt``, so the
figures below, taken from run if12-2, hold for the release. The swapped
block's DEF digest is in ``runs/release-if12.sha256``, and ``make
release-digests RELEASE_DIGESTS=runs/release-if12.sha256`` compares it.

The derivative against 1.0 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's figures come from run if12-2 (working build, commit
e535b9f) and hold for release run signoff-10, whose DEFs, abstract, timing
models and 24 recorded sign-off figures equal if12-2's. The 1.0 and 1.2 columns are those of the figure tables of those
releases.

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 18 32

   * - figure
     - specification
     - 1.0 (run signoff-4)
     - 1.2 (runs eco2-2, signoff-6)
     - 1.4 (runs if12-2, signoff-10)
   * - setup at SS, ``clk`` 1.176 ns
     - met
     - +3.5 ps
     - +4.3 ps
     - +14.5 ps, into block-table bank 0's address
   * - setup at TT, FF
     - met
     - +268.3, +315.0 ps
     - +252.6, +306.2 ps
     - +198.2, +278.7 ps
   * - hold at SS, TT, FF, ``func``
     - met
     - +24.5, +13.9, +6.0 ps
     - +24.1, +13.5, +5.8 ps
     - +30.2, +16.1, +7.0 ps (``shift``: +35.4, +19.2, +9.7 ps)
   * - ``clk`` insertion and skew at SS
     - at most 350 and 80 ps
     - 306.5, 52.6 ps
     - 306.3, 52.4 ps
     - 302.4, 44.2 ps (``scripts/clock_check.sh``)
   * - clock-pin slew at TT
     - at most 60 ps
     - 49.9 ps
     - 49.5 ps
     - 49.7 ps
   * - standard cells after scan
     - about 47,000 at 16
     - 44,650
     - 44,666
     - 39,168 (38,525 estimated at 12 in run in-flight-size)
   * - cells placed after the tree and repair
     -
     - 45,582
     - 45,663
     - 40,809, with 700 spares
   * - hold buffers (tree, global route)
     -
     - 692
     - 692
     - 693 (380, 313)
   * - utilization
     - 54%, 3:2 outline
     - 55.7%
     - 55.7%
     - 55.5% (cell area 6,626 um2), 53.9% at the floorplan
   * - core and die
     - 3:2 at 54%; die at most 22,000 um2 for 1.4
     - 182.574 x 122.040 um, 23,616 um2
     - the same
     - 174.798 x 116.640 um, 21,666 um2 (1,950 um2 or 8.3% less)
   * - ``clk`` endpoints at SS in 10 ps bins, 0 to 100 ps
     -
     - 1, 6, 31, 61, 69, 56, 150, 126, 249, 218
     - 1, 5, 78, 224, 319, 327, 278, 188, 150, 118
     - 0, 3, 130, 198, 257, 382, 348, 211, 175, 149 (before the swap 0, 3,
       15, 27, 125, 124, 115, 120, 185, 265)
   * - logic cells RVT, LVT, SLVT
     -
     - 876, 43,054, 90
     - 39,347, 4,728, 26
     - 35,272, 4,182, 18 after the swap (848, 38,552, 72 before), the 628
       spare gates and ties on LVT among them
   * - SLVT share of all cells
     - at most 28%
     - 3.1%
     - 2.9%
     - 2.8% (floorplan check)
   * - leakage at TT by part (flow's tables): macros, clock tree, logic
     -
     - 1,289.00 uW, logic 57.84 uW
     - logic 10.92 uW
     - 1,289.00, 36.64, 9.55 uW after the swap (logic 51.03 uW before)
   * - block leakage (``leakage_power_mw``)
     -
     - 1.423 mW (grade's comparison table; run signoff-4 did not record it)
     - 1.369 mW
     - 1.355 mW
   * - total power of the workload
     -
     - 49.99 mW
     - 49.59 mW
     - 49.14 mW
   * - idle and partial-load power, measured at TT
     - at most 15% and 45%, at SS
     - 9.5%, 39.7%
     - 9.5%, 39.7%
     - 9.7%, 39.9% (1.111 and 4.572 of 11.460 mW)
   * - idle and partial-load power at SS
     - at most 15% and 45%
     - 18.4% (over), 44.9%
     - 15.2% (over), 43.1%
     - 14.8%, 43.1% (1.439 and 4.190 of 9.729 mW, run signoff-11)
   * - static IR drop
     - at most 3%
     - 2.07%
     - 2.07%
     - 1.98% (13.8 mV)
   * - throughput in the full-load window, where no update writes the
       block table, and redirect
     - 1,000 per 1,000 cycles, at most 5
     - 1000, 4
     - 1000, 4
     - 1000, 4
   * - ports, pin order
     - 1.0's
     -
     - frozen
     - frozen: ports and pin order, 2 of 2 items
   * - routing, DRC, LVS
     - no violation
     - none
     - none
     - none (DRC on 47 of 234 windows, run signoff-10)
   * - sign-off
     - SIGNOFF PASS
     - ``SIGNOFF PASS``, ``--release``: ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, ``--release``: ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` on the working build and in release run signoff-10,
       five project checks passed, ``--release``: ``SIGNOFF PASS``

Logic cells by unit and threshold after the swap (RVT/LVT/SLVT), from the
flow's leakage tables of run if12-2. The spare gates and ties count under
the top level.

=================  ============================
unit               1.4
=================  ============================
``u_pred_queue``   2,116 (2,094/22/0)
``u_update``       11,126 (10,244/870/12)
``u_history``      7,599 (6,898/698/3)
``u_target``       4,508 (4,188/320/0)
``u_perceptron``   4,464 (3,873/591/0)
``u_block_table``  1,196 (883/313/0)
``u_control``      301 (277/24/0)
``u_regs``         2,044 (1,888/153/3)
top level          6,118 (4,927/1,191/0)
logic              39,472 (35,272/4,182/18)
clock tree         1,337
=================  ============================

.. image:: images/bpu_if12_routed.png
   :alt: Routed derivative

The picture is the derivative's swapped block of run if12-2
(``build/if12/swap/6_final.odb``), drawn by ``scripts/unit_picture.py`` in
the colours of 1.0's picture, with the 700 spare cells marked in black.
