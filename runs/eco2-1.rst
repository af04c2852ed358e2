Run eco2-1: first threshold swaps on the 1.1 block
==================================================

Run eco2-1 is the series of ``make eco2-swap`` runs that brought up
``flow/eco2.tcl`` on the routed block of ECO 1.1 in the working build, whose
DEF equals the one of release 1.1 (run signoff-5). Each run read the
block's own extraction, swapped in passes of SLVT to LVT and then LVT to
RVT at batch factors 4, 2 and 1.25, and checked each batch in ``func`` and
``shift`` at SS and FF. None of them wrote a block. Four faults of the
stage showed up in turn.

The predicted growth was zero for every cell, because
``get_timing_edges -of_objects`` returns its list wrapped in one more level,
so the arc delays read nothing. The first LVT-to-RVT batch took 41,852
cells, and its worst path fell to -259 ps at SS:

.. code-block:: text

   eco2: L to R, factor 4: 34 misses left after round 6 (20 without a suspect), batch backed out
   eco2: L  to R, factor 4   :     0 taken, 41852 backed out, setup WNS   3.56 ps, hold WNS 24.47/ 6.05 ps, 109 s

With the delays read, the first run to end (the second column below) held
34,820 cells in that batch and still backed it out whole, because a miss
whose swaps an earlier miss had already backed out (the same path seen by
both sessions, or by several endpoints) counted as a miss that no swap
explains. Such a miss now counts those swaps as recovered. Instance names
with bus brackets, which the database stores escaped, were not found
either, so registers were missing from the suspects and the reference pins
stopped the stage. ``db_inst`` now tries both forms.

The next runs converged slowly, 4 to 8 swaps a round, and ended on one miss
of 0.3 to 0.9 ps at ``u_perceptron.u_px_s2_b0.u_macro/raddr_in[5]`` with no
swap on its path. Its path had not changed, but the output slew of
``_76573_`` rose from 41.7 to 47.2 ps, because the timer gives a cell's
output the worst slew of all its input arcs and the driver of a side input
had swapped. Backing out swaps on the path made the miss worse (0.66 to
0.90 ps). The suspects of a miss now include every cell on a net that the
path's cells read or drive, the swaps on the path go back first, and the
swaps beside it go back all at once when none is left on the path.

The last run of the series (the last column) took 38,830 swaps, with the
stage's Liberty estimate of the logic leakage at TT falling from 72.7 to
14.5 uW, and then stopped before writing the block, because its script was
edited while it ran. The timer's ``source`` reads a script as it goes, so a
script must not change under a running stage.

=========================  =============  =============  =============
figure                     1.1            first to end   last run
=========================  =============  =============  =============
LVT to RVT swaps kept      none           0              38,766
SLVT to LVT swaps kept     none           56             64
setup WNS ``func`` SS      +3.49 ps       +3.49 ps       +3.92 ps
hold WNS ``func`` SS, FF   +24.47, +6.05  +24.47, +6.05  +28.71, +6.92
endpoints under 20 ps, SS  7              7              7
logic leakage, Liberty TT  72.7 uW        71.9 uW        14.5 uW
=========================  =============  =============  =============

Two further changes went in before run eco2-2. The sessions read the
parasitics before the constraints, as sign-off does, because the
constraints choose each port budget's reference register by its clock
arrival (run sdc-views-1). The registers on the clock nets of the
reference registers keep their masters.

Not checked in this series: the stage's timing against sign-off, and the
``shift`` figures of the two-corner session, whose reference registers
differ from sign-off's one-corner ones (its SS hold read +24.47 ps where
sign-off read +15.7 ps on 1.1).
