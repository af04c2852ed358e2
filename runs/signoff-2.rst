Sign-off 2: clean checkout to a verdict
=======================================

Run signoff-2 is ``make signoff RECORD=1`` on a fresh clone of commit
d43629f, with an empty home folder and an empty ``build/``, so every stage
from synthesis to the GDS ran from committed files. The RTL is that of
DR20 (macro clock gate, last changed in commit 46f02d2), IN_FLIGHT = 16, and
the flow ran with 12 threads. Against run signoff-1 the commit adds
``scan_in`` budgets to ``func.sdc``, a 114 nm cut pitch on the grid's
stacks, the split of long clock leaves, and hold repair with 10 ps to spare
at global route.

The run took 3 hours 42 minutes, beside other work on the machine:

=================  ========  ==========================================
stage              time      result
=================  ========  ==========================================
synthesis, scan    2.2 min   44,650 cells
floorplan, place   10.0 min  grid with the new cut pitch
clock tree         8.7 min   4,101 hold buffers, clk spread 45.5 ps
global route       40.7 min  4,421 hold buffers, no overflow
detailed route     2.0 h     0 violations, peak 23.6 GB
ECO, final, GDS    5.4 min   ECO off, routed block kept
sign-off tool      21 min    ``SIGNOFF FAIL``, 24 checks passed
own checks         32 min    5 of 5 passed
=================  ========  ==========================================

Flow
----

The clock tree split the two update-queue leaves that upsizing could not
mend, and global route met setup within 2.4 ps and hold with 8.1 ps to spare
at the fast corner:

.. code-block:: text

   cts: leaf clkbuf_leaf_3_u_update.g_queue[0].u_rows_gate.gated_clk split into 3
   cts: leaf clkbuf_leaf_3_u_update.g_queue[1].u_rows_gate.gated_clk split into 3
   cts: clk  10936 sinks, arrival min 275.6 max 321.2 mean 300.5 ps, spread 45.5 ps, worst clock-pin slew 57.8 ps
   groute: slow clk  setup WNS    -2.4 ps, TNS      -2.4 ps, hold WNS   13.9 ps
   groute: fast clk  setup WNS   291.7 ps, TNS       0.0 ps, hold WNS    8.1 ps
   [INFO DRT-0199]   Number of violations = 17650.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   eco: before slow setup WNS     5.6 ps, hold WNS    2.3 ps
   eco: before fast setup WNS   299.4 ps, hold WNS   -2.9 ps

The router passed 17,650, 2,175, 1,400, 30, 6, 6, 1, 1 and 0 violations.
Its ``droute:`` line counted none in every run so far, because the report's
lines are indented. The count was mended after this run (commit f3c6b6d),
and the tool's routing check, which found no marker, is the evidence here.

Sign-off tool
-------------

.. code-block:: text

   FAIL  slack        34 of 38 items passed, 288 s
   FAIL  constrained  19 of 20 items passed, 661 s
   OPEN  clocks       14 of 16 items passed, 661 s
   FAIL  sdc          20 of 21 items passed, 662 s
   PASS  power        4 of 4 items passed, 812 s
   FAIL  drc          3 of 4 items passed, 968 s
   PASS  routing      6 of 6 items passed, 988 s
   PASS  ir           2 of 2 items passed, 1109 s
   SIGNOFF FAIL bpu (not signed off): 24 passed; failed: drc, slack, sdc, constrained; open: clocks; not applicable: frozen, antenna, rebuilt, levels, record

Four failures were pending rows under which nothing failed any more: the
V6 spacing of the grid (DRC now has no judged marker), the missing
``scan_in`` delays in ``func``, and shift hold at SS and TT. The misses that
remain, now each in ``signoff/pending``:

* Hold at FF, -2.9 ps at ``u_history.checkpoint[3250]/SI`` from its scan
  neighbour, 4 endpoints in ``func`` and the same 4 in ``shift``. Global
  route left 8.1 ps there with its estimates, and the ECO stage is off.
* Clock-pin slew at TT, 87.3 ps at 52 of 10,990 pins, all under checkpoint
  leaves. At the tree these leaves had 56 to 59 ps at SS with placement
  parasitics, so the routed wire adds about half again.
* The ``scan_in`` budgets that now make ``constrained`` pass are not in the
  limits, which give ``scan_in`` none in ``func``, so ``sdc`` fails on them.

==================================  ==============  ==============
figure                              signoff-1       signoff-2
==================================  ==============  ==============
setup slack, ``func``, SS           +9.3 ps         +5.6 ps
hold slack, ``func``, FF            -4.2 ps         -2.9 ps
hold slack, ``shift``, FF           -10.9 ps        -2.9 ps
``clk`` latency (mean), SS          262.9 ps        261.2 ps
``clk`` skew (sign-off)             74.9 ps         45.7 ps
register skew at ports              18.2 ps         17.2 ps
clock-pin slew, TT                  79.9 ps         87.3 ps
judged DRC markers                  3,162           0
static IR drop                      2.08%           2.07% (14.5 mV)
total power (workload)              50.3 mW         50.0 mW
placed cells                        49,748          53,187
cell area                           7,914.9 um2     8,149.1 um2
utilization (cells and macros)      57.0%           58.1%
signal wire length                  394,482 um      389,770 um
==================================  ==============  ==============

The tool was then run again on the same build with that list (``signoff
run signoff/bpu.toml -j 6 --out build/signoff/bpu-pending``, pending rows of
commit 51ee36a). Every miss fell under its row, and nothing else failed:

.. code-block:: text

   OPEN  slack        34 of 36 items passed, 542 s
   OPEN  clocks       14 of 16 items passed, 1108 s
   OPEN  sdc          20 of 21 items passed, 1109 s
   PASS  drc          3 of 3 items passed, 1859 s
   SIGNOFF OPEN bpu (not signed off): 27 passed; open: slack, clocks, sdc; not applicable: frozen, antenna, rebuilt, levels

Project checks
--------------

.. code-block:: text

   signoff: pass  floorplan (63 s)
   signoff: pass  clocks (467 s)
   signoff: pass  xcheck (33 s)
   signoff: pass  scan (401 s)
   signoff: pass  power (938 s)

The clock check gave ``clk`` an insertion of 303.3 ps and a skew of 48.9 ps
at SS (limits 350 and 80 ps). The scan shift simulation passed all eight
chains (1,561 flops in chains 0 to 5, 1,560 in chain 6, 64 in chain 7).
Standard-cell power on the routed netlist with its SPEF was 13.061 mW at
full load, 5.177 mW (39.6%) at partial load and 1.244 mW (9.5%) idle,
against 45% and 15%, so the RTL change of DR20 met its target. The floorplan
check found 57.6% utilization and 2.2% SLVT cells.

Unchecked
---------

* The DRC deck ran on 50 of the die's 247 windows.
* The ECO stage was off, so no hold was repaired after routing.
* Hold buffers are 8,522 of the 53,187 cells, almost all on scan inputs
  (DR22). The stitching that cuts them is not in this run.
