Run eco2-2: threshold swap 1.2 on the working build
===================================================

Run eco2-2 is ``make eco2`` on the working build, whose 1.0 and 1.1 blocks
equal those of releases 1.0 and 1.1 DEF for DEF (``make release-digests``),
followed by ``make signoff-eco2-only`` on the swapped block. The stage was
run twice, first with the stage of commit f899b79 before two comment edits
and then with the stage as committed, which also lists the registers that it
keeps. Both runs printed the same lines, and the second wrote a
``5_eco.odb`` equal to the first byte for byte, so the final stages did not
run again.

.. code-block:: text

   eco2: 44101 logic cells, 1562 clock tree cells kept, 42 registers kept beside reference pins
   eco2: SL to L, factor 4   :    27 taken,    0 backed out, setup WNS   3.49 ps, hold WNS 24.47/ 6.05 ps, 7 s
   eco2: SL to L, factor 2   :    22 taken,    6 backed out, setup WNS   3.49 ps, hold WNS 24.47/ 6.05 ps, 6 s
   eco2: SL to L, factor 1.25:    15 taken,    3 backed out, setup WNS   3.49 ps, hold WNS 24.47/ 6.05 ps, 5 s
   eco2: L  to R, factor 4   : 34408 taken,  319 backed out, setup WNS   3.49 ps, hold WNS 24.25/ 5.88 ps, 67 s
   eco2: L  to R, factor 2   :  3185 taken, 1094 backed out, setup WNS   4.28 ps, hold WNS 24.12/ 5.76 ps, 45 s
   eco2: L  to R, factor 1.25:   878 taken,  969 backed out, setup WNS   4.33 ps, hold WNS 24.12/ 5.76 ps, 28 s
   eco2: after   endpoints under 20 ps at SS: func 6, shift 0
   eco2: 38535 cells resized in all
   final: slow clk  setup WNS     4.3 ps, TNS       0.0 ps, hold WNS   24.1 ps
   final: fast clk  setup WNS   308.0 ps, TNS       0.0 ps, hold WNS    5.8 ps
   eco2: stage done in 750 s

The first LVT-to-RVT batch missed on 18 setup endpoints and 18 slew pins
and settled in two rounds. The second missed on 165 endpoints, the worst
(``u_regs.counter[63]``) by 232 ps, because many of its cells share paths,
and settled in four. The DEF differs from 1.1's in 38,535 master names and
in nothing else, and fill placement added no cell.

Stage time
----------

``make eco2`` took 750 s after ``make eco1``: 236 s for the swap, 119 s
for the final stage (extraction included), 14 s for the GDS, and about six
minutes for timing in both modes, the views and the leakage tables, which
run side by side. The residue report (``make eco2-residue``, 102 s), the
power script on 1.1's and 1.2's blocks (``make eco2-power-before`` and
``eco2-power-after``), 1.1's
leakage tables and the stage's summary (``reports/eco2_summary.rpt``)
joined the stage after this run. In the trial of ``make signoff`` below,
``make eco2`` ran them beside 1.1's sign-off in 1,284 s, with the swap,
final stage and GDS already up to date. Those took 369 s in the first run,
so a whole stage is estimated at 1,650 s (27.5 minutes) under that load,
most of it the two gate-level power simulations. The power script on 1.1's
block was then moved to the start of the stage, beside the swap, because it
does not depend on it. That order has not run yet.

Sign-off
--------

``make signoff-eco2-only`` passed 30 checks and failed ``record``, because
``runs/signoff.csv`` had no row for ``bpu_eco2`` yet:

.. code-block:: text

   PASS  frozen       27 of 27 items passed, 418 s
   PASS  goals        11 of 11 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bpu_eco2: run once with --record, and commit it
   SIGNOFF FAIL bpu_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The project's five checks passed on the block (floorplan with SLVT 2.9%,
