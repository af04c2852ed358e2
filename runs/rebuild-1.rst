Rebuild 1: released blocks on the derivative's flow
===================================================

The compact derivative changed scripts that the released blocks share:
``flow/floorplan.tcl``, ``flow/pins_copy.tcl`` (its LEF reader moved to
``flow/pins_lef.tcl``), ``flow/place.tcl``, ``flow/stitch.tcl``,
``flow/eco2.tcl``, ``flow/eco2_residue.tcl``, ``flow/eco_route.tcl``, the
checks and the Makefile. Each change takes a setting whose default keeps the
released behaviour. Run rebuild-1 shows what the released blocks become on
that flow.

Two clean clones of commit aa07a0a, whose flow scripts are those of run
if12-2 (the commits after it change documents and run records only), were
built side by side with empty home and build folders, at 12 threads:

* ``make eco2 && make release-digests``: 1.0 from synthesis to its routed
  block, ECO 1.1 on it and the threshold swap 1.2 on 1.1's block.
* ``nice make g950 && make release-digests
  RELEASE_DIGESTS=runs/release-g950.sha256``: the 950 MHz grade and its
  swap, at lower priority.

1.0, 1.1 and 1.2
----------------

.. code-block:: text

   flow: 5_route done in 2952 s
   droute: 0 violations left
   eco: no setup, hold or electrical miss, so the routed block is kept
   eco1: 107 cells added, 26 removed, 206 nets to route
   eco2: 38535 cells resized in all
   eco2: stage done in 1186 s
   release: build/bpu/6_final.def: OK
   release: build/eco1/6_final.def: OK
   release: build/eco2/6_final.def: OK

The chain took 1 hour 56 minutes (21:21 to 23:17 UTC), most of it in 1.0's
detailed routing (49 minutes beside the grade's). The DEFs of 1.0, 1.1 and
1.2 have the digests of ``runs/release.sha256``, so the three released
blocks rebuild as released on the derivative's flow. The abstracts and
timing models of 1.1 and 1.2 equal those under ``views/eco1/`` and
``views/eco2/`` byte for byte. ``make eco2`` builds no views of 1.0, so
1.0's were not compared. On the way, 1.0's
placed, stitched and tree databases had the MD5 digests of the earlier
rebuild of 1.0 on commit f3f4af2, whose DEF also equals release 1.0's
(``04eeee14...`` for the placed one). Its global-route database differed
from that rebuild's by 20 bytes of the
binary file, while the DEFs written from both and the route guides were
equal, and the log lines of the stage matched. The difference was not
traced further, because the routed DEF came out equal.

The grade
---------

.. code-block:: text

   flow: 5_route done in 5819 s
   droute: 0 violations left
   eco: after  slow setup WNS     7.2 ps, hold WNS   28.0 ps
   eco2: after   func  slow setup WNS    7.45 ps, hold WNS  33.56 ps
   release: build/g950/swap/6_final.def: OK

The grade ran at lower priority beside 1.0's chain, so its detailed routing
took 97 minutes against 57 in release run signoff-9. Its DEF before the swap
has release run signoff-9's digest (``a1da663c...``), and
``make release-digests RELEASE_DIGESTS=runs/release-g950.sha256``, run as
soon as the swapped block's final stage had written its DEF (23:41 UTC,
while ``make g950`` went on with the views and leakage tables), passed on
the swapped DEF. Once built, its abstract, both timing models and six
constraint views equalled those under ``views/g950/`` byte for byte.

Result
------

=============================  ===============  ===================
block                          DEF digest       against its release
=============================  ===============  ===================
1.0                            ``196f2723...``  equal
1.1                            ``de6d5a3d...``  equal
1.2                            ``56ba21ae...``  equal
1.3, the grade after its swap  ``a7761d70...``  equal
=============================  ===============  ===================

Every released block rebuilds as released on the flow of commit aa07a0a,
on which the derivative was signed off in run if12-2.
