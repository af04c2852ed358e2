Run eco-1: the ECO stage on the routed block of run signoff-2
=============================================================

The ECO stage (``flow/eco.tcl`` at commit ba0d0bf, ``ECO_ENABLE=1``, eight
threads) was run on ``5_route.odb`` of run signoff-2, a routed block with a
hold miss of -2.9 ps at the fast corner on four scan inputs. It ran beside the
first two hours of run signoff-3, so the machine was not free.

Repair
------

Extraction in its own session and the repair behaved as intended. The
repair inserted 31 hold buffers and moved no placed cell by more than
10.7 um:

.. code-block:: text

   eco: before slow setup WNS     5.6 ps, hold WNS    2.3 ps
   eco: before fast setup WNS   299.4 ps, hold WNS   -2.9 ps
   [INFO RSZ-0032] Inserted 31 hold buffers.
   eco: repair fast setup WNS   299.4 ps, hold WNS    3.1 ps
   eco: round 1, 31 cells added, 62 nets to route again
   [INFO GRT-0009] rerouting 21 nets.

The figures after repair use Steiner estimates on the 62 changed nets and
the extracted parasitics elsewhere. No figure from a session that reads the
rerouted block's own parasitics exists, because the route did not end.

Incremental route
-----------------

Global routing touched only the changed nets, but ``detailed_route`` then
worked over the whole block. Its first pass took 32 minutes and 4 hours of
CPU, about as long as the first pass of a full route, and ended with 596
markers. The second pass was at 80% with 562 markers and 24.6 GB after
another 28 minutes, when the run was ended to leave memory for run
signoff-3's detailed route.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 596.
   [INFO DRT-0267] cpu time = 04:07:23, elapsed time = 00:32:25, memory = 22166.62 (MB), peak = 23762.16 (MB)

The markers are not on the 62 changed nets alone. The router read back a
block that had none and reported hundreds in its first pass, so wiring that
the router wrote is not read back the same way, and each ECO round costs
about a full detailed route (two hours at twelve threads). The stage is
switched on (``ECO_ENABLE = 1``) because a block with no miss is passed on
unchanged, but a miss on a routed block still needs a full route to mend.

=========================  ==============  ==============================
figure                     routed block    after the ECO repair
=========================  ==============  ==============================
cells                      53,187          53,218
hold WNS at FF             -2.9 ps         +3.1 ps (estimated new nets)
setup WNS at SS            +5.6 ps         +5.6 ps
router markers             0               562 after two passes, not ended
run time                   none            over 60 minutes, not ended
peak memory                none            24.6 GB
=========================  ==============  ==============================