clock tree, reset X-check, scan shift, power ratios). ``make
signoff-eco2-only RECORD=1`` then ran every check again on the same block
and wrote 1.2's 24 rows of ``runs/signoff.csv``, leaving those of 1.0 and
1.1 unchanged:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  frozen       27 of 27 items passed, 447 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpu_eco2: 30 passed; not applicable: antenna, levels, faults, record

The project's five checks passed again, and the sign-off tool took
19.2 minutes of the run.

``signoff run signoff/bpu_eco2.toml --release`` on the same working build
then gave ``SIGNOFF PASS`` with 31 checks passed and ``record`` 26 of 26
against the new rows. This was a trial of the release bars, not a
release, because the checkout was not clean.

Figures before and after
------------------------

1.1's figures come from run signoff-5, 1.2's from the sign-off above.
Leakage is sign-off's, at TT, split by ``make leakage``'s classes; logic is
every standard cell outside the clock tree.

================================  =====================  =====================
figure                            1.1 (run signoff-5)    1.2 (run eco2-2)
================================  =====================  =====================
swaps                                                    38,471 LVT to RVT,
                                                         64 SLVT to LVT
logic cells R / L / SL            876 / 43,135 / 90      39,347 / 4,728 / 26
leakage: macros                   1289.00 uW             1289.00 uW
leakage: clock tree               66.76 uW               66.76 uW
leakage: logic                    67.00 uW               12.86 uW (19.2%)
``leakage_power_mw``              1.42276 mW             1.36862 mW
setup WNS ``func`` SS, TT, FF     +3.5, +268.3, +315.0   +4.3, +252.6, +306.2
hold WNS ``func`` SS, TT, FF      +24.5, +13.9, +6.0     +24.1, +13.5, +5.8
setup WNS ``shift`` SS, TT, FF    +5419, +5566, +5644    +5300, +5510, +5628
hold WNS ``shift`` SS, TT, FF     +15.7, +12.0, +6.0     +24.1, +13.5, +5.8
endpoints under 20 ps, SS         7                      6
clock-pin slew at TT              49.9 ps                49.5 ps
static IR drop                    2.07%                  2.07%
standard cells, full load         13.045 mW              12.266 mW
idle, partial load                9.5%, 39.7%            9.5%, 39.7%
================================  =====================  =====================

The ``shift`` hold at SS rose from +15.7 to +24.1 ps, because the input
buffer of ``scan_in[4]``, on 1.1's worst path, is now RVT.

Endpoint slack at SS in ``func``, in 10 ps bins, from the stage's two-corner
session (``eco2.rpt``; no endpoint is under 0 in either, and ``shift`` has
none under 100 ps):

======  ====  =====  =====  =====  =====  =====  =====  =====  =====  ======
block   0-10  10-20  20-30  30-40  40-50  50-60  60-70  70-80  80-90  90-100
======  ====  =====  =====  =====  =====  =====  =====  =====  =====  ======
1.1     1     6      31     61     69     58     146    129    250    216
1.2     1     5      78     224    319    327    278    188    150    118
======  ====  =====  =====  =====  =====  =====  =====  =====  =====  ======

The swap moves endpoints from above 70 ps down to between 20 and 70 ps, and
none under 20 ps. Leakage by threshold and unit, and the flow's estimates at
SS and FF (default activity, macros on their typical views):

==============  =====================  =====================
logic, uW       1.1                    1.2
==============  =====================  =====================
RVT             0.29                   6.48
LVT             65.64                  6.13
SLVT            1.07                   0.26
u_history       19.39                  3.78
u_update        17.99                  3.01
u_pred_queue    6.06                   0.79
u_target        5.98                   0.95
u_perceptron    5.64                   1.53
u_regs          2.94                   0.55
u_block_table   1.80                   0.83
u_control       0.33                   0.08
top level       6.89                   1.34
flow, SS        564.74 (estimate)      129.93 (estimate)
flow, TT        57.89 (estimate)       10.92 (estimate)
flow, FF        31.43 (estimate)       7.06 (estimate)
==============  =====================  =====================

