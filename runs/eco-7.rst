Run eco-7: ECO 1.1 routed from the spliced block
================================================

Run eco-7 routes ECO 1.1 again on the placed block of run eco-5 (206
changed nets), with the flow of the commit that records this run, at 12
threads. After each splice, the router's checker (``drt::check_drc``) runs
on the spliced block around the rerouted nets, as in run eco-6. Each later
route now starts from the spliced block, not from the block before the ECO
route, and routes only the rerouted nets that a marker names. Every other
rerouted net and the held nets that the markers name are ordinary wiring in
that route, so that the router judges their corners, and all other nets are
held as special wiring.

.. code-block:: text

   eco_route: round 2, markers by pass 232 50 23 0
   eco_route: check 0 finds 12 markers on rerouted nets beside 12 held nets
   eco_route: round 1 routes 11 nets in a scratch session, log build/eco1/reports/eco_route_1.log
   eco_route: round 1, markers by pass 125 12 7 1 1 0
   eco_route: the router also moved 6 kept nets: _20533_ _20542_ _23258_ clknet_2_1__leaf_u_regs.fabric_clk eco1_net_1 net4878
   eco_route: check 1 finds 4 markers on rerouted nets beside 4 held nets
   eco_route: round 1, markers by pass 58 0
   eco_route: check 2 finds 1 markers on rerouted nets beside 1 held nets
   eco_route: round 1, markers by pass 19 0
   eco_route: check 3 finds 0 markers on rerouted nets beside 0 held nets
   eco_route: 0 markers, 213 nets rerouted

The first route is the one of run eco-5. The checks then found 12, 4, 1
and 0 markers, and each later route touched only 11, 2 and 1 nets. The
router moved one clock net of the tree, ``clknet_2_1__leaf_u_regs.fabric_clk``,
whose corner met a new net. The first pass of each later route reports
markers on the tapered pin wiring of that net and of the other ordinary
nets, as in run eco-3, and clears them within a few passes. The ECO route
took 25.5 minutes in all, with 5.5 GB at the peak of a scratch session.

Targets of the ECO
------------------

The patch sets the ECO's goals in its configuration. It adds the 107 cells
of the five changed cones and sweeps the 26 cells that only the old cones
read, so 232 nets change their pins (206 rewired and 26 removed). The
goals allow a tenth more cells for repair (118 added at most), no other
removed cell (26), no moved or resized cell of 1.0, and a fifth more
rerouted nets for neighbours (278 at most).

Sign-off
--------

``make eco1`` then ran the flow's final stages, GDS and views on the routed
ECO block, and ``make signoff-eco1 RECORD=1`` signed it off:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 311 s
   PASS  routing      6 of 6 items passed, 1008 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpu_eco1: 30 passed; not applicable: antenna, levels, faults, record

The first sign-off of this block stopped at ``rebuilt``, because
``views/eco1/`` still held the models of run eco-5's block. They were
replaced by the ones built here, and the run was made again from the start.

==============================  =====================  =====================
figure                          1.0 (run signoff-4)    ECO 1.1 (eco-7)
==============================  =====================  =====================
cells added, removed, resized   none                   107, 26, 0
cells moved                     none                   0
nets rerouted (sign-off)        none                   239
router markers                  0                      0 (checks 12, 4, 1, 0)
setup WNS func SS, TT, FF       +3.5, +268.3, +315.0   +3.5, +268.3, +315.0
hold WNS func SS, TT, FF        +24.5, +13.9, +6.0     +24.5, +13.9, +6.0
hold WNS shift SS, TT, FF       +15.1, +11.6, +6.0     +15.7, +12.0, +6.0
``hclk`` setup at SS (flow)     +971.4 ps              +963.2 ps
clock-pin slew at TT            49.9 ps                49.9 ps
IR drop                         2.07%                  2.07%
idle, partial load power        9.5%, 39.7%            9.53%, 39.70%
cell area                       7,611.6 um2            7,618.4 um2
wire length, vias               402,197 um, 552,642    403,443 um, 553,980
ECO route time, peak memory     not run                25.5 min, 5.5 GB
==============================  =====================  =====================

Slack figures are in ps, from sign-off. Every check of the sign-off tool
passed, among them equiv (6 of 6) on the resynthesized netlist, bench (16
of 16), gate-level simulation (24 of 24), mutants (29 of 30 and 19 of 20),
coverage (99.8% of lines, 97.7% of branches), LVS, DRC (50 of 247 windows
sampled, as for 1.0), ``rebuilt`` on ``views/eco1/`` and the eight goals.
The project's five checks ran beside it and passed: floorplan and SLVT,
clock tree with clock-pin slew at every corner, reset X-check, scan shift
through all eight chains, and power ratios (idle 1.243 mW, partial 5.178
mW, full 13.045 mW of standard-cell power at TT).
