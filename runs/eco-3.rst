Run eco-3: where the read-back markers lie
==========================================

Run eco-3 repeats run readback-1 on the routed block of release 1.0 and has
the router write its marker report. It reads a copy of ``5_route.odb`` of
run signoff-4, changes nothing, and runs exactly one router pass at 12
threads in single-step mode, so that the report is written at the end of
that pass:

.. code-block:: tcl

   read_db build/bpu/5_route.odb
   set_routing_layers -signal M2-M7 -clock M4-M7
   detailed_route -single_step_dr -no_pin_access -output_drc readback_pass0.rpt -verbose 1
   drt::step_dr 7 0 3 8 0 8 0.95 3 1
   drt::step_end

The step's arguments are those of the router's own first pass in
incremental mode, which the router chooses when any net already has wires.
The pass found the same markers as run readback-1:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 491.
   Viol/Layer          M1     M2
   Metal Spacing      194    297
   [INFO DRT-0267] cpu time = 04:25:20, elapsed time = 00:25:32, memory = 19657.18 (MB), peak = 22218.35 (MB)

What the markers sit on
-----------------------

Every one of the 491 markers has a clock net with a non-default rule of the
tree builder (``CTS_NDR_1`` to ``CTS_NDR_66``) as a source. The block has
161 such nets, and 146 of them carry a marker. The other source is:

===========================================  =======
other source                                 markers
===========================================  =======
``VSS`` followpin on M1 or M2                217
``VDD`` followpin on M1 or M2                204
a signal net                                 28
a clock net without a rule                   11
a cell's pin or obstruction                  28
none (the clock net alone)                   3
===========================================  =======

The cells are 25 clock gates (``ICGx1``), two scan flops and one clock
buffer.
No marker touches fill, because ``5_route.odb`` has none, and none has a
tap cell as its source. Two typical markers, at a load of
``clknet_0_u_regs.g_counter[7].counter_clk``:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:clknet_0_u_regs.g_counter\[7\].counter_clk net:VDD
   	bbox = (24.9660, 19.1430) - (25.0020, 19.1610) on Layer M1
   violation type: Metal Spacing
   	srcs: net:clknet_0_u_regs.g_counter\[7\].counter_clk net:VDD
   	bbox = (24.9070, 19.1340) - (25.0070, 19.1610) on Layer M2

Here the net drops from M3 to the pin through a ``VIA23``, an M2 stub from
x = 24.921 to 24.993 um at y = 19.125 um and a ``VIA12``. The stub's upper
edge lies at 19.134 um and the via's M1 enclosure at 19.136 um, while the
``VDD`` followpin on M1 and M2 starts at 19.161 um. The gaps are 27 and
25 nm. The layers' own spacing is 18 nm, and the clock rule asks for 36 nm
on M1 to M3. Of all 491 marker boxes, 465 are 18 to 29 nm across, which the
layer allows and the rule does not. Every M2 marker lies on a stub, a
``VIA12`` or ``VIA23`` at a pin, or the patch beside such a via (240 of the
297 M2 markers touch a patch). None lies on a clock wire away from a pin.

Cause
-----

The router tapers a clock net to the default width and spacing near each
pin, so that the pin can be reached at all between the rails. It keeps that
state only in its own memory. In the database, a tapered segment is a path
without the rule, and a via carries no such mark:

=====  =========================  ===============================
layer  clock paths with the rule  clock paths without the rule
=====  =========================  ===============================
M1     0                          595
M2     177                        1,143
M3     1,629                      68
M4     1,655                      173
M5     702                        121
M6     135                        6
M7     11                         0
=====  =========================  ===============================

A router session that reads the block back does not restore the taper. It
checks the pin stubs, the access vias and their patches of all 161 clock
nets at the rule's 36 nm, and reports each place where the cell's own
layout puts a rail or a neighbouring pin closer than that. The markers are
therefore the router's view of its own wiring after a read-back, and no
geometry changed: the wire length and the via count after the pass equal
those of ``5_route.odb``, and sign-off's DRC deck passed the same block in
run signoff-4.

The options of the calls do not explain the markers. The flow's route
(``flow/droute.tcl``) read ``5_groute.odb`` with no wires and ran its own
pin access, while the read-back calls use the stored access points:

=====================  ===========================  =============================
item                   flow's route                 read-back (readback-1, eco-3)
=====================  ===========================  =============================
input                  ``5_groute.odb``, no wires   ``5_route.odb``, 46,150 wired
options                ``-output_maze``,            ``-no_pin_access``, one pass
                       ``-save_guide_updates``
pin access             3,138 pins, 321 patterns     stored access points
guides                 525,236 from global route    402,769 saved by the route
track assignment       every net                    every net again
first pass             rip-up of all, 17,376        incremental, 491
=====================  ===========================  =============================

Why an ECO round never ended
----------------------------

With wires on any net, the router runs its first three passes in
incremental mode, and each of them visits every tile of the block (25
minutes each here, 23 to 32 minutes in runs eco-1 and eco-2). The 491
markers then lie on 146 clock nets all over the block, and the repair
passes rip up and reroute clock wiring near pins everywhere. Runs eco-1
and eco-2 ended their first pass with 596 markers and their second with
549 to 562, and run eco-2 then stopped on a pin of an untouched net. Run eco-4 describes the route that avoids
both.

Also tried
----------

``drt::check_drc`` over the whole block rose to 43.6 GB within three minutes
and was stopped. On two 20 um tiles (3.8 GB) it found 23 markers of other
kinds (end-of-line keep-out, minimum width, corner spacing) on M3 to M6 of
nets without a rule, which the router's pass does not report. Its figures
are therefore compared only before and after a change, on the same tiles
(``flow/eco_check.tcl``).
