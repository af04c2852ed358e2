Grade run 3: setup margin in the tree and global-route repair
=============================================================

Runs g950-1 and g950-2 showed that the repair after the tree and at global
route stops as soon as the worst slack reaches zero, so every class ends near
0 ps at global route whatever its cause. Run g950-3 gave both repairs a setup
margin of 10 ps (``repair_timing -setup -setup_margin 10``), from the
placement of run g950-2, in that run's build folder, with the macro clock of
run g950-1.

.. code-block:: text

   cts: before repair, setup WNS -139.1 ps, hold WNS -19.2 ps
   cts: 45979 cells, cell area 7695.5 um2, 1054 clock buffers, SLVT 3.3% of cells
   cts: clk  setup WNS    12.3 ps, TNS       0.0 ps, hold WNS    1.7 ps
   groute: before repair, setup WNS -11.3 ps, hold WNS -3.1 ps
   groute: worst clock-pin slew 62.4 ps before leaf repair
   groute: slew round 0, 1 leaf drivers over 60 ps, 1 upsized
   [ERROR EST-0104] inconsistent parasitics state
   Error: groute.tcl, 47 EST-0104

==============================  ==========  ==========
figure                          g950-1      g950-3
==============================  ==========  ==========
cells after the tree            45,960      45,979
SLVT share after the tree       3.3%        3.3%
clk WNS after the tree (ps)     +2.9        +12.3
clk WNS before groute repair    -23.1       -11.3
clk WNS at global route (ps)    +0.5        not reached
==============================  ==========  ==========

The margin cost 19 cells after the tree and raised its slack by 9.4 ps. The
stage then stopped at global route. One clock leaf read 62.4 ps of slew on
the global routes, and the leaf repair of ``flow/clock_leaves.tcl`` upsized
its driver by ``swapMaster`` on the database. That edit bypasses the
parasitics estimator, and the next ``repair_design`` refused to run on the
estimator's invalid state. No earlier run had upsized a leaf at global route,
so the fault had not shown. It is listed as open in the README. The margin was
taken back out, and the grade continues with run g950-1's block.
