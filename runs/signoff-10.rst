Sign-off 10: release 1.4, the compact derivative
================================================

Run signoff-10 is the release run of version 1.4, the compact derivative
(``IN_FLIGHT`` 12, its own outline, 700 spare cells). It is ``make
signoff-if12 RECORD=1`` on a fresh clone of commit 5b0b2d2, with an empty
home folder and an empty ``build/``, at 12 threads, on the machine of run
if12-2 (AMD EPYC, 15 cores, 47 GB), with a read-only copy of the
specification's locked limits beside the clone, where ``lock`` looks for
them, and nothing else running. The command line was::

   env -i PATH="$PATH" HOME=<empty folder> FLOW_HOME=$FLOW_HOME PDK_ROOT=$PDK_ROOT \
     PYTHON_EXE=$PYTHON_EXE bash -c 'make signoff-if12 RECORD=1'

Commit 5b0b2d2 holds the derivative's flow of commit aa07a0a (later
commits change records and documents only) and the views of run if12-2
under ``views/if12/``.

The verdict was **``SIGNOFF PASS``** on ``signoff/bpu_if12.toml``, with 30
checks passed (antenna, levels, faults and record not applicable), and the
project's five checks passed. Then ``signoff run signoff/bpu_if12.toml
--release`` from the same checkout gave **``SIGNOFF PASS``** with 31
checks passed and the release flag set (see Release below). Release 1.4 is
therefore commit 5b0b2d2.

The run decided the following:

* The derivative's flow from a clean checkout gives the working build of
  run if12-2: the DEFs before and after the threshold swap have the same
  SHA-256 digests, and the placed and tree databases the same MD5 digests.
* Its abstract and both timing models equal the committed files under
  ``views/if12/``, so ``rebuilt`` passed. Four of the six constraint views
  differ from the committed ones in the order of six lines (below).
* 1.0's placed database, the derivative's ``[frozen]`` start, has the MD5
  digest ``04eeee14cf54f7b611426cb957ca3336`` of release run signoff-9's.

Stages
------

=========================  ========  ==============================================
stage                      time      result
=========================  ========  ==============================================
synthesis, scan            1.1 min   39,168 cells, 9,078 scan flops, 61 clock gates
floorplan                  0.8 min   core 174.798 x 116.640 um, die 179.118 x
                                     120.960 um, 396 pins mapped from
                                     ``views/bpu.lef``, 38 spare clusters planned
place, stitch              3.8 min   42,426 instances after repair
tree                       2.7 min   setup +8.2 ps, hold -2.9 ps (met after the
                                     repair at global route), 40,493 cells
global route               5.0 min   no overflow, setup +1.0 ps at SS, hold +10.0 ps
                                     at FF
detailed route             37.1 min  0 violations (passes 14,580, 1,798, 949, 26, 8,
                                     7, 0)
timing ECO                 17.5 min  -5.6 to +12.6 ps, 1 cell added, ECO route clean
                                     at its 5th check (9, 6, 2, 2, 1, 0 markers)
final                      1.1 min   setup +12.6 ps, hold +7.3 ps at FF
threshold swap             2.8 min   34,476 cells resized, +14.53 ps, 628 spare gates
                                     and ties left out by ``ECO2_SKIP``
final to views, leakage    9.0 min   final of the swapped block (104 s), GDS,
                                     abstract, two timing models, six SDC views,
                                     leakage tables
1.0's frozen start         6.4 min   beside the derivative, 47,082 instances placed
sign-off tool              11.0 min  ``SIGNOFF PASS``
project's five checks      18.8 min  5 passed, one after another, beside the tool
                                     (power 721 s)
=========================  ========  ==============================================

The run started at 00:03 and ended at 01:42 UTC (1 hour 39 minutes): the
derivative's stages to its views and leakage tables took 4,840 s (``if12:
built in 4840 s``, to 01:24), and sign-off the rest (01:24 to 01:42). The stage times are the flow's
own (``flow: ... done in``); the row of the final stage to the views is the
difference between the build's total and the other stages, and the sign-off
rows come from the sign-off script's summary.

