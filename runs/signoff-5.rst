Sign-off 5: release 1.1
=======================

Run signoff-5 is the release run of Periclase-BPU 1.1. It is ``make signoff
RECORD=1`` on a fresh clone of commit e941e1b, with an empty home folder and
an empty ``build/``, at 12 threads, followed by ``signoff run
signoff/bpu_eco1.toml --release`` from the same checkout. ``make signoff``
first builds and signs off 1.0's block (``signoff/bpu.toml``), then builds
ECO 1.1 on that routed block (``make eco1``) and signs it off
(``signoff/bpu_eco1.toml``).

Both verdicts of ``make signoff`` are ``SIGNOFF PASS``, each with 30 checks
passed and the project's five checks passed. The release run is described
under Release below.

=================  ========  ==========================================
stage              time      result
=================  ========  ==========================================
synthesis, scan    2.3 min   44,650 cells
floorplan, place   9.7 min   utilization 53.6% at the floorplan
stitch, tree       7.6 min   clk spread 47.2 ps
global route       12.4 min  no overflow
detailed route     2.15 h    0 violations
ECO, final, GDS    5.9 min   no miss, routed block kept
views              2.5 min   9 files
sign-off of 1.0    35 min    ``SIGNOFF PASS`` (tool 26.2 min), own checks
ECO synthesis      2.4 min   patched RTL
ECO compare        5.3 min   5 changed points, 107 cells
ECO place          3.4 min   107 added, 26 swept, 206 nets to route
ECO route          28.6 min  0 markers, 213 nets rerouted
ECO final to views 4.7 min   GDS, abstract, both models
sign-off of 1.1    34 min    ``SIGNOFF PASS`` (tool 20.0 min), own checks
=================  ========  ==========================================

Each sign-off row holds the sign-off tool and the project's own checks
(floorplan, clock tree, reset X-check and scan shift before it, power
ratios beside it). The whole ``make signoff`` took
4 hours and 43 minutes (06:03 to 10:46 UTC). Nothing else ran on the machine.

1.0: the block of release 1.0
-----------------------------

The flow repeats exactly at a fixed thread count. The DEF of this run's
``6_final.odb`` equals that of run signoff-4 byte for byte, and the
abstract and both timing models equal the committed ones under
``views/``. Global route, the router's passes (17,376 violations at 20%,
0 at the end) and the final timing lines are those of run signoff-4:

.. code-block:: text

   groute: slow clk  setup WNS     0.4 ps, TNS       0.0 ps, hold WNS   31.5 ps
   groute: fast clk  setup WNS   304.6 ps, TNS       0.0 ps, hold WNS   10.0 ps
   eco: no setup, hold or electrical miss, so the routed block is kept
   final: slow clk  setup WNS     3.5 ps, TNS       0.0 ps, hold WNS   24.5 ps
   final: fast clk  setup WNS   316.6 ps, TNS       0.0 ps, hold WNS    6.0 ps

Of the 121 figures in sign-off's report, three differ from run signoff-4,
all from the testbench, which changed after release 1.0 (random starts,
three ``hclk`` phases in ``reset_transfer``, the slot 0 clear, and the
counter read that both resets meet):

==============================  ==============  ==============
figure                          signoff-4       signoff-5
==============================  ==============  ==============
branch coverage                 97.4%           97.7%
longest bench run (cycles)      139,319         154,517
RTL simulation of all runs      3.8 s           5.1 s
==============================  ==============  ==============

``record`` wrote the same 24 figures of ``bpu`` that run signoff-4 had
written, so those rows of ``runs/signoff.csv`` are unchanged.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 336 s
   PASS  mutants      2 of 2 items passed, 1190 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 199 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpu: 30 passed; not applicable: frozen, antenna, levels, record

The project's checks on 1.0's block:

.. code-block:: text

   pass  signoff run, SIGNOFF PASS (1570 s)
   pass  floorplan (60 s)
   pass  clocks (517 s)
   pass  xcheck (29 s)
   pass  scan (350 s)
   pass  power (1143 s)
   6 passed, 0 failed

1.1: ECO 1.1 on that block
--------------------------

``make eco1`` took 1.0's routed block of this run as its start. Its
stages printed the lines of run eco-7: the same five changed points and
107 cells, 319,580 fillers removed, 26 cells swept, no repair needed
(setup +3.5 ps at SS, hold +6.0 ps at FF after placement), and the same
ECO route:

