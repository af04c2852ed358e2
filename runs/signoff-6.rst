Sign-off 6: release 1.2
=======================

Run signoff-6 is the release run of Periclase-BPU 1.2. It is ``make signoff
RECORD=1`` on a fresh clone of commit a35d1d2, with an empty home folder and
an empty ``build/``, at 12 threads, followed by ``signoff run
signoff/bpu_eco2.toml --release`` from the same checkout. ``make signoff``
builds and signs off 1.0's block (``signoff/bpu.toml``), builds ECO 1.1 on
that routed block (``make eco1``) beside 1.0's sign-off, signs it off
(``signoff/bpu_eco1.toml``) beside the threshold swap 1.2 on 1.1's routed
block (``make eco2``), and then signs off 1.2 (``signoff/bpu_eco2.toml``).

All three verdicts of ``make signoff`` are ``SIGNOFF PASS``, each with 30
checks passed and the project's five checks passed, and ``runs/signoff.csv``
is unchanged. The release run is described under Release below.

An earlier start of the same command on the same commit, on the machine
of the runs before this one, was ended by a stop of that machine after
about three hours, in 1.1's view stages. It had given ``SIGNOFF PASS`` on
1.0 with 30 checks passed and the project's five checks passed, and 1.0's
DEF equalled the digest of release 1.0. It decided nothing about 1.2, and
its logs were lost with that machine. Its stage times, read from its log
while it ran, were longer than this run's (detailed route 101 minutes
there, 60 here; ECO route 26.1 minutes there, 19.2 here); this run ran on
another machine.

=========================  ========  ==========================================
stage                      time      result
=========================  ========  ==========================================
synthesis, scan            1.3 min   44,650 cells
floorplan, place           6.5 min   utilization 53.6% at the floorplan
stitch, tree               3.8 min   clk spread 47.2 ps
global route               6.5 min   no overflow
detailed route             60.1 min  0 violations
ECO, final, GDS            3.8 min   no miss, routed block kept
views                      4.3 min   9 files
sign-off of 1.0            26 min    ``SIGNOFF PASS`` (tool 18.9 min), own checks
ECO synthesis              1.4 min   patched RTL
ECO compare                3.0 min   5 changed points, 107 cells
ECO place                  2.2 min   107 added, 26 swept, 206 nets to route
ECO route                  19.2 min  0 markers, 213 nets rerouted
ECO final to views         6.7 min   GDS, abstract, both models, view SDC
sign-off of 1.1            34 min    ``SIGNOFF PASS`` (tool 21.4 min), own checks
threshold swap 1.2         27.9 min  38,535 cells resized, views, tables
sign-off of 1.2            38 min    ``SIGNOFF PASS`` (tool 16.5 min), own checks
=========================  ========  ==========================================

1.0's stages up to its views ran from 20:36 to 22:03 UTC. 1.0's sign-off
(22:03 to 22:29) ran beside ECO 1.1's stages (22:03 to 22:35), and 1.1's
sign-off (22:35 to 23:09) beside the threshold swap (22:35 to 23:03). Each
sign-off row holds the sign-off tool and the project's own checks
(floorplan, clock tree, reset X-check, scan shift and power ratios one
after another, beside the tool). 1.2's sign-off (23:09 to 23:47) took
longer than its tool (16.5 minutes) because the project's checks run one
after another, and its power check (1,369 s, against 1,063 s on 1.1) ran
beside the release run. The whole ``make signoff`` took 3 hours
and 10 minutes (20:36 to 23:47 UTC). Nothing else ran on the machine, except the release run in
its last 21 minutes (see Release).

1.0: the block of release 1.0
-----------------------------

The DEF of this run's 1.0 block equals the digest of release 1.0 in
``runs/release.sha256``, and its abstract and both timing models equal the
committed ones under ``views/``. The router's passes (17,376 violations
after the first, as in run signoff-5, 2,188 after the second, 0 at the
end) and the final timing lines equal those of run signoff-5:

.. code-block:: text

   final: slow clk  setup WNS     3.5 ps, TNS       0.0 ps, hold WNS   24.5 ps
   final: fast clk  setup WNS   316.6 ps, TNS       0.0 ps, hold WNS    6.0 ps

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  mutants      2 of 2 items passed, 866 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 149 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpu: 30 passed; not applicable: frozen, antenna, levels, record

   pass  signoff run, SIGNOFF PASS (1135 s)
   pass  floorplan (33 s)
   pass  clocks (303 s)
   pass  xcheck (16 s)
   pass  scan (429 s)
   pass  power (778 s)
   6 passed, 0 failed

