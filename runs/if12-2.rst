Derivative run 2: compact derivative routed, swapped and signed off
===================================================================

Run if12-2 takes the derivative of run if12-1 through detailed routing, the
timing ECO, 1.2's threshold swap, the GDS and the views (``make if12``, 12
threads, working build), and signs off the swapped block with
``make signoff-if12-only RECORD=1``. The flow scripts are those of commit
e535b9f, which also holds the views and sign-off rows of this run.

.. code-block:: text

   flow: 5_route done in 1891 s
   droute: 0 violations left
   eco: before slow setup WNS    -5.6 ps, hold WNS   28.0 ps
   eco: repair slow setup WNS    14.7 ps, hold WNS   17.0 ps
   eco: round 1, 1 cells added, 8 nets to route again
   eco_route: check 5 finds 0 markers on rerouted nets beside 0 held nets
   eco: after  slow setup WNS    12.6 ps, hold WNS   28.0 ps
   eco: after  fast setup WNS   301.5 ps, hold WNS    7.3 ps
   eco2: 628 cells kept by ECO2_SKIP (spare_*)
   eco2: after   func  slow setup WNS   14.53 ps, hold WNS  30.21 ps
   eco2: after   func  fast setup WNS  278.80 ps, hold WNS   6.96 ps
   eco2: 34476 cells resized in all
   if12: built in 1655 s
   signoff: SIGNOFF PASS bpu_if12: 30 passed; not applicable: antenna, levels, faults, record
   signoff: 6 passed, 0 failed

Timing ECO
----------

The extracted block read -5.6 ps at SS after detailed routing, against
+1.0 ps at global route. The ECO stage's repair upsized and buffered to
+14.7 ps with one added cell and eight nets to route again. Its route, in a
scratch session with every other net held, was checked on the spliced block
after each pass. In the first attempt the fourth check still found one
corner-spacing marker on M3 between a rerouted net (``net6086``) and a held
one, each check having found fewer (9, 6, 2, 2, 1), and the stage stopped
as it must. ``ECO_ROUTE_CHECKS`` (empty, and so 4, for the released blocks)
now sets the number of checks, and the derivative takes 8. The second
attempt, from the same routed block, repeated the repair and the first four
checks and found no marker at the fifth, with 13 nets rerouted and +12.6 ps.

Threshold swap
--------------

1.2's swap (``flow/eco2.tcl``, 20 ps margin) left out the 628 spare gates
and ties by ``ECO2_SKIP``; the 72 spare flops count among the clock-tree
cells that the swap keeps. It made 34,476 swaps (34,422 LVT to RVT, 52 SLVT
to LVT, 2 SLVT to RVT) in 140 s, and setup at SS went from +12.58 to
+14.53 ps.

===========================  ==================  ==================
figure                       before the swap     after the swap
===========================  ==================  ==================
``clk`` setup at SS          +12.58 ps           +14.53 ps
hold at SS, FF (``func``)    +27.59, +8.20 ps    +30.21, +6.96 ps
endpoints under 20 ps        3                   3
logic RVT, LVT, SLVT         848, 38,552, 72     35,272, 4,182, 18
logic leakage at TT          51.03 uW            9.55 uW
===========================  ==================  ==================

The logic counts and leakage come from the flow's tables (``make
leakage``), which include the 628 spare gates and ties on LVT. The endpoint
bins at SS, 0 to 100 ps in 10 ps steps, went from 0, 3, 15, 27, 125, 124,
115, 120, 185, 265 to 0, 3, 130, 198, 257, 382, 348, 211, 175, 149.

Routed paths
------------

``make paths`` on the swapped block (its extraction, propagated clocks, SS)
found 3 endpoints under 20 ps, all on block-table address pins:

============  =========  ========  ===============================================
class         under 20   worst     worst path
============  =========  ========  ===============================================
loop R        0          39.9      ``r_bank`` to ``s_sum_word[36]``, 17 cells,
                                   78 ps of wire
loop S        0          22.3      ``s_carry_word[37]`` to ``r_tag[8]``, 21 cells
restore       3          14.5      ``redirect_sampled`` to ``u_bt_bank0``
                                   ``addr_in[6]``, 18 cells, 162 ps of wire
macro write   0          20.2      ``u_update.head`` to ``u_px_s2_b1``
                                   ``wdata_in[35]``
other         0          21.1      ``threshold[1]`` to the ``ENA`` of
                                   ``u_events_gate``
============  =========  ========  ===============================================

Sign-off on the working build
-----------------------------

``make signoff-if12-only RECORD=1`` gave ``SIGNOFF PASS`` on
``signoff/bpu_if12.toml`` with 30 checks passed (antenna, levels, faults
and record not applicable) and wrote 24 figures to ``runs/signoff.csv``.
The views under ``views/if12/`` were copied from this build first, so
``rebuilt`` compared them with themselves here; the release run compares
them with its own build. Among the figures: setup +14.535 ps and hold
+6.947 ps, die 21,666 um2, cell area 6,626 um2, total power 49.135 mW,
leakage 1.355 mW at TT, static drop 1.98% on VDD and 1.87% on VSS,
``frozen`` 2 of 2 (ports and pin order against 1.0's placed database) and
the three goals met (1,000 blocks per 1,000 cycles, redirect in 4 cycles,
die within 22,000 um2).

The project's five checks passed: floorplan (utilization 55.5%, SLVT 2.8%,
the 72 spare flops listed as left off the chains), clocks (``clk`` insertion
302.4 ps and skew 44.2 ps at SS, clock-pin slew 49.7 ps at TT), the reset
X-check, the scan shift through all eight chains (the spare flops off them,
SI and SE tied), and power (idle 9.69% and partial load 39.90% of full
load). ``make sdc-compare`` found every figure of the six constraint views
within 0.5 ps of ``constraints/``, and ``make spare-coverage`` on the
swapped block measured 44,398 cells, the farthest 19.79 um from its
cluster. The spare inventory of the swapped block equals that of the placed
one line for line (masters, counts, fixed status, ``dont_touch``, cluster
places and flop clock gates), so no repair, route or swap touched a spare.

Not run: the release run from a clean checkout, and the rebuilds of the
released blocks on this flow.
