Run eco-2: the ECO stage's route on a nearly free machine
=========================================================

Run eco-2 repeats run eco-1 on the same routed block of run signoff-2
(hold -2.9 ps at FF), with ``flow/eco.tcl`` of commit 2d4fb31 at twelve
threads, beside a CI run for its first 23 minutes and alone after that.

The repair was the same as in eco-1: 31 hold buffers, +3.1 ps at FF with
estimated new nets, no setup lost. The detailed route again worked over the
whole block. Its first pass ended with the same 596 markers, nearly all
metal spacing on M1 and M2 where the router reaches the cell pins, and the
second pass cleared only 47 of them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 596.
   Metal Spacing      219    319      2      0      0      0
   [INFO DRT-0267] cpu time = 04:14:09, elapsed time = 00:23:19, memory = 23531.62 (MB), peak = 26374.67 (MB)
   [INFO DRT-0199]   Number of violations = 549.
   [INFO DRT-0267] cpu time = 03:35:48, elapsed time = 00:19:06, memory = 24213.30 (MB), peak = 27057.23 (MB)
   [ERROR DRT-1231] Pin fetch_data\[79\]$_SDFF_PN0_/D does not have access point

Two minutes into the third pass the router stopped with DRT-1231 on a pin
of a net that the ECO had not touched. The stage's answer to that error,
which destroys that net's wires and routes again, could not run: it reads
the route's log from the reports folder, which the make rule of the stage
creates but the ``run-tcl`` target used here does not. The stage now
creates the folder itself.

=========================  ==============  ==============================
figure                     eco-1           eco-2
=========================  ==============  ==============================
threads                    8               12
markers after pass 1       596             596
markers after pass 2       not reached     549
end                        ended by hand   DRT-1231 in pass 3
time in detailed route     over 60 min     44 min
peak memory                24.6 GB         27.1 GB
=========================  ==============  ==============================

The markers are not on the changed nets. A routed block that the router
left with no marker reads back with about 540 spacing markers on M1 and M2,
so each ECO round is a full route in all but name, and its end is not in
sight after two passes. This is the third attempt at an ECO round on a
routed block (after the first run of DR21 and run eco-1), and none has
ended. Hold is therefore closed upstream (global route repairs with 10 ps
to spare, and stitching by clock net), and the stage stays on only to pass
a block with no miss through unchanged.
