Stitch 1: scan chains by clock net
==================================

Run stitch-1 tries the scan stitching of branch ``stitch-by-branch``
(commit 47d3946, design review DR22) on the RTL and flow of run signoff-2.

Cause
-----

The stitching took all scan flops of a domain in one snake by row across the
core. In run signoff-2, 9,290 of the 10,982 QN to SI links therefore joined
flops behind two different clock nets, whose arrivals spread over 45 ps
after the tree. The QN to SI path between neighbours is a few picoseconds
long, so hold repair at the fast corner, with ``scan_en`` released, buffered
most of them: 4,101 hold buffers at the clock tree and 4,421 at global
route, about 7,100 of whose chains end on SI pins.

Fix
---

``flow/stitch.tcl`` now groups the flops of each domain by the net at their
clock pin (72 nets in ``clk``, 2 in ``hclk``). Within a group the flops
follow the curve along which the tree builder sorts a net's sinks before it
cuts them into leaf clusters, so neighbours mostly share a leaf buffer. The
groups follow the same curve by their centres, and each is entered at the
flop nearest the end of the one before. Chain lengths, the ports and the rule
that no chain ends on a synchronizer's first stage are as before.

Results
-------

The clock tree was run on the placement of run signoff-2 with both
stitchings, at 2 threads. The old stitching's ``cts:`` lines matched run
signoff-2 word for word.

==========================================  ==============  ==============
figure                                      by location     by clock net
==========================================  ==============  ==============
links between two clock nets                9,290           72
links whose flops share a leaf buffer       1,056           9,201
hold endpoints before repair at the tree    3,724           206
hold buffers at the tree (margin 3 ps)      4,101           410
of which on paths to SI pins                3,739           44
cells after the tree                        48,761          45,066
cell area after the tree                    7,825.7 um2     7,556.4 um2
clk setup and hold WNS after the tree       3.5, -0.9 ps    8.5, 2.5 ps
clk arrival spread, worst clock-pin slew    45.5, 57.8 ps   45.4, 57.1 ps
scan wire, QN pin to SI pin (Manhattan)     45,966 um       62,197 um
signal-net HPWL after the tree              283,595 um      298,241 um
==========================================  ==============  ==============

A clean clone of commit 47d3946 was then run with ``make signoff RECORD=1``.
Its global route inserted 241 hold buffers (4,421 in run signoff-2), had no
overflow, and met setup and hold:

.. code-block:: text

   groute: before repair, setup WNS -13.6 ps, hold WNS -5.9 ps
   [INFO RSZ-0032] Inserted 241 hold buffers.
   groute: slow clk  setup WNS     1.6 ps, TNS       0.0 ps, hold WNS   23.8 ps
   groute: fast clk  setup WNS   286.1 ps, TNS       0.0 ps, hold WNS   10.0 ps

Global route took 17 minutes against 41 in run signoff-2, and its wire was
497,134 um against 486,716 um. Detailed routing ended with no violation
after 2 hours 22 minutes (peak 23.4 GB, beside other runs), and the ECO
stage's extraction found no setup, hold or electrical miss at either
corner, with ``scan_en`` released so that the shift paths count:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   eco: before slow setup WNS    20.6 ps, hold WNS   20.1 ps
   eco: before fast setup WNS   296.5 ps, hold WNS    3.0 ps
   eco: no setup, hold or electrical miss, so the routed block is kept

The same lines in run signoff-2 read +5.6 ps of setup at SS and -2.9 ps of
hold at FF.

Unchecked
---------

* The clean clone's sign-off had not run when this record was written, so
  the branch has no verdict, and its clock-pin slew is not known.
* Shift-mode hold after routing is not known for the new order.
* The longer scan wires load the flops' QN nets: before repair, setup WNS
  at the tree was -105.2 ps against -84.2 ps, and repair recovered it.
