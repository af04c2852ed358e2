Run eco-5: ECO 1.1 on the routed block of release 1.0
=====================================================

Run eco-5 is the first full ECO 1.1: ``make eco1`` and ``make signoff-eco1``
on the flow of commit d0b28cd, in a build whose ``build/bpu/`` holds the
routed block of run signoff-4 (1.0), at 12 threads.

The patch
---------

The patched RTL synthesized to 44,676 cells (44,660 for 1.0).
``scripts/eco_patch.py`` cut both netlists into 23,785 points and 12,071
leaves. 12,311 points differed in structure, because ABC maps the whole flat
block again. The ABC sweep merged all but 40 of them, and Yosys proved 35 of
those 40 equal:

.. code-block:: text

   eco_patch: 12311 points differ in structure
   eco_patch: 40 points left apart by the sweep
   eco_patch: 40 points proved, 5 changed
   eco_patch: changed inst:u_regs.state[0]$_SDFF_PN0_/D
   eco_patch: changed inst:u_regs.state[3]$_SDFF_PN0_/D
   eco_patch: changed port:ahb_hrdata[0]
   eco_patch: changed port:ahb_hrdata[20]
   eco_patch: changed port:ahb_hrdata[8]
   eco_patch: 107 cells in the changed cones, reading 70 leaves

The three data bits are the ones set in 0x00100101, and the two state bits
carry the new decode (a read at 0x030 goes to ``READ_REGISTER``, a write
still to ``ERROR_FIRST``). The comparison took 4.4 minutes. Compared with
itself, 1.0's netlist gives no changed point.

The first place stage swept 465 cells, 439 of them the clock tree's dummy
loads (``clkload*``), which have no loads by design. The sweep now walks
back only from the nets that the changed points left, and removes 26 cells.
The new cells were placed at the middle of the pins that they meet and
legalized with every other cell locked. Repair had nothing to do: with 1.0's
extracted parasitics and estimates for the new nets, setup stayed at +3.5 ps
at SS and hold at +6.0 ps at FF.

Route
-----

The ECO route took the 206 changed nets to 0 router markers in two rounds
(markers by pass 267, 49, 42, 5, 5, 2, 2, 2, 2, then two neighbours joined
and 232, 50, 23, 0), 208 nets rerouted, in 12.6 minutes with 5.7 GB at the
peak of the scratch session.

Sign-off's routing check then failed on 12 corner-spacing markers:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 1098 s
     fail rules/Corner_Spacing/M2: 7 ... _00007_ and _23258_ at 26.130 32.607 um, ...
     fail rules/Corner_Spacing/M3: 5 ... clknet_2_1__leaf_u_regs.fabric_clk and eco1_net_23 at 7.155 18.173 um ...

Every marker pairs a rerouted net with a held one. The scratch router does
not judge corner spacing between its own wires and the special wiring that
stands in for the held nets, so it reported none. The router's checker
(``drt::check_drc``) on the spliced block, read from its DEF, finds exactly
these 12. The ECO route now runs that check around the rerouted nets after
each splice, and a held net that a marker names is routed again with the
changed nets, for at most two more rounds.

``record`` failed because ``runs/signoff.csv`` has no row for
``bpu_eco1`` yet, which a run with ``RECORD=1`` writes.

Results
-------

==============================  =====================  =====================
figure                          1.0 (run signoff-4)    eco-5
==============================  =====================  =====================
cells added, removed, resized   none                   107, 26, 0
cells moved                     none                   0
nets rerouted (sign-off)        none                   234
router markers by pass          0                      see above; sign-off 12
setup WNS func SS, TT, FF       +3.5, +268.3, +315.0   +3.5, +268.3, +315.0
hold WNS func SS, TT, FF        +24.5, +13.9, +6.0     +24.5, +13.9, +6.0
hold WNS shift SS, TT, FF       +15.1, +11.6, +6.0     +15.7, +12.0, +6.0
``hclk`` setup at SS (flow)     +971.4 ps              +961.2 ps
clock-pin slew at TT            49.9 ps                49.9 ps
IR drop                         2.07%                  2.07%
idle, partial load power        9.5%, 39.7%            9.53%, 39.70%
cell area                       7,611.6 um2            7,618.4 um2
sign-off verdict                SIGNOFF PASS           FAIL (routing, record)
==============================  =====================  =====================

Slack figures are in ps, from sign-off. The stages took 264 s (compare),
194 s (place), 754 s (route), 128 s (final), 17 s (GDS) and 141 s (views),
and the sign-off run 19 minutes. Every other check passed: equiv 6
of 6 on the resynthesized netlist, frozen 7 of 7 (ports, pins, pin order,
outline, clock tree and placement kept, with the 26 swept cells under
``except``), bench 16 of 16, gate-level simulation 24 of 24, mutants 29 of
30 and 19 of 20, coverage, LVS, DRC (50 of 247 windows sampled), and
``rebuilt`` on the ECO's own views. The project's five checks passed.
