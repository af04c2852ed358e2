Run readback-1: one router pass on an untouched routed block
============================================================

Run readback-1 checks the claim of DR21 that a routed block with no marker
reads back with hundreds of them. It reads ``5_route.odb`` of run signoff-4,
which the router had left with 0 violations, changes nothing, and runs one
pass of the detailed router at 12 threads:

.. code-block:: tcl

   read_db build/bpu/5_route.odb
   set_routing_layers -signal M2-M7 -clock M4-M7
   detailed_route -droute_end_iter 1 -output_drc readback_drc.rpt -verbose 1 -no_pin_access

``-no_pin_access`` keeps the access points stored in the database, so that a
fresh pin access analysis is ruled out as the cause. The ECO stage runs the
router without it.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 491.
   Viol/Layer          M1     M2
   Metal Spacing      194    297
   [INFO DRT-0267] cpu time = 04:41:42, elapsed time = 00:25:09, memory = 20062.38 (MB), peak = 22692.32 (MB)
   Total wire length = 402197 um.
   Total number of vias = 552642.

==============================  ================  ==================
figure                          end of signoff-4  readback-1, pass 0
==============================  ================  ==================
router markers                  0                 491 (M1 194, M2 297)
wire length                     402,197 um        402,197 um
vias                            552,642           552,642
time                            1.9 h (7 passes)  25 min (1 pass)
==============================  ================  ==================

The wire length and the via count after the pass equal those that the
router wrote, so the markers are found on the block as it was read, with no
ECO edit and no new pin access. The router also works through every tile of
the block in this pass, which is why an ECO round costs about 25 minutes a
pass before its markers are mended. The run was stopped at the start of the
second pass. Where the markers lie was not written, because the router
writes its report only at the end. Sign-off's routing check and the DRC
deck passed on the same block in run signoff-4, so the markers are the
router's view of the read-back block.

This does not change the ECO stage. It supports the decision of DR21 to
close hold before routing.