The flow's TT figure is lower than sign-off's because it weighs each cell's
leakage states by default activity rather than by the workload.

What keeps the rest
-------------------

``make eco2-residue`` sorts the cells left on LVT and SLVT by what holds
them (leakage from Liberty at TT):

.. code-block:: text

   residue: L  kept by the swap                42 cells    0.109 uW at TT (Liberty)
   residue: L  no room for its own growth    3293 cells    5.038 uW at TT (Liberty)
   residue: L  on a path under 20 ps          118 cells    0.219 uW at TT (Liberty)
   residue: L  room alone, shared path       1275 cells    2.121 uW at TT (Liberty)
   residue: SL no room for its own growth      23 cells    0.274 uW at TT (Liberty)
   residue: SL on a path under 20 ps            3 cells    0.070 uW at TT (Liberty)

Most of it is on paths that would not keep 20 ps after the swap's own
growth. The 1,275 cells with room alone lost it to other swaps on their
paths in the same batch. A fourth LVT-to-RVT pass could take some of them,
but the target is met and none was tried.

Trial of make signoff
---------------------

``make signoff`` then ran on the working build, with 1.0's and 1.1's blocks
already built, to try the order of the three sign-offs. It rebuilt 1.0's
view SDC files with the timer (4.2 minutes), signed off 1.0 (26.9
minutes), signed off 1.1 beside ``make eco2`` (23.4 minutes; the stage's
swap, final stage and GDS were up to date), and signed off 1.2 (21.0
minutes), 75.5 minutes in all:

.. code-block:: text

   signoff: SIGNOFF PASS bpu: 31 passed; not applicable: frozen, antenna, levels
   signoff: SIGNOFF PASS bpu_eco1: 31 passed; not applicable: antenna, levels, faults
   signoff: SIGNOFF PASS bpu_eco2: 31 passed; not applicable: antenna, levels, faults
   make signoff exit 0 in 4531 s

The project's five checks passed on each block. With 1.0's stages to its
views (2 h 49 min in run signoff-5) and 1.1's stages (45 min) in front,
and a whole 1.2 stage (27.5 min) in place of the partial one, the whole
``make signoff`` from scratch comes to about 4 hours and 27 minutes.

View SDC files
--------------

``make sdc-compare OUT=build/eco2 ECO_FINAL=1`` timed the 1.2 block under
its two view SDC files and under ``constraints/`` at SS, TT and FF, one
session each, and failed with 14 figures over its 0.5 ps bar, the largest
0.8 ps in ``func`` and 1.6 ps in ``shift``:

.. code-block:: text

   FAIL SS func clk inputs setup WNS differs by 0.0008 ns (0.0871/0.0864)
   FAIL SS func hclk all setup WNS differs by 0.0008 ns (0.7196/0.7188)
   FAIL FF shift clk inputs hold WNS differs by 0.0016 ns (0.0219/0.0203)
   sdc_compare: FAIL, 14 failures in 10.2 min, logs in build/eco2/sdc_compare

Read at one corner alone, the constraints took a different ``clk``
register at each corner (``u_history.checkpoint[175]``,
``u_update.g_queue[1].stored_rows[244]`` and ``u_history.checkpoint[66]``
in ``func``), while the view names ``u_history.checkpoint[3461]``, the
register nearest the mean arrival at the three corners together. The
``clk`` WNS over all paths agrees within 0.2 ps at every corner in
``func``, and every difference is on paths from or to ports (the worst
``hclk`` path starts at an input). This stays open.

Not checked
-----------

The ``shift`` figures of the stage's own session are not sign-off's: with
both corners loaded, the constraints choose other reference registers
(``eco2.rpt`` read +24.47 ps of hold at SS on 1.1, sign-off +15.7 ps). The
sign-off figures above decide. Hold at FF fell by 0.3 ps in ``func``
without a swap on the worst path, through the clock pins of swapped
registers, and stayed met.
