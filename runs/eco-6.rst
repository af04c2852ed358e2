Run eco-6: two routes of ECO 1.1 that judge the held nets' corners
==================================================================

Run eco-5 left 12 corner-spacing markers between rerouted nets and held
ones, which the scratch router does not judge against special wiring. Run
eco-6 tried two ways to let the router see those pairs, on the same placed
ECO block (``5_eco_place.odb`` of run eco-5, 206 changed nets), at 12
threads.

Nets near the patch kept as ordinary wiring
-------------------------------------------

The scratch session kept every held net with a wire within 2 um of a
changed net's cells as ordinary wiring, 1,683 nets, and held the other
44,343 as special wiring. Clock nets with the tree's rule stayed special,
because their tapered pin wiring reads back with markers (run eco-3). The
router found far more markers in its first passes, and then stopped on a
pin of a kept net:

.. code-block:: text

   eco_route_scratch: kept 1683 nets beside the listed ones as ordinary wiring at 21 s
   [INFO DRT-0199]   Number of violations = 578.
   [INFO DRT-0199]   Number of violations = 220.
   [ERROR DRT-1231] Pin u_regs.counter_index\[0\]$_SDFFE_PN0P_/D does not have access point

A pin of a kept net is accessed among the special boxes of its neighbours,
whose vias over the pins leave it no legal access point once the router
rips the net up. The halo was dropped. The route now holds a kept net
again when one of its pins has no access point, and repeats the round.

Held nets named by a check kept as ordinary wiring
--------------------------------------------------

After each splice the router's checker (``drt::check_drc``) runs on the
spliced block, read from its DEF, around the rerouted nets. The held nets
that its markers name are kept as ordinary wiring in the next route, which
routes all changed nets again from the block as it was before the ECO
route:

.. code-block:: text

   eco_route: check 0 finds 12 markers on rerouted nets beside 12 held nets
   eco_route: round 1, markers by pass 338 44 28 1 1 0
   eco_route: the router also moved 4 kept nets: _20533_ _23258_ clknet_2_1__leaf_u_regs.fabric_clk net4878
   eco_route: check 1 finds 8 markers on rerouted nets beside 7 held nets
   eco_route: round 1, markers by pass 298 41 25 0
   eco_route: check 2 finds 5 markers on rerouted nets beside 5 held nets
   eco_route: 5 markers, 212 nets rerouted

Each check cleared the pairs that it named, but the new route of all 208
nets met other held nets: only one of the 8 markers of check 1 and none of
the 5 of check 2 repeats a pair of check 0. The count falls slowly, because
every route starts again from nothing. The next route starts from the
spliced block instead and routes only the nets that a marker names (run
eco-7).

==============================  ==================  ==================
figure                          halo kept           nets named kept
==============================  ==================  ==================
nets kept as ordinary wiring    1,683               12, then 19
router markers by pass          578, 220, stopped   see above
markers found by the check      not reached         12, 8, 5
nets rerouted                   not reached         212
time in the ECO route           8 minutes, failed   21 minutes
==============================  ==================  ==================

No sign-off run was made on either block.
