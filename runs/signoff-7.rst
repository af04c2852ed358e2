Sign-off 7: first release run of the 950 MHz grade
===================================================

Run signoff-7 is the first complete release run of version 1.3, the 950 MHz
grade. It is ``make signoff-g950 RECORD=1`` on a fresh clone of commit
0f292fc, with an empty home folder and an empty ``build/``, at 12 threads,
with nothing else running on the machine. ``make signoff-g950`` builds the
grade from synthesis to its views (``make g950``), builds 1.0's placed
database beside it as the frozen start, and signs the swapped block off
with ``signoff/bpu_g950.toml`` and the project's five checks.

The verdict was **``SIGNOFF FAIL``**: 29 checks passed and one failed,
``rebuilt``, because the timing models that this run built differ from
the committed ones under ``views/g950/``. The project's five checks passed.
``signoff run signoff/bpu_g950.toml --release`` was therefore not run, and
version 1.3 is not released by this run.

The run ran on a machine that had replaced the one of runs g950-1 to
g950-3 and signoff-6 (AMD EPYC, 15 cores, 47 GB). It decided the following:

* The grade's flow does not give the same block on this machine as on the
  earlier one. Placement and the clock tree printed the lines of run
  g950-1 to the last digit; global route read another slack before repair,
  and from there the block differs (see The block below).
* The committed views of a block are bound to the machine kind that built
  them, which ``rebuilt`` found: the abstract is equal, and 689 entries of
  the FF model and 766 of the SS model differ by more than 1%.
* Every other check of the grade passed on a block built from committed
  files: setup at SS +7.5 ps, hold +9.4 ps at FF, skew 59.0 ps at SS, IR
  drop 2.32%, idle 9.7% and partial load 39.8% of full load.

An earlier start of the same command on the same commit, on the earlier
machine, was ended by that machine's stop in the final stage of the grade,
after about 1 hour and 40 minutes. While it ran, its placement, tree,
global route, route and timing ECO lines equalled those of run g950-1
(global route +0.5 ps, ECO after slow +6.7 ps). Its logs were lost with
that machine, and it decided nothing else. The start before it, on commit
61a205f, was stopped after about four minutes, because from a clean
checkout the shell could not create ``build/g950-start.out`` and 1.0's
placement would not have run; commit 0f292fc creates ``build/`` first.

Later finding
-------------

Run signoff-8, on this machine, gave run g950-1's block from the same
inputs, so the difference reported below is between runs, not between
machine kinds. The two runs part in placement, where the tool's cell
mirroring took nets in an order that follows memory addresses and two cells
got another orientation (run record signoff-8, Cause). The statements below
that the flow differs between machine kinds, and that views are bound to
the machine kind that built them, are withdrawn; the rest stands as run.

Stages
------

=========================  ========  ==============================================
stage                      time      result
=========================  ========  ==============================================
synthesis, scan            2.0 min   44,666 cells, logic mapped at 1,052 ps
floorplan, place           10.1 min  396 pins copied, utilization 53.6%
stitch, tree               6.9 min   setup +2.9 ps, hold +1.7 ps (lines of g950-1)
global route               9.7 min   no overflow, setup -26.5 ps at SS (one endpoint)
detailed route             73.5 min  0 violations
timing ECO                 21.5 min  +7.2 ps before and after, 1 delay buffer
final                      2.1 min   setup +7.2 ps, hold +28.0 ps at SS
threshold swap             5.9 min   36,739 cells resized, +7.45 ps
final, GDS, views          7.5 min   13 files
leakage tables             4 min     before and after the swap
1.0's frozen start         12.7 min  beside the grade, 47,082 instances placed
sign-off tool              16.3 min  ``SIGNOFF FAIL``: rebuilt
project's five checks      28.8 min  5 passed (one after another, beside the tool)
=========================  ========  ==============================================

The run started at 08:21 and ended at 11:15 UTC (2 hours 54 minutes):
the grade's stages to its views from 08:21 to 10:39, its leakage tables to
about 10:43, and sign-off from 10:43 to 11:15. The stage times up to the
timing ECO and the final stage are the flow's own (``flow: ... done in``);
the swap and the views are timed by their databases' file times, and the
sign-off rows come from the sign-off script's summary.