.. code-block:: text

   eco_route: round 1, markers by pass 267 49 42 5 5 2 2 2 2
   eco_route: round 1 leaves 2 markers, 2 neighbours join: _23386_ _23227_
   eco_route: round 2, markers by pass 232 50 23 0
   eco_route: check 0 finds 12 markers on rerouted nets beside 12 held nets
   eco_route: round 1, markers by pass 125 12 7 1 1 0
   eco_route: check 1 finds 4 markers on rerouted nets beside 4 held nets
   eco_route: round 1, markers by pass 58 0
   eco_route: check 2 finds 1 markers on rerouted nets beside 1 held nets
   eco_route: round 1, markers by pass 19 0
   eco_route: check 3 finds 0 markers on rerouted nets beside 0 held nets
   eco_route: 0 markers, 213 nets rerouted

The ECO route took 28.6 minutes (25.5 in run eco-7, with the same
result). The DEF of the ECO block equals that of run eco-7 byte for byte,
and its abstract and both models equal the committed ones under
``views/eco1/``.

``make signoff-eco1 RECORD=1`` then signed off the ECO block:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  slack        36 of 36 items passed, 270 s
   PASS  frozen       7 of 7 items passed, 364 s
   PASS  routing      6 of 6 items passed, 1001 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpu_eco1: 30 passed; not applicable: antenna, levels, faults, record

   pass  signoff run, SIGNOFF PASS (1198 s)
   pass  floorplan (61 s)
   pass  clocks (484 s)
   pass  xcheck (24 s)
   pass  scan (367 s)
   pass  power (1101 s)
   6 passed, 0 failed

Of the 126 figures in its report, only the RTL simulation time differs
from run eco-7 (4.86 s there, 4.94 s here), and ``record`` wrote the same
24 figures of ``bpu_eco1``, so ``runs/signoff.csv`` is unchanged. The
ECO's figures in the README therefore hold for this run:

==============================  =====================  =====================
figure                          1.0 (signoff-5)        1.1 (signoff-5)
==============================  =====================  =====================
cells added, removed, resized   none                   107, 26, 0
cells moved                     none                   0
nets rerouted (sign-off)        none                   239
router markers                  0                      0 (checks 12, 4, 1, 0)
setup WNS func SS, TT, FF       +3.5, +268.3, +315.0   +3.5, +268.3, +315.0
hold WNS func SS, TT, FF        +24.5, +13.9, +6.0     +24.5, +13.9, +6.0
hold WNS shift SS, TT, FF       +15.1, +11.6, +6.0     +15.7, +12.0, +6.0
IR drop                         2.07%                  2.07%
idle, partial load power        9.5%, 39.7%            9.5%, 39.7%
cell area                       7,611.6 um2            7,618.4 um2
wire length                     402,198 um             403,443 um
mutants, control logic          29 of 30, 19 of 20     29 of 30, 19 of 20
lines, branches                 99.8%, 97.7%           99.8%, 97.7%
==============================  =====================  =====================

Slack figures are in ps, from sign-off.

Release
-------

``signoff run signoff/bpu_eco1.toml --release --out
build/signoff-release-eco1`` from the same checkout, with the same empty
home folder, took 16 minutes (10:47 to 11:03 UTC). It ran every check
again on the ECO block, compared the run's figures with
``runs/signoff.csv``, and gave:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  slack        36 of 36 items passed, 238 s
   PASS  frozen       7 of 7 items passed, 334 s
   PASS  routing      6 of 6 items passed, 844 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS bpu_eco1: 31 passed; not applicable: antenna, levels, faults

Its ``report.json`` has the release flag set and no check left out. The
kit has no antenna rules, the block holds no hardened block for
``levels``, and the ECO's configuration plants no fault (1.0's
configuration ran its three planted faults in this run and passed them).
Release 1.1 is therefore commit e941e1b.

Open after the run
------------------

* Setup at SS is met by 3.5 ps on both blocks, on the path of run
  signoff-3.
* The ECO route checks the spliced block with the router's checker and
  routes again where markers are found, because the scratch router does
  not judge corner spacing against held special wiring. It moved one
  clock-tree net, ``clknet_2_1__leaf_u_regs.fabric_clk``, as in run eco-7.
* The DRC deck judges 50 of the die's 247 windows, and the SRAM views are
  typical only.
* The peak memory of the ECO route was not measured in this run (5.5 GB in
  run eco-7).
