Run eco-4: the ECO route on a synthetic functional ECO
======================================================

Run eco-4 tests the ECO route of ``flow/eco_route.tcl`` on a copy of
``6_final.odb`` of run signoff-4, at 12 threads. The test,
``flow/eco_test.tcl``, does what a functional ECO stage does around the
route: it removes the fill, inserts 40 ``BUFx2_ASAP7_75t_R`` with
``insert_buffer -net``, legalizes them with every other cell locked, drops
the wires of every net whose pins changed, calls the route, fills the rows
again and runs ``global_connect`` as ``flow/final.tcl`` does. It then
compares every other net's wire with the block as read.

.. code-block:: sh

   ECO_TEST_DB=build/bpu/6_final.odb ECO_TEST_BUFFERS=40 \
   ECO_TEST_REPORTS=build/bpu/eco_test40 ECO_TEST_OUT=build/bpu/eco_test40/6_eco_test.odb \
   ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R FILL_CELLS="..." make run-tcl TCL=flow/eco_test.tcl

The buffers went on 11 ``ahb_hrdata`` output nets at the block's edge, on
the outputs of 14 scan flops in ``u_regs``, and on three flop outputs each
in ``u_history``, ``u_update``, ``u_pred_queue``, ``u_target`` and
``u_perceptron``. Legalization moved no old cell, and 80 nets lost their
wires.

How the route works
-------------------

The route writes the block as a DEF and routes the listed nets in a scratch
session of its own (``flow/eco_route_scratch.tcl``). That session turns
every other net's wire into special wiring, one box for each segment, via
and patch, so the router sees only the listed nets as its own and treats
the rest as fixed shapes. Fixed shapes are not checked against each other,
so the clock nets' tapered wiring of run eco-3 raises no marker, and with
no net wired the router's first pass is an ordinary one, in which tiles
without a listed net cost almost nothing. The session routes globally with
``-allow_congestion``, routes in detail and writes each routed wire opcode
by opcode, with the block vias that it uses.

A marker between a listed net and a held one cannot be mended while the
held net stays fixed. The route therefore adds the held nets of the
remaining markers to the list and routes again, for at most three rounds.
Rounds before the last stop after ten router passes. The calling session
then replaces each listed net's wire by the routed one, writes it out
again in the same form, and stops with an error unless both forms are
equal.

Calling the route
-----------------

``eco_route nets reports_dir ?round_passes?`` is sourced from
``flow/eco_route.tcl`` and works on the current session's block. The
placement must be legal and the fill removed. It reads ``THREADS``, the LEF
and Liberty lists and the routing layers from the flow's environment.

================  ==========================================================
argument          meaning
================  ==========================================================
``nets``          names of the nets to route; their wires are replaced
``reports_dir``   folder for ``eco_route_drc.rpt``, ``eco_route_N.log``,
                  ``eco_route_nets.txt`` (every net rerouted) and the DEF
``round_passes``  router passes in each round before the last (default 10)
result            the number of markers left, also printed as
                  ``eco_route: N markers, M nets rerouted``
================  ==========================================================

A failed scratch session, a missing wire or a spliced wire that differs
from the routed one stops the route with an error.

Results
-------

.. code-block:: text

   eco_test: placed, 0 old cells moved at 38 s
   eco_test: 80 nets lose their wires at 41 s
   eco_route: round 1, markers by pass 33 13 12 9 6 6 6 6
   eco_route: round 1 leaves 6 markers, 6 neighbours join: _43585_ _07699_ net6019 _07710_ _26538_ _20633_
   eco_route: round 2, markers by pass 41 2 1 0
   eco_route: 0 markers, 86 nets rerouted
   eco_test: cells 368871 before, 368814 after, 368252 in place, 110 moved or changed, 452 new
   eco_test: untouched nets 46105, same wire 46105, different 0
   eco_test: untouched wire length 401716.040 um before, 401716.040 um after
   eco_test: untouched vias 551979 before, 551979 after, patches 88245 before, 88245 after
   eco_test: rerouted nets 86, wire length 510.771 um, vias 944, patches 137

