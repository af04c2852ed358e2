Clock tree 3: the macro gate of DR20
====================================

Run cts-3 is the flow from synthesis through global route of ``build/bpu``
with the two RTL changes of design review DR20, at 6 threads
(``make THREADS=6 cts``, then ``make THREADS=6 groute``). The macros now have
their own clock gate (``u_control.u_macro_gate``), which keeps the training
engine's busy flag, and the loop gate has lost it. The restart tag is latched
once the loop has drained.

Cause
-----

``flow/cts.tcl`` used to take the 18 macro clock pins off the loop gate's net
and feed each macro's BUFx12 leaf from a node of the loop gate's tree. With a
gate of its own, the macro pins' net is the macro gate's output and has no
other sinks, so there is no tree below it to feed the leaves from. Left on
the root with no sinks, the macro gate would also be built in at the flops'
leaf level, about 300 ps down the tree.

Fix
---

The script now takes the macro gate's clock input off the root together with
the macro pins. After the tree is built, the ten leaves of the two macro
groups hang on one BUFx12 group buffer each, placed at the group's inner leaf
column, and the macro gate is moved between the group buffers. Its clock input
is joined to the node above the gates whose arrival, plus the delay from the
node to the macro pins, comes nearest the mean flop arrival. That delay is
measured on a first connection to the nearest node. The macro gate also
counts as a branch in the balancing step.

The first run kept the ICGx1. Its output slew was 227 ps on the two wires to
the group buffers, and the gate took 112 ps, so 225.5 ps from node to macro
pins left only the root buffer's output early enough. With an ICGx4 the
gate's output slew is 63.4 ps, the delay is 146.1 ps and the gate hangs on a
third-level node. It needed no delay buffer:

.. code-block:: text

   cts: 18 macro clock pins and u_control.u_macro_gate.u_icg taken off for the tree
   cts: 28 tree nodes above the gates
   cts: 10 macros on leaves of their own in 2 groups below u_control.u_macro_gate.u_icg
   cts: macro gate on clknet_3_5_0_clk, 146.1 ps to the macros, macros 290.9 to 301.0 ps against flop mean 302.2 ps
   cts: balance round 0, target 322.3 ps, 4 branches delayed
   cts: balance round 1, target 321.3 ps, 0 branches delayed
   [INFO RSZ-0032] Inserted 4152 hold buffers.
   cts: clk  10936 sinks, arrival min 275.6 max 321.2 mean 300.3 ps, spread 45.5 ps, worst clock-pin slew 96.2 ps
   cts: 48808 cells, cell area 7828.1 um2, 885 clock buffers, SLVT 2.3% of cells
   cts: clk  setup WNS     3.5 ps, TNS       0.0 ps, hold WNS   -0.9 ps
   [INFO RSZ-0032] Inserted 652 hold buffers.
   groute: slow clk  setup WNS     0.9 ps, TNS       0.0 ps, hold WNS   11.1 ps
   groute: slow hclk setup WNS   968.7 ps, TNS       0.0 ps, hold WNS   30.8 ps
   groute: fast clk  setup WNS   306.7 ps, TNS       0.0 ps, hold WNS    2.6 ps
   groute: fast hclk setup WNS  1194.6 ps, TNS       0.0 ps, hold WNS    4.2 ps

Result
------

=======================================  ==================  ==================  ==================
figure (SS, placement estimates)         cts-2               cts-3, ICGx1 gate   cts-3
=======================================  ==================  ==================  ==================
cells after scan                         45,227              44,650              44,650
``clk`` arrival min / mean / max (ps)    242.8 / 298.2 /     278.6 / 305.4 /     275.6 / 300.3 /
                                         325.9               325.4               321.2
``clk`` arrival spread (ps)              83.1                46.8                45.5
macro clock pins (ps)                    304.9 to 324.3      305.6 to 314.9      290.5 to 299.6
worst register clock-pin slew (ps)       85.8                96.2                96.2
delay buffers                            9                   5                   4
hold buffers at the tree                 3,732               4,085               4,152
cells (no taps, no macros)               49,013              48,738              48,808
``clk`` setup WNS at the tree (ps)       not recorded        7.8                 3.5
hold buffers at global route             733                 not run             652
``clk`` setup WNS, global route (ps)     +6.9                not run             +0.9
hold WNS, global route, FF (ps)          +3.0                not run             +2.6
global-route overflow                    0                   not run             0
=======================================  ==================  ==================  ==================

Every ``clk`` sink, the macro pins included, now lies within 45.5 ps and
under 322 ps.

The scan netlist is 577 cells and 46.7 um2 smaller than that of run place-4.
Synthesis of the original RTL in a copy gives 45,227 cells again, and change
1 alone gives 44,652. The difference is spread over most cell types, up and
down by tens to hundreds (AND2 -685, AND3 +281), which points to ABC mapping
the changed netlist differently rather than to logic that was removed. At
placement the ``clk`` setup WNS is 24.9 ps against 72.6 ps, on the path from
the R/S register to a perceptron macro's read address, which neither change
touches.

.. code-block:: text

   report: 43371 cells, 3699 taps, cell area 7276.5 um2, macro area 4681.6 um2
   report: core 182.574 x 122.040 um, utilization 53.7%, SLVT 0.0% of cells
   report: clk  setup WNS    24.9 ps, TNS       0.0 ps, 0 failing endpoints
   report: hold WNS 29.9 ps with ideal clocks

Unchecked
---------

* The worst clock-pin slew, 96.2 ps, is on a BUFx16f leaf of 30 flops under
  ``u_update.g_queue[1].u_rows_gate``, which the slew step cannot upsize
  further. 60 register clock pins are over 60 ps at the slow corner.
* The hold WNS of -0.9 ps at the tree is on a checkpoint scan input after
  the last detailed placement. Global route repaired it (2.6 ps at the fast
  corner, under the 3 ps margin).
* The ``clk`` setup WNS at global route is 0.9 ps, against 6.9 ps in cts-2.
  Detailed route, the ECO and sign-off were not run.
* Only one clock pin of each perceptron macro is among the register clock
  pins that the slew and balancing steps read (11,000 pins for 10,990 flops
  and ten macros). The report lists all 18, and ``rclk`` and ``wclk`` of a
  macro differ by 0.1 ps.
* The original RTL was only synthesized, not placed, so the lower WNS at
  placement is put down to the different mapping without proof.
* Partial-load power was not measured, because the flow stops at global
  route and ``scripts/power_ratios.sh`` needs the routed netlist.