1.1: ECO 1.1 on that block
--------------------------

``make eco1`` printed the lines of runs eco-7 and signoff-5: five changed
points and 107 cells, 319,580 fillers removed, 26 cells swept, setup
+3.5 ps at SS and hold +6.0 ps at FF after placement with no repair, and
the ECO route with the same rounds and checks (12, 4, 1 and 0 markers),
ending with 0 markers and 213 nets rerouted. The DEF of the ECO block
equals the digest of release 1.1, and its abstract and both models equal
the committed ones under ``views/eco1/``.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 176 s
   PASS  slack        36 of 36 items passed, 188 s
   PASS  frozen       7 of 7 items passed, 291 s
   PASS  routing      6 of 6 items passed, 915 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpu_eco1: 30 passed; not applicable: antenna, levels, faults, record

   pass  signoff run, SIGNOFF PASS (1283 s)
   pass  floorplan (34 s)
   pass  clocks (407 s)
   pass  xcheck (27 s)
   pass  scan (510 s)
   pass  power (1063 s)
   6 passed, 0 failed

1.2: the threshold swap on 1.1's block
--------------------------------------

``make eco2`` started from 1.1's routed block of this run. The swap took
its batches as in run eco2-2, with the same counts taken and backed out
and the same WNS after each batch (only the seconds differ):

.. code-block:: text

   eco2: SL to L, factor 4   :    27 taken,    0 backed out, setup WNS   3.49 ps, hold WNS 24.47/ 6.05 ps, 6 s
   eco2: SL to L, factor 2   :    22 taken,    6 backed out, setup WNS   3.49 ps, hold WNS 24.47/ 6.05 ps, 7 s
   eco2: SL to L, factor 1.25:    15 taken,    3 backed out, setup WNS   3.49 ps, hold WNS 24.47/ 6.05 ps, 6 s
   eco2: L  to R, factor 4   : 34408 taken,  319 backed out, setup WNS   3.49 ps, hold WNS 24.25/ 5.88 ps, 60 s
   eco2: L  to R, factor 2   :  3185 taken, 1094 backed out, setup WNS   4.28 ps, hold WNS 24.12/ 5.76 ps, 48 s
   eco2: L  to R, factor 1.25:   878 taken,  969 backed out, setup WNS   4.33 ps, hold WNS 24.12/ 5.76 ps, 36 s
   eco2: after   endpoints under 20 ps at SS: func 6, shift 0
   eco2: 38535 cells resized in all
   eco2: swap time 275 s
   final: slow clk  setup WNS     4.3 ps, TNS       0.0 ps, hold WNS   24.1 ps
   final: fast clk  setup WNS   308.0 ps, TNS       0.0 ps, hold WNS    5.8 ps
   eco2: stage done in 1675 s

The stage took 1,675 s (27.9 minutes), beside 1.1's sign-off, with the
power script on 1.1's block at its start beside the swap, as commit 895dd01
ordered it. This is the first measure of that order; the estimate was 27.5
minutes. Its summary (``build/eco2/reports/eco2_summary.rpt``) gives the
figures of run eco2-2: logic leakage at TT 57.894 and 10.916 uW by the
flow's power report, the slack bins, and power 13.045, 5.178 and 1.243 mW
(full, partial, idle) for 1.1 against 12.266, 4.864 and 1.170 mW for 1.2.

The DEF of 1.2's block has the digest

.. code-block:: text

   56ba21ae0b79ed6dfa5dc6d8098469c61b5fc514c3d80b7baed375858a4252fa  build/eco2/6_final.def

which is added to ``runs/release.sha256``. The working build of run eco2-2
was lost with the earlier machine, so this DEF was not compared with it;
the abstract and both timing models built by this run equal the committed
ones under ``views/eco2/``, and every figure that sign-off recorded for
``bpu_eco2`` equals the row in ``runs/signoff.csv``.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  frozen       27 of 27 items passed, 366 s
   PASS  routing      6 of 6 items passed, 792 s
   PASS  mutants      2 of 2 items passed, 981 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpu_eco2: 30 passed; not applicable: antenna, levels, faults, record

