Sign-off 3: stitching by clock net, leaves with room, scan_in held in func
==========================================================================

Run signoff-3 is ``make signoff RECORD=1`` on a fresh clone of commit
79fbced, with an empty home folder and an empty ``build/``, at 12 threads.
The RTL is the frozen one (commit 46f02d2, IN_FLIGHT = 16). Against run
signoff-2 the commit changes four things, one for each class of miss that
signoff-2 left open:

* Scan flops are stitched by the net at their clock pin, in the tree
  builder's sink order (DR22, run stitch-1), one chain per clock domain.
* Clock leaves are built with at most 20 sinks within 40 um and a 48 ps
  target at the slow corner, against 30 sinks within 60 um and 56 ps, and
  checked again on global-route parasitics.
* ``scan_in`` is held by case analysis in ``func``, and the flow's repair
  stages release it with the shift budgets.
* The ECO stage is switched on, and the final report reads the SPEF into
  each corner.

The verdict is ``SIGNOFF PASS``, with 29 checks passed and the project's five
checks passed. ``signoff/pending`` was empty.

=================  ========  ==========================================
stage              time      result
=================  ========  ==========================================
synthesis, scan    2.5 min   44,650 cells
floorplan, place   10.4 min  47,082 instances after repair
stitch, tree       6.4 min   422 hold buffers, clk spread 47.2 ps
global route       11.2 min  270 hold buffers, no overflow
detailed route     1.9 h     0 violations, peak 23.3 GB
ECO, final, GDS    4.2 min   no miss, routed block kept
views              1.7 min   9 files
sign-off tool      20 min    ``SIGNOFF PASS``, 29 checks passed
own checks         30 min    5 of 5 passed, beside the tool
=================  ========  ==========================================

Flow
----

The scan chains follow the clock nets (seven chains of 1,560 or 1,561 flops
on ``clk`` and one of 64 on ``hclk``), so hold repair inserted 692 buffers
up to global route against 8,522, and global route took 11 minutes against
41. The tree's leaves read 47.9 ps at most at the slow corner with placement
parasitics. The check on the global routes found 59.3 ps at most and no leaf
over 60 ps, so nothing was changed there.

.. code-block:: text

   cts: worst clock-pin slew 47.7 ps after leaf repair
   cts: clk  10936 sinks, arrival min 271.9 max 319.1 mean 299.7 ps, spread 47.2 ps, worst clock-pin slew 47.9 ps
   cts: 45309 cells, cell area 7591.5 um2, 1033 clock buffers, SLVT 2.9% of cells
   groute: worst clock-pin slew 59.3 ps before leaf repair
   groute: slow clk  setup WNS     0.4 ps, TNS       0.0 ps, hold WNS   31.5 ps
   groute: fast clk  setup WNS   304.6 ps, TNS       0.0 ps, hold WNS   10.0 ps
   eco: before slow setup WNS     3.5 ps, hold WNS   24.5 ps
   eco: before fast setup WNS   316.6 ps, hold WNS    6.0 ps
   eco: no setup, hold or electrical miss, so the routed block is kept

The router passed 17,376, 2,188, 1,321, 57, 9, 9 and 0 violations. The
flow's final lines now equal sign-off's: +3.5 ps of setup at SS and +6.0 ps
of hold at FF in both (sign-off 3.495 and 6.045 ps).

Sign-off tool
-------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 231 s
   PASS  clocks       16 of 16 items passed, 604 s
   PASS  sdc          21 of 21 items passed, 605 s
   PASS  drc          3 of 3 items passed, 926 s
   PASS  ir           2 of 2 items passed, 1055 s
   SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``rebuilt`` had nothing to judge in this run, because commit 79fbced listed
no view. The abstract and the two models of this run were then committed
with their ``[[rebuilt]]`` entries, and ``signoff run --only rebuilt`` on this
build passed 3 of 3. ``record`` wrote the figures to ``runs/signoff.csv``.
The mutants check ran with the testbench of commit 79fbced (27 of 30, 18 of
20 in control logic). The testbench merged after it catches 29 of 30 and 19
of 20 (CI on commit c257fd0), which no full run has read yet.

Setup margin
------------

Setup at SS is met by 3.5 ps, which is less than 5 ps. The
worst path runs from ``redirect_tag_q[1]`` through the perceptron index
hash to ``raddr_in[5]`` of ``u_perceptron.u_px_s2_b0``: 21 cells after the
register (a buffer, an AND2 and an AO21, a fanout tree of three buffers,
five AND-OR gates, four XNORs with an AND2 among them, four AND-OR gates
and a buffer), 1,049 ps from the launching clock pin to the macro pin. The
capture side limits it. The macro's clock pin sees its edge 41 ps before
the launching register's, because the macro tree hangs on the node whose
arrival comes nearest the flops' mean, and the macro's setup is 55 ps with
the 10% derate of a typical-only view. The signoff-2 block
had 5.6 ps on the same kind of path (``redirect_tag_q[1]`` to
``raddr_in[4]`` of ``u_px_s3_b0``).

Before and after
----------------

==================================  ==============  ==============
figure                              signoff-2       signoff-3
==================================  ==============  ==============
placed cells                        53,187          45,582
hold buffers (tree, global route)   4,101 + 4,421   422 + 270
cell area                           8,149.1 um2     7,611.6 um2
utilization (sign-off)              58.1%           55.7%
setup slack, ``func``, SS           +5.6 ps         +3.5 ps
setup slack, ``func``, TT           +249.4 ps       +268.3 ps
setup slack, ``func``, FF           +300.9 ps       +315.0 ps
hold slack, ``func``, SS            +4.4 ps         +24.5 ps
hold slack, ``func``, TT            +2.6 ps         +13.9 ps
hold slack, ``func``, FF            -2.9 ps         +6.0 ps
setup slack, ``shift``, SS          +5,441.6 ps     +5,419.0 ps
hold slack, ``shift``, SS           +4.4 ps         +15.1 ps
hold slack, ``shift``, TT           +2.6 ps         +11.6 ps
hold slack, ``shift``, FF           -2.9 ps         +6.0 ps
clock-pin slew, TT                  87.3 ps         49.9 ps
``clk`` latency (mean), SS          261.2 ps        262.1 ps
``clk`` skew (sign-off)             45.7 ps         49.9 ps
register skew at ports              17.2 ps         13.4 ps
judged DRC markers                  0               0
static IR drop                      2.07%           2.07% (14.5 mV)
total power (workload)              50.0 mW         50.0 mW
signal wire length                  389,770 um      402,198 um
detailed route                      2.0 h           1.9 h
peak memory (detailed route)        23.6 GB         23.3 GB
whole run                           3 h 42 min      3 h 0 min
==================================  ==============  ==============

Project checks
--------------

.. code-block:: text

   signoff: pass  floorplan (42 s)
   signoff: pass  clocks (451 s)
   signoff: pass  xcheck (21 s)
   signoff: pass  scan (374 s)
   signoff: pass  power (928 s)

The clock check now reports the register clock-pin slew at every corner and
mode and fails at typical over 60 ps. It read 58.2 ps at SS, 49.9 ps at TT
and 47.2 ps at FF, with ``clk`` insertion 306.5 ps and skew 52.6 ps at SS
(limits 350 and 80 ps). On the signoff-2 block the same script fails with
87.3 ps at 52 of 10,936 pins. The scan simulation shifted through all eight
chains of the final netlist.