Readers of the grade's constraints
----------------------------------

The run record of g950-1 lists which readers named the grade's SDC or
period in their logs. With commit 61a205f every flow stage that reads
timing names them; these lines of this run show each:

=========================  ==================================================================
reader                     log line
=========================  ==================================================================
synthesis                  ``synth: logic mapped at a clock period of 1052 ps``
placement and its report,  ``constraints: g950/func.sdc, clk 1052.0 ps, hclk 2500.0 ps``
tree, global route,        (once in each log: ``3_place``, ``4_cts``, ``5_groute``,
detailed route, ECO,       ``5_route``, ``5_eco``, ``6_final`` and the swap's)
final
view writer                ``sdc_view: func from g950/func.sdc at ss`` (and at tt, ff)
timing models              ``sed '/^[[:space:]]*set_driving_cell/d' g950/func.sdc > build/g950/swap/model.sdc``
power script               ``power: first run, +test=workload +seed=1 +period_ns=1.052``,
                           ``power: bench at seed 1, clk 1.052 ns``
clock check                ``clock_check: SS func started with g950/func.sdc``
=========================  ==================================================================

The block
---------

Every line up to the tree's last equals run g950-1's, including
``cts: 45960 cells, cell area 7693.0 um2, 1054 clock buffers, SLVT 3.3% of
cells``, ``cts: before repair, setup WNS -139.1 ps`` and ``cts: clk setup
WNS 2.9 ps ... hold WNS 1.7 ps``. The first line that differs is the
first timing of global route:

=============================================  ==================  ==================
line                                           run g950-1          this run
=============================================  ==================  ==================
``groute: before repair``, setup, hold         -23.1, -2.4 ps      -24.5, -4.0 ps
worst clock-pin slew before leaf repair        under 60 ps         61.6 ps, 2 upsized
global route, usage                            712,438 (26.75%)    711,803 (26.72%)
``groute: slow clk`` setup, hold               +0.5, +30.2 ps      -26.5, +28.7 ps
``groute: fast clk`` setup, hold               +181.3, +10.0 ps    +183.6, +10.0 ps
routed, before the timing ECO (SS)             -9.3 ps             +7.2 ps
timing ECO                                     resized to +6.7 ps  nothing to resize
early clock sink mended                        one register        ``u_history.checkpoint[1219]``, 223.7 ps
after the swap (SS setup, FF hold)             +6.2, +8.6 ps       +7.5, +9.4 ps
=============================================  ==================  ==================

The failing endpoint at global route is the clock-gating check of
``u_regs.u_events_gate.u_icg``, from ``check_tag[0]``: the enable ends in an
``AOI22x1`` that drives 14.9 fF at a slew of 168 ps, and the gate's clock
arrives about 96 ps before the launching register's. Setup repair brought
it from -42.0 to -4.4 ps and stopped (``RSZ-0062``); the hold buffers and
the incremental route left it at -26.5 ps. The same gating check was the
failing path at global route in run cts-1. With routed parasitics no endpoint was under +7.2 ps,
so the global-route estimate of that path was at least 34 ps too slow.
Sign-off's worst path of the swapped block runs from
``u_perceptron.s_carry_word[3]`` into the address of block-table bank 0
(+7.45 ps).

The block therefore entered detailed routing at -26.5 ps, which the entry
rule of the grade's plan (at least 0 at global route with the tree built,
G4 of the design review) forbids for development runs. The release target
has no gate at that point; it builds whatever the stages give and lets
sign-off judge it.

Why the machine matters was not found. The thread count is fixed at 12 in
every stage, and the same commit repeated run g950-1 on the earlier
machine. Global route and the estimate after it are the first stages whose
figures differ; placement and the tree gave the same cell counts and the
same slacks to 0.1 ps, which does not prove that they gave the same
positions.

