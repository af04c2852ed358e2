Periclase-BPU release 1.0
=========================

Release 1.0 hands the ``bpu`` block, the block-ahead branch prediction unit
of the server core, to core integration as one flat hard macro in ASAP7. The
block runs its core clock ``clk`` at 850 MHz and its AHB-Lite slave on
``hclk`` at 400 MHz, and contains ten SRAM macros. How to place, connect,
time and power it is described in the integration notes.

Handed-over views
-----------------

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
------------------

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
------------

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
* Setup inside the block is met by 3.5 ps at SS. The worst path ends at the
  read address of a perceptron macro, whose setup comes from its typical
  view with a 10% derate.
* The ECO stage repairs a routed block, but its detailed route had not yet
  ended on one at this release, so a late fix cost a new route from global
  routing. The route of ECO 1.1 now serves it (see below).

Release run
-----------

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

The views that the run built are the ones committed under ``views/``, and
sign-off's ``rebuilt`` check passed 3 of 3. The figures of the integration
notes were printed from this run's build. The run is described in
``runs/signoff-4.rst``.

Commits after the release change the testbench, the test cases and the
documents only. The testbench of commit a3d5514 starts two runs from a
random state, repeats every reset offset of ``reset_transfer`` at three
``hclk`` phases and checks the slot 0 row clear. The release run did not read
it.

Release 1.1
-----------

Release 1.1 adds the read-only ``ID`` register at 0x030 (0x00100101: minor
and major revision 1, ``IN_FLIGHT`` 16 in bits 20 to 16). Its RTL and
testbench changes are the patches ``eco/eco1_rtl.patch`` and
``eco/eco1_tb.patch``, and the block is 1.0's routed block with a
functional ECO (``make eco1``). Pins, outline, clock tree and the placement
of every 1.0 cell are kept. Reads of ``ID`` answer OKAY with no wait state,
also while the core is in reset, writes answer ERROR, and every address
above 0x030 answers ERROR.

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

The known limits of 1.0 hold for 1.1 as well. The ECO route holds the nets
that it does not route as special wiring, which the router does not judge
for corner spacing, so it checks the spliced block with the router's
checker and routes again where markers are found (run eco-7).

Release 1.1 is commit e941e1b, released by run signoff-5. From a clean
checkout of that commit, with an empty home folder and an empty
``build/``, ``make signoff RECORD=1`` gave ``SIGNOFF PASS`` on
``signoff/bpu.toml`` and on ``signoff/bpu_eco1.toml``, 30 checks passed on
each, with the project's five checks passed on both blocks.
``signoff run signoff/bpu_eco1.toml --release`` from the same checkout then
gave ``SIGNOFF PASS`` with 31 checks passed (antenna, levels and faults not applicable). Both configurations judge the
specification's limits in ``signoff/bpu.limits.toml``; the ECO's
configuration adds its ``[frozen]`` table and goals (cells added at most
118, removed at most 26, none moved or resized, nets rerouted at most 278;
the run gave 107, 26, 0, 0 and 239). The ECO block of run signoff-5 equals
that of run eco-7, and its built abstract and models equal those under
``views/eco1/``.

Version 1.2
-----------

Version 1.2 recovers leakage on the routed block of release 1.1 by a
threshold swap (``make eco2``): 38,535 cells change between their RVT, LVT
and SLVT twins, which share footprint, pins and metal. No cell moves, no
wire or via changes, and the function, pins, outline and clock tree are
1.1's. The logic leakage at TT falls from 67.0 to 12.9 uW, and the block's
leakage from 1.423 to 1.369 mW, most of which is the macros' 1.289 mW.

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

The known limits of 1.1 hold for 1.2, with these additions:

* The view SDC files time ``shift`` mode within 1.6 ps of
  ``constraints/shift.sdc``, not within 0.5 ps, because the constraints
  take another reference register for ``clk`` at each corner when they
  are read at one corner alone. ``func`` agrees within 0.2 ps.
* Leakage at SS and FF is an estimate from the flow's power report with
  default activity and the macros' typical views. Sign-off's figure is at
  TT.
* The swap moved the clock arrival of swapped registers by their clock pin
  capacitance only. Setup at SS is +4.3 ps and hold at FF +5.8 ps, against
  +3.5 and +6.0 ps in 1.1.

Release 1.2 is commit a35d1d2, released by run signoff-6. From a clean
checkout, ``make signoff RECORD=1`` gave ``SIGNOFF PASS`` on
``signoff/bpu_eco2.toml`` with 30 checks passed, and the project's five
checks passed, after the same verdicts on 1.0 and 1.1, in 3 hours and
10 minutes; ``signoff run signoff/bpu_eco2.toml --release`` then gave
``SIGNOFF PASS`` with 31 checks passed and the release flag set. The views
that the run built equal the committed ones under ``views/eco2/``.

Version 1.3, the 950 MHz grade
------------------------------

Version 1.3 is a faster grade of the same block for cores that run faster.
It implements 1.1's function (``ID`` reads 0x00100101) anew with ``clk`` at
1.052 ns (950.6 MHz) in 1.0's outline, with the pins that 1.0 shipped, so it
drops into 1.0's place. Every other figure of the specification holds, and
the port budgets stay the specification's in ns. 1.2's threshold swap runs
on the grade's routed block, so LVT and SLVT stay only where timing needs
them.

The limits of the grade are ``signoff/bpu_g950.limits.toml``, the
specification's with ``clk`` at 1.052 ns and the SRAM powers for static drop
scaled to 950 MHz (4.5 and 1.7 mW). Its constraints are ``g950/func.sdc``,
generated from ``constraints/func.sdc`` by ``make g950-sdc`` with the core
period, the reset bound and both crossing bounds at 1,052 ps, and
``constraints/shift.sdc``.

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

The known limits of 1.2 hold for the grade, with these changes:

* Setup at SS is met by 7.5 ps in runs signoff-7 and signoff-9, into the
  address of block-table bank 0 (6.2 ps in run g950-1, on the S stage into
  a perceptron macro's read address).
* The grade's placement and tree stages mirror cells in an order set by the
  design (``flow/mirror.tcl``), because the tool's step takes nets in an
  order that follows memory addresses and parted two release runs of one
  commit (runs signoff-7 and signoff-8). With it, release run signoff-9
  rebuilt run signoff-7's block and views exactly. Whether any later stage
  takes an order from memory addresses is not known.
* Each constraint view serves one corner. Use the view of the corner that
  you time.
* The grade's timing ECO stage gave one register a delay buffer in front of
  its clock pin, because the tree builder had hung it on an upper tree net
  (36 ps ahead of the next sink in run g950-1).

Release 1.3 is commit 5da9acd, released by run signoff-9. From a clean
checkout with an empty home folder and build folder, ``make signoff-g950
RECORD=1`` gave ``SIGNOFF PASS`` on ``signoff/bpu_g950.toml`` with 29 checks
passed (``lock`` not applicable, as no copy of the locked limits stood
beside the clone), and the project's five checks passed, in 2 hours and 14
minutes; ``signoff run signoff/bpu_g950.toml --release``, with a read-only
copy of the locked limits beside the checkout, then gave ``SIGNOFF PASS`` with 31 checks
passed, ``lock`` among them, and the release flag set.
The views that the run built equal the committed ones under
``views/g950/``, and the swapped block's DEF digest is in
``runs/release-g950.sha256``. The working-build sign-off of run g950-1 had given
``SIGNOFF PASS`` with 30 checks passed; release runs signoff-7 (``rebuilt``
failed against the working build's models) and signoff-8 (stopped at
detailed routing) did not release the grade.