The block
---------

The logs of every stage from synthesis to the final stage (``1_synth`` to
``6_final``) equal those of run if12-2's working build once lines with
times and memory are taken out (``diff``, no line differs). The working
build's ECO log is that of its second attempt (run if12-2, Timing ECO), and
this run repeated that attempt at its first try, because
``ECO_ROUTE_CHECKS`` 8 was in the settings from the start.

The DEF files have the SHA-256 digests of the working build's:

.. code-block:: text

   5c70489aefd20576e283bf9b132582610ab9fca8477fc85e07fd7c98649776b4  build/if12/6_final.def
   cd9f637f6c2d20466ea9ae8a06d134fb77cce9f98ec9e0ab4327f4767936a09e  build/if12/swap/6_final.def

The swapped block's digest is committed in ``runs/release-if12.sha256``;
``make release-digests RELEASE_DIGESTS=runs/release-if12.sha256`` compares
a build with it.

``RECORD=1`` rewrote the derivative's 24 rows of ``runs/signoff.csv``
unchanged (the clone's ``git status`` was clean after the run), so every
recorded figure of the block equals run if12-2's. Among the figures of this
run: setup +14.535 ps and hold +6.947 ps (FF, ``shift``), die 21,666 um2,
cell area 6,626 um2, 49.135 mW of workload power, 1.355 mW of leakage at TT,
static drop 1.98%. The project's checks gave utilization 55.5% and SLVT
2.8% of cells (floorplan), ``clk`` insertion 302.4 ps and skew 44.2 ps at
SS (clocks), the reset X-check passed, the scan shift through all eight
chains passed, and idle and partial load came to 9.69% and 39.90% of full
load (power).

After the run, on the release build: ``make GRADE=if12 spare-inventory
SPARE_DB=build/if12/swap/6_final.odb`` gave an inventory equal to
``views/if12/bpu_spares.rpt`` line for line (700 spare cells in 38
clusters, 78.9 um2, 1.19% of 6,626.0 um2 of standard cells), and ``make
GRADE=if12 spare-coverage`` with the same database measured 44,398 cells,
every one within 25 um of a cluster, the farthest 19.79 um from cluster
c22.

Constraint views
----------------

``bpu.lef``, ``bpu_ss.lib`` and ``bpu_ff.lib`` under
``build/if12/swap/views/`` equal the committed files (``cmp``), as do
``bpu_func_ss.sdc`` and ``bpu_shift_ss.sdc``. The other four SDC views
(``func`` and ``shift`` at TT and FF) differ from the committed ones only
in the order of the six ``set_timing_derate`` lines of the two SRAM
libraries: the timer wrote ``fakeregfile_64x64``'s three lines first in one
build and ``fakeram_256x128``'s in the other. Sorted, each file equals its
committed copy. The order follows the timer's own iteration over the
libraries, which is not the design's; the committed views of the grade show
both orders too. The constraints that the views state are the same, and
sign-off's ``rebuilt`` compares only the abstract and the timing models.
This is listed as open in the release notes: the view writer
(``flow/sdc_view.tcl``) does not put these lines in a fixed order.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  bench        16 of 16 items passed, 113 s
   PASS  macros       11 of 11 items passed, 115 s
   PASS  crossings    8 of 8 items passed, 115 s
   PASS  parasitics   3 of 3 items passed, 128 s
   PASS  electrical   13 of 13 items passed, 130 s
   PASS  frozen       2 of 2 items passed
   PASS  slack        36 of 36 items passed, 135 s
   PASS  corners      11 of 11 items passed, 137 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  lvs          7 of 7 items passed, 213 s
   PASS  constrained  19 of 19 items passed, 296 s
   PASS  exceptions   3 of 3 items passed, 296 s
   PASS  clocks       16 of 16 items passed, 296 s
   PASS  sdc          21 of 21 items passed, 296 s
   PASS  routing      6 of 6 items passed, 385 s
   PASS  power        4 of 4 items passed, 474 s
   PASS  gatesim      24 of 24 items passed, 518 s
   PASS  drc          3 of 3 items passed, 560 s
   PASS  rtl          7 of 7 items passed, 603 s
   PASS  mutants      2 of 2 items passed, 610 s
   PASS  ir           2 of 2 items passed, 654 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpu_if12: 30 passed; not applicable: antenna, levels, faults, record

   pass  signoff run, SIGNOFF PASS (661 s)
   pass  floorplan (22 s)
   pass  clocks (227 s)
   pass  xcheck (14 s)
   pass  scan (141 s)
   pass  power (721 s)
   6 passed, 0 failed

``lock`` passed here, because the clone had the read-only copy of the
locked limits beside it. The script's summary printed no time for
``frozen``.

Release
-------

``signoff run signoff/bpu_if12.toml --release --out
build/signoff-release-if12`` from the same checkout, with the same empty
home folder and the same copy of the locked limits, ran from 01:48:39 to
02:00:02 UTC (11.4 minutes), with nothing else running. It ran every check
again on the derivative's block, compared the run's figures with
``runs/signoff.csv``, and gave:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  bench        16 of 16 items passed, 95 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  macros       11 of 11 items passed, 115 s
   PASS  crossings    8 of 8 items passed, 126 s
   PASS  parasitics   3 of 3 items passed, 131 s
   PASS  electrical   13 of 13 items passed, 131 s
   PASS  slack        36 of 36 items passed, 138 s
   PASS  corners      11 of 11 items passed, 141 s
   PASS  frozen       2 of 2 items passed, 143 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  lvs          7 of 7 items passed, 249 s
   PASS  clocks       16 of 16 items passed, 345 s
   PASS  exceptions   3 of 3 items passed, 345 s
   PASS  constrained  19 of 19 items passed, 346 s
   PASS  sdc          21 of 21 items passed, 346 s
   PASS  rtl          7 of 7 items passed, 375 s
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed, 534 s
   PASS  drc          3 of 3 items passed, 583 s
   PASS  mutants      2 of 2 items passed, 597 s
   PASS  gatesim      24 of 24 items passed, 598 s
   PASS  ir           2 of 2 items passed, 673 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS bpu_if12: 31 passed; not applicable: antenna, levels, faults

Its ``report.json`` has the release flag set and no check left out
(``not_run`` is empty). Its figures line gives setup 14.535 ps and hold
6.947 ps, 49.135 mW of workload power, 6,626 um2 of cell area and 21,666
um2 of die; the bench gave 1,000 blocks per 1,000 cycles and a redirect in
4 cycles. The kit has no antenna rules, the block holds no hardened block
for ``levels``, and the derivative's configuration plants no fault. Among
the tool's notes: the size check counts 35,720 of the 78,000 cells planned;
the DRC deck ran on 47 of the die's 234 windows (30,273 markers in 19 rules
that stock blocks break too, not judged); 3 of 28,833 compare points of
``rtl`` (``u_update.drops_pending[2]``, ``[3]`` and ``[4]``) rest on 20,000
random cycles rather than a proof; paths and power through the SRAM macros
rest on their typical-only views; the mutant check's survivors were one
clock-gate inversion (survivor 10, in ``bpu_clock_gate.sv``) and one stuck
term in ``bpu_update.sv`` (survivor 95), within its bar.

Open after the run
------------------

* The four TT and FF constraint views are written with the SRAM derate
  lines in an order that can change from one build to the next; their
  content is the same.
* Setup at SS is met by 14.5 ps on the derivative (3.5 ps on 1.0 and 1.1,
  4.3 ps on 1.2, 7.5 ps on the grade).
* No metal-only ECO script uses the spares yet; they are placed, tied,
  fixed and inventoried, and this run's inventory equals the committed one.
* The DRC deck judges 47 of the die's 234 windows, and the SRAM views are
  typical only.