One cause was tested and ruled out. The C library picks its mathematical
functions by the processor's features, and with FMA and AVX2 switched off
(``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-FMA4,-AVX512F``) a Python
test of ``exp``, ``log``, ``pow``, ``sin``, ``cos`` and ``tanh`` over two
million arguments gave another digest than with them on. The grade's
stages from scan to global route, run again from this run's synthesized
netlist with those features off (in a scratch build folder of the same
clone, 12 threads, beside 1.0's detailed routing), printed this run's
lines again, global route's -24.5 ps before repair and -26.5 ps after it
among them, so the library's choice of functions does not make the
difference.

1.0's flow, by contrast, repeats on this machine. ``make final`` in the
same clone after this run, from the placement that this run had built as
the frozen start, printed the global-route lines of release runs signoff-3
and signoff-4 (+0.4 ps setup, +31.5 ps hold at SS), the router's passes of
run signoff-4 (17,376, 2,188, 1,321, 57, 9, 9 and 0 violations), ``eco: no
setup, hold or electrical miss, so the routed block is kept`` and the final
lines of release 1.0 (+3.5 ps setup at SS, +6.0 ps hold at FF). Its DEF has
the digest of release 1.0:

.. code-block:: text

   196f272340b3a19f35ed48320cd2cb003d32332d8dfe73b744be7d9c09f45f30  build/bpu/6_final.def

So the flow of commit 0f292fc rebuilds release 1.0 exactly on this
machine, and the difference is particular to the grade: its global route
gives another result here. ``make paths`` and ``make leakage`` on that
block gave 1.0's figures for the README's grade table (endpoints by 10 ps
bin 1, 6, 31, 61, 69, 56, 150, 126, 249, 218; logic cells RVT, LVT, SLVT
876, 43,054, 90; logic leakage at TT 57.84 uW by the flow's tables).

Sign-off
--------

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       4 of 4 items passed, 206 s
   PASS  slack        36 of 36 items passed, 214 s
   PASS  sdc          21 of 21 items passed, 549 s
   PASS  power        4 of 4 items passed, 651 s
   PASS  routing      6 of 6 items passed, 786 s
   PASS  drc          3 of 3 items passed, 852 s
   PASS  gatesim      24 of 24 items passed, 852 s
   PASS  mutants      2 of 2 items passed, 920 s
   PASS  ir           2 of 2 items passed, 962 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bpu_g950 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

   FAIL  signoff run, SIGNOFF FAIL (975 s)
   pass  floorplan (40 s)
   pass  clocks (386 s)
   pass  xcheck (21 s)
   pass  scan (312 s)
   pass  power (971 s)
   5 passed, 1 failed

The items of ``rebuilt``, from ``report.json``:

.. code-block:: text

   pass  views/g950/bpu.lef     equals build/g950/swap/views/bpu.lef
   fail  views/g950/bpu_ff.lib  689 entries differ from build/g950/swap/views/bpu_ff.lib:
         bpu/ahb_hreadyout/capacitance (0.2991 against 0.3048),
         bpu/ahb_hreadyout/timing/cell_rise/values (318.24377 against 324.75726), ...
   fail  views/g950/bpu_ss.lib  766 entries differ from build/g950/swap/views/bpu_ss.lib:
         bpu/ahb_hreadyout/timing/cell_rise/values (626.50482 against 642.06592), ...

The six constraint views written by this run also differ from the
committed ones (other reference registers and budgets). ``rebuilt`` does
not name them. ``make sdc-compare GRADE=g950 OUT=build/g950/swap
ECO_FINAL=1``, run after the sign-off on this run's block and views, found
every figure of each view within 0.0005 ns of ``g950/func.sdc`` or
``constraints/shift.sdc`` at its corner, in 7.2 minutes, with the same
reference register in the source and the view at each corner.

Figures of the block
--------------------

From sign-off's ``report.json`` unless the row says otherwise; slack in ps.

==================================  =====================  =====================
figure                              g950-1 (earlier        signoff-7 (this
                                    machine, working)      machine, clean clone)
==================================  =====================  =====================
setup, ``func`` SS, TT, FF          +6.2, +135.5, +184.8   +7.5, +137.3, +186.4
hold, ``func`` SS, TT, FF           +32.7, +18.9, +8.6     +33.6, +19.8, +9.4
``clk`` insertion, skew at SS       314.4, 54.9 ps         314.0, 59.0 ps
clock-pin slew at TT                45.8 ps                46.8 ps
SLVT share (floorplan check)        3.3%                   3.3%
cells placed, cell area             46,235, 7,714.5 um2    46,278, 7,717.7 um2
utilization (sign-off)              56.1%                  56.1%
hold buffers (tree, global route)   659 (393, 266)         704 (393, 311)
cells resized by the swap           37,513                 36,739
logic RVT, LVT, SLVT after swap     38,352, 6,102, 176     37,538, 6,962, 173
logic leakage at TT (flow), after   14.51 uW               15.68 uW
clock-tree leakage at TT (flow)     43.46 uW               43.49 uW
``leakage_power_mw``                1.374 mW               1.375 mW
total power of the workload         55.62 mW               55.63 mW
idle, partial load                  9.6%, 39.7%            9.7%, 39.8%
                                                           (1.344, 5.505 of 13.829 mW)
IR drop                             2.32%                  2.32% (16.2 mV)
wire length                         411,529 um             410,998 um
DRC, router markers                 0, 0                   0, 0
==================================  =====================  =====================

Endpoints of ``clk`` at SS in 10 ps bins from 0 to 100 ps after the swap,
from the swap's own timing (``eco2:`` lines; none under 0):

=========  ====  =====  =====  =====  =====  =====  =====  =====  =====  ======
block      0-10  10-20  20-30  30-40  40-50  50-60  60-70  70-80  80-90  90-100
=========  ====  =====  =====  =====  =====  =====  =====  =====  =====  ======
before     3     28     40     37     43     136    232    299    431    238
after      2     26     144    312    442    412    347    287    214    295
=========  ====  =====  =====  =====  =====  =====  =====  =====  =====  ======

``make paths GRADE=g950 OUT=build/g950/swap PATHS_DB=build/g950/swap/6_final.odb
PATHS_SPEF=build/g950/swap/6_final.spef`` on the signed-off block (run after
the sign-off, from the same clone; ``paths_6_final.rpt``) gives the same
bins within one endpoint (443 and 411 in the 40 and 50 ps bins) and these
classes:

============  =========  ========  ========  ======================================================
class         under 100  under 20  worst     worst path
============  =========  ========  ========  ======================================================
loop R        84         0         20.8 ps   ``r_bank`` to ``u_perceptron.s_sum_word[26]``
loop S        55         8         7.5 ps    ``s_carry_word[3]`` to ``u_bt_bank0`` ``addr_in[7]``
restore       131        14        8.2 ps    ``redirect_sampled`` to ``u_bt_bank1`` ``addr_in[6]``
port in       21         0         22.2 ps   ``fetch_ready`` to a prediction-queue clock gate
port out      0          0         none
macro read    0          0         none
macro write   1,239      5         14.1 ps   ``u_update.head`` to ``u_bt_bank1`` ``wd_in[97]``
``hclk``      0          0         none
other         951        1         15.1 ps   ``u_update.issue_fields[112]`` to ``u_events_gate``
============  =========  ========  ========  ======================================================

Fix
---

The grade's Liberty models and constraint views are taken from this run
(``build/g950/swap/views/``, made by ``make g950`` from commit 0f292fc on
this machine) and committed under ``views/g950/``, with the grade's rows of
``runs/signoff.csv`` that this run wrote. The abstract is unchanged. The
next release run on a machine of this kind must give the same block; if
the machine changes again, ``rebuilt`` will judge the models again.

The flow is not changed by this run. The cause of the difference between
the machines is open.

Open after the run
------------------

* Version 1.3 is not released. The release run must be repeated from a
  clean checkout of the commit that holds this run's views, and then
  ``signoff run signoff/bpu_g950.toml --release``.
* The grade's flow does not repeat across the two machine kinds seen so
  far, and its cause was not found; 1.0's flow does.
* The release target lets a block with a setup miss at global route into
  detailed routing.