.. code-block:: text

   pass  signoff run, SIGNOFF PASS (992 s)
   pass  floorplan (41 s)
   pass  clocks (414 s)
   pass  xcheck (24 s)
   pass  scan (407 s)
   pass  power (1369 s)
   6 passed, 0 failed

The power check gave 12.266, 4.864 and 1.170 mW (full, partial, idle),
idle 9.54% and partial 39.65% of full load, and the SLVT share in the
floorplan check is 2.9%.

Before and after
----------------

Figures from sign-off's reports of this run (``report.json`` of each
block), the power figures from the project's power script, and the swap's
counts from the stage's log. Slack is in ps.

==============================  =====================  =====================
figure                          1.1 (signoff-6)        1.2 (signoff-6)
==============================  =====================  =====================
swaps SLVT to LVT, LVT to RVT   none                   64, 38,471
cells resized (sign-off)        0                      38,535
cells added, removed, moved     107, 26, 0             0, 0, 0
nets rerouted (sign-off)        239                    0
logic leakage at TT             67.00 uW               12.86 uW
leakage, macros, clock tree     1289.00, 66.76 uW      1289.00, 66.76 uW
``leakage_power_mw``            1.42276 mW             1.36862 mW
setup WNS func SS, TT, FF       +3.5, +268.3, +315.0   +4.3, +252.6, +306.2
setup WNS shift SS, TT, FF      +5419, +5566, +5644    +5300, +5510, +5628
hold WNS func SS, TT, FF        +24.5, +13.9, +6.0     +24.1, +13.5, +5.8
hold WNS shift SS, TT, FF       +15.7, +12.0, +6.0     +24.1, +13.5, +5.8
endpoints under 20 ps, SS func  7                      6
clock-pin slew at TT            49.9 ps                49.5 ps
IR drop                         2.07%                  2.07%
power, full, partial, idle      13.045, 5.178, 1.243   12.266, 4.864, 1.170 mW
idle, partial load ratios       9.5%, 39.7%            9.5%, 39.7%
sign-off's total power          49.99 mW               49.59 mW
stage time                      32.4 min (ECO 1.1)     27.9 min (swap)
==============================  =====================  =====================

The leakage by part is sign-off's at TT, from the power instance table of
each block's sign-off in this run, split by ``scripts/leakage_tables.py``
with the stage's cell classes (``build/eco1/reports/leakage_classes.tsv``
and ``build/eco2/reports/leakage_classes.tsv``): logic 67.004 and
12.860 uW (19.2% of 1.1's), clock tree 66.756 uW, macros 1289.000 uW, and
by threshold RVT 0.294 and 6.475, LVT 65.637 and 6.127, SLVT 1.073 and
0.258 uW.

Release
-------

``signoff run signoff/bpu_eco2.toml --release --out
build/signoff-release-eco2`` from the same checkout, with the same empty
home folder, ran from 23:26 to 23:40 UTC (14.2 minutes). It started when
the sign-off tool of ``make signoff`` had given its verdict on 1.2, beside
the last of the project's checks on that block. It ran every check again
on 1.2's block, compared the run's figures with ``runs/signoff.csv``, and
gave:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 157 s
   PASS  slack        36 of 36 items passed, 202 s
   PASS  frozen       27 of 27 items passed, 283 s
   PASS  routing      6 of 6 items passed, 731 s
   PASS  mutants      2 of 2 items passed, 772 s
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS bpu_eco2: 31 passed; not applicable: antenna, levels, faults

Its ``report.json`` has the release flag set and no check left out. The
kit has no antenna rules, the block holds no hardened block for
``levels``, and the swap's configuration plants no fault (1.0's
configuration ran its three planted faults in this run and passed them).
Release 1.2 is therefore commit a35d1d2.

Open after the run
------------------

* Setup at SS is met by 4.3 ps on 1.2's block and 3.5 ps on 1.0's and
  1.1's.
* The view SDC files miss the 0.5 ps bar of ``make sdc-compare`` (up to
  0.8 ps of setup at SS in ``func`` and 1.6 ps of hold at FF in ``shift``
  on 1.2's block, run eco2-2); this run did not run ``make sdc-compare``.
* The DRC deck judges 50 of the die's 247 windows, and the SRAM views are
  typical only.
* The peak memory of the stages was not measured in this run.
