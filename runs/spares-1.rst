Spares 1: spare clusters on 1.0's floorplan
===========================================

Run spares-1 tries the spare cells of the compact derivative 1.4 on 1.0's
floorplan (``build/bpu/2_floorplan.odb`` of the released build), whose macro
arrangement the derivative shares. The flow was run from placement to global
route in a scratch folder with ``SPARE_PITCH = 23``, ``SCAN_SKIP = spare_*``
and ``ECO2_SKIP = spare_*``, at 4 threads. Detailed routing, the timing ECO
and the threshold swap were not run.

Placement
---------

The spares were created right after timing-driven global placement. The
grid has 8 columns and 6 rows at 23 um, of which 12 points fall on macros or
channel blockages, and the two block-table channels add one cluster each:

.. code-block:: text

   spares: c14 grid    at 58.95 51.68 um, 19 cells flops on loop_clk
   spares: c36 channel at 21.38 61.44 um, 8 cells
   spares: 38 clusters (12 grid points dropped), 700 cells, 78.9 um2, 1.09% of 7252.5 um2 of standard cells
   report: 700 spare cells, of which 72 flops clocked by clk from clock gates, tied and unread
   report: flow checks passed

``check_placement`` passed, and ``make check`` passed with the 72 spare
flops listed. In the first try ``global_connect`` skipped all 628 spare
gates and ties with ODB-0383, because it leaves dont_touch cells alone, and
their supply pins stayed open. ``flow/spares.tcl`` now connects them
itself, and the second try had no ODB-0383.

Every spare kept its master, place, orientation (that of its row), fixed
status, dont_touch and tie nets from placement through stitching, the tree
and global route. The inventory of the global-route database reads 700
spare cells, all ``FIRM`` (DEF's FIXED) and LVT, 628 with dont_touch and the
72 flops without. Placement, rerun after a change to ``spare_plan`` that
left the points alone, gave the same database.

Stitching and the tree
----------------------

.. code-block:: text

   stitch: 72 flops left off the chains by SCAN_SKIP (spare_*)
   scan_chains: 10990 flops on 8 chains, 72 left off by SCAN_SKIP

The tree builder took the 72 spare flops as sinks without ODB-0370. Their
clock arrivals at the slow corner (placement parasitics, M5 clock wires)
lie between 288.7 and 327.5 ps, mean 308.9 ps, against 267.7 to 330.3 ps,
mean 309.0 ps, for the other 10,936 ``clk`` sinks, and the gate behind each
spare flop is the one chosen at placement.

The spare flops make the tree later and wider. To tell them from the other
spares, the tree was built once more on the same stitched block with the
spare flops' clock pins cut. The first column is the released build's log,
at 12 threads:

==================================  ==============  ================  ==============
figure after the tree               1.0 (released)  spares,           spares
                                                    flops unclocked
==================================  ==============  ================  ==============
``clk`` sinks                       10,936          10,936            11,008
balance target                      319.3 ps        320.3 ps          331.3 ps
delay buffers                       2               3                 36
``clk`` arrival min to max (ps)     271.9 to 319.1  272.1 to 319.3    267.7 to 330.3
``clk`` spread                      47.2 ps         47.2 ps           62.6 ps
clock buffers                       1,033           1,034             1,089
cells, cell area                    45,309,         46,031,           46,110,
                                    7,591.5 um2     7,672.1 um2       7,688.0 um2
``clk`` setup and hold WNS          3.3, 2.1 ps     1.8, 2.3 ps       4.9, 2.3 ps
==================================  ==============  ================  ==============

A second try chose, for each cluster, the gate with the most registers
within 10 um instead of the gate of the nearest register. It gave a
331.5 ps target, 32 delay buffers and 60.2 ps of spread, so the simpler rule
was kept. In that try the latest branches as built, before leaf repair and
balancing, included six of the update queue's payload gates that had no
spare flop, so the builder's trees moved as a whole when the sinks were
added, not only the branches that took them. The spread stays under the
80 ps and the insertion under the 350 ps of the specification.

Global route
------------

.. code-block:: text

   groute: slow clk  setup WNS     0.8 ps, TNS       0.0 ps, hold WNS   31.5 ps
   groute: fast clk  setup WNS   286.7 ps, TNS       0.0 ps, hold WNS    9.9 ps
   groute: wirelength 499677 um

No layer overflowed. The released build read +0.4 ps of setup and 10.0 ps
of hold there, on 497,488 um of wire.

Coverage
--------

Every standard cell of the placed, tree and global-route databases lies
within 25 um of a cluster. The worst is a tap at the top of bank 0's
channel, 21.63 um from cluster c22:

.. code-block:: text

   coverage: worst PHY_EDGE_ROW_299_2_Left_238 (TAPCELL_ASAP7_75t_L) at 19.98 83.03 um, 21.63 um from cluster c22
   coverage: PASS every one of 50147 cells within 25 um

With cluster c36 (bank 0's channel) removed from a copy of the placed
database, the check failed as it should:

.. code-block:: text

   coverage: worst PHY_EDGE_ROW_225_2_Left_164 (TAPCELL_ASAP7_75t_L) at 19.98 63.05 um, 37.95 um from cluster c08
   coverage: FAIL 321 of 47764 cells beyond 25 um

With c16 in the middle of the core removed instead, the check still passed
(worst 22.39 um), because the neighbouring clusters lie 23 um apart.

Settings left empty
-------------------

With the spare settings empty, placement of 1.0 at 4 threads with the new
scripts gave the same ``3_place.odb`` as with the released scripts, and
both equal the released build's. Stitching it gave the released
``3_stitch.odb``. The stamp strings of build/bpu are unchanged, but the
stamps of placement and stitching differ, because ``flow/place.tcl`` and
``flow/stitch.tcl`` changed, so make reruns those two stages once and they
write the same databases. With the released versions of the two scripts in
place, every stamp of build/bpu matched.

Run times at 4 threads: placement 193 to 199 s (183 to 186 s without
spares), the report 45 s, stitching 8 s, the tree 187 s and global route
458 s.

Unchecked
---------

The spares were not routed, so the detailed router's pin access on them,
the timing ECO and the threshold swap on a block with spares are still to
be seen. The swap's choice of cells was checked alone on the tree database,
where ``ECO2_SKIP`` kept out the 628 spare gates and ties. Sign-off's
equivalence, gate-level simulation and scan simulation were not run on a
block with spares. The pitch was chosen on trial floorplans of the
derivative's outline built from 1.0's netlist, not on the derivative's own.
