Grade run 2: later macro clock
==============================

Run g950-2 tried the planned fix of the loop S, restore and macro write
classes of run g950-1. At global route, the S-stage paths into the macros
were launched at 315 to 329 ps and captured at 283 to 291 ps: the macros'
mean arrival (323 to 331 ps) was level with the loop registers' (328 ps),
but the 5% derate on the unshared part of the tree moved the capture about
35 ps earlier than the launch. The paths out of the macros kept more than
100 ps. Run g950-2 put one delay buffer (``BUFx4_ASAP7_75t_SL``) ahead of the
macro gate, in a build folder of its own, from the same placement (commit
3b484c5, ``CTS_MACRO_DELAYS = 1``).

.. code-block:: text

   cts: 1 delay buffers at the macro gate, macros 337.6 to 347.5 ps
   cts: clk  10936 sinks, arrival min 243.0 max 346.4 mean 307.0 ps, spread 103.5 ps
   cts: clk  setup WNS     4.9 ps, TNS       0.0 ps, hold WNS    1.7 ps
   groute: slow clk  setup WNS     0.1 ps, TNS       0.0 ps, hold WNS   27.4 ps

==================================  ==========  ==========
figure                              g950-1      g950-2
==================================  ==========  ==========
macro clock arrival at groute (ps)  323 to 331  345 to 353
sink spread at groute (ps)          87          99
clk WNS after the tree (ps)         +2.9        +4.9
clk WNS at global route (ps)        +0.5        +0.1
threshold swaps, tree and groute    289         229
hold buffers, tree and groute       659         867
loop S worst at groute (ps)         0.6         4.6
restore worst at groute (ps)        0.6         0.1
port inputs worst at groute (ps)    -2.4        -0.2
==================================  ==========  ==========

The port and restore figures come from ``scripts/path_classes.tcl``, which
reads the constraints after the parasitics, as sign-off does. The flow's own
report reads them first and gives the WNS in the table.

The later clock moved the S-stage paths by about 20 ps, but the worst slack
did not follow, because the repair at each stage works only until the slack
reaches zero. The saving went into fewer threshold swaps, and the cost came
as 208 more hold buffers on the macro inputs and a wider sink spread. The
spread matters, because the clock check allows 80 ps of skew at SS, and the
routed blocks of 1.0 and 1.1 read 52.6 ps with the macros level with the
flops. The change was not taken. The grade routes run g950-1's block, and
``flow/cts.tcl`` is back to release 1.0's.