The cells that moved or are new are fill cells placed again around the 40
buffers, and the buffers themselves. Apart from fill, the two blocks differ
only by the buffers: each of the 49,291 other cells keeps its master,
place, orientation and status (compared in a session of its own). The six markers that round 1 left were M2 shorts between listed nets and
six held signal nets, which the router could not move. Round 2 routed those
six nets again with the 80 and ended clean. Each of
the 46,105 other nets kept its wire to the byte: the test compares the raw
opcode and data stream of every wire before and after.

====================================  ==================================
figure                                run eco-4 (40 buffers)
====================================  ==================================
nets rerouted                         86 (80 changed, 6 neighbours)
router markers, end of route          0
markers by pass, round 1              33, 13, 12, 9, 6, 6, 6, 6
markers by pass, round 2              41, 2, 1, 0
route time, both rounds               12.5 min, 15.2 min beside other runs
whole test                            13.7 min, 16.8 min beside other runs
peak memory, scratch session          8.6 GB
peak memory, calling session          1.4 GB
other nets with a changed wire        0 of 46,105
====================================  ==================================

With no change (``ECO_TEST_BUFFERS=0``) the route returns at once:

.. code-block:: text

   eco_route: 0 markers, 0 nets rerouted
   eco_test: cells 368871 before, 368871 after, 368871 in place, 0 moved or changed, 0 new
   eco_test: untouched nets 46151, same wire 46151, different 0
   eco_test: untouched vias 552642 before, 552642 after, patches 88342 before, 88342 after

The fill is placed again exactly as it was, so the block is unchanged.

The 40-buffer test ran twice, with the route of commits f12a4bb and
ac3e858. The second run shared the machine with other sessions (load about
20 on 15 cores), which explains its longer time. Both runs gave the same
markers by pass and the same figures, and their routed wire files are equal
byte for byte. The first run stopped with an error in its last step, after
the block had been written, and that step was taken out of the test. The
routed wires carry 944 vias and 137 patches, and each came across: the
splice writes the spliced wires out again and compares them with the
router's.

Checks after fill
-----------------

``flow/eco_check.tcl`` runs the router's own checker (``drt::check_drc``)
on the 20 tiles of 25 um that the 86 rerouted wires cross, on the filled
ECO block and on ``6_final.odb``. It found 330 markers on the released block
and 337 on the ECO block. None of the 330 went away, and the seven new ones
are all ``Corner Spacing`` on M2 to M4 between a rerouted net and another
net. On the released block the same checker reports 20 such markers in
these tiles, on wiring that the router left clean and that sign-off's DRC
deck passed, so the checker's figures are not the router's. Whether the
seven are real was not checked against the kit's DRC deck, which in run
signoff-4 judged 50 of the die's 247 windows.

Failed attempts
---------------

=====================================  ==========================================
attempt                                what happened, and the change
=====================================  ==========================================
4 buffers, one round                   5 markers stayed for 60 passes, then the
                                       splice stopped on a grid via
                                       (``via1_2_182574_18_1_5071_36_36``) whose
                                       boxes changed in the DEF round trip. The
                                       splice now carries only the vias that the
                                       routed wires use.
4 buffers, neighbour rounds            2 markers left and ``check_placement``
                                       failed (DPL-0033): the test locked its own
                                       new buffers, which insert_buffer leaves
                                       placed, so they were never legalized. The
                                       test now locks the old cells first.
=====================================  ==========================================

Not checked
-----------

* Timing of the ECO block, and extraction, were not run.
* The kit's DRC deck was not run on the ECO block.
* A pin without an access point (DRT-1231) in the scratch session stops the
  route with the scratch log. No case was met, and no neighbour round
  answers it.
* Changed clock nets were not tested. A rerouted clock net with a
  non-default rule reads back with the markers of run eco-3, like every
  other clock net.
