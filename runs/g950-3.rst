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
so the fault had not shown. The margin was taken back out, and the grade continues with run g950-1's
block.

Fix of the stop
---------------

The estimator lists every net that a database edit invalidates, and only
``estimate_parasitics -placement`` empties that list. The leaf repair's
closing script at the tree stage ends with the placement estimate, but at
global route it ended with ``-global_routing`` alone, so the upsized leaf's
nets stayed listed. The closing script at global route now runs the
placement estimate first (commit 3482562). The script runs only when a leaf
is over the limit, and run g950-1's global route had none (``0 leaf
drivers over 60 ps``), so its block is what the fixed script gives. The
tree stage's scripts are unchanged, and a rebuild of its database from the
same input gave the same digest before and after the fix.

Run g950-3 then completed its global route in 1,037 s at 4 threads:

.. code-block:: text

   groute: slew round 0, 1 leaf drivers over 60 ps, 1 upsized
   groute: worst clock-pin slew 59.4 ps after leaf repair
   groute: Total          2663567        711358           26.71%             0 /  0 /  0
   groute: slow clk  setup WNS     3.1 ps, TNS       0.0 ps, hold WNS   31.6 ps
   groute: fast clk  setup WNS   182.9 ps, TNS       0.0 ps, hold WNS   10.0 ps

The setup repair reached +10.4 ps, and the hold buffers and the final
incremental route took it back to +3.1 ps. That is 2.6 ps over run g950-1 at
global route for 19 more cells, less than run g950-1 lost between global
route and extraction (about 10 ps). The margin was not routed.
