Sign-off 4: release 1.0
=======================

Run signoff-4 is the release run of Periclase-BPU 1.0. It is ``make signoff
RECORD=1`` on a fresh clone of commit b410090, with an empty home folder and
an empty ``build/``, at 12 threads, followed by ``signoff run
signoff/bpu.toml --release`` from the same checkout. Against run signoff-3
(commit 79fbced) the commit adds the hand-off views and their
``[[rebuilt]]`` entries, the testbench of commit c257fd0, and the reports
folder of the ECO stage. No flow input of the layout changed.

The verdict of ``make signoff`` is ``SIGNOFF PASS``, with 30 checks passed
and the project's five checks passed. The release run is described under
Release below.

=================  ========  ==========================================
stage              time      result
=================  ========  ==========================================
synthesis, scan    1.7 min   44,650 cells
floorplan, place   8.5 min   utilization 53.6% at the floorplan
stitch, tree       5.9 min   clk spread 47.2 ps
global route       9.4 min   no overflow
detailed route     1.9 h     0 violations, peak 23.4 GB
ECO, final, GDS    7.4 min   no miss, routed block kept
views              3.0 min   9 files
sign-off tool      22.5 min  ``SIGNOFF PASS``, 30 checks passed
own checks         19 min    5 of 5 passed, beside the tool
=================  ========  ==========================================

The whole run took 3 hours and 6 minutes. A testbench run of the mutants and
gate-level checks shared the machine during the first 25 minutes of detailed
routing.

Same block as signoff-3
-----------------------

The flow repeats exactly at a fixed thread count, so the routed block is
the one of run signoff-3. Global route, the router's passes (17,376, 2,188,
1,321, 57, 9, 9 and 0 violations) and the final timing lines are the same:

.. code-block:: text

   groute: slow clk  setup WNS     0.4 ps, TNS       0.0 ps, hold WNS   31.5 ps
   groute: fast clk  setup WNS   304.6 ps, TNS       0.0 ps, hold WNS   10.0 ps
   eco: no setup, hold or electrical miss, so the routed block is kept
   final: slow clk  setup WNS     3.5 ps, TNS       0.0 ps, hold WNS   24.5 ps
   final: fast clk  setup WNS   316.6 ps, TNS       0.0 ps, hold WNS    6.0 ps

The abstract and both timing models that ``make views`` built equal the
committed ones byte for byte, and the routed picture drawn by
``scripts/unit_picture.py`` from this run's ``6_final.odb`` equals
``doc/images/bpu_routed.png``. Of the 121 figures in sign-off's report, only
four differ from run signoff-3, all from the testbench:

==============================  ==============  ==============
figure                          signoff-3       signoff-4
==============================  ==============  ==============
mutants caught, all modules     27 of 30        29 of 30
mutants caught, control logic   18 of 20        19 of 20
RTL simulation of all runs      2.6 s           3.8 s
longest bench run (cycles)      119,087         139,319
==============================  ==============  ==============

``python3 scripts/integration_figures.py build`` printed the same figures as
on signoff-3's build, so the integration notes hold for this run.

Sign-off tool
-------------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 310 s
   PASS  mutants      2 of 2 items passed, 1164 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 172 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpu: 30 passed; not applicable: frozen, antenna, levels, record

``record`` wrote the same 24 figures that run signoff-3 had written, so
``runs/signoff.csv`` is unchanged. ``frozen`` has nothing to judge, the kit
has no antenna rules, and the block holds no hardened block for ``levels``.

Release
-------

``signoff run signoff/bpu.toml --release --out build/signoff-release``
from the same checkout took 30 minutes. It ran every check again, compared
the run's figures with ``runs/signoff.csv`` and ran the three planted faults:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  faults       3 of 3 items passed, 181 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS bpu: 31 passed; not applicable: frozen, antenna, levels

Its ``report.json`` has the release flag set and no check left out. Release
1.0 is therefore commit b410090.

Open after the run
------------------

* Setup at SS is met by 3.5 ps, on the path from ``redirect_tag_q[1]`` into
  ``raddr_in[5]`` of ``u_perceptron.u_px_s2_b0`` (run signoff-3).
* The ECO stage passes a clean block on unchanged, and none of three
  attempts of an ECO route on a routed block has ended (DR21).
* The DRC deck judges 50 of the die's 247 windows.
* The testbench of commit a3d5514 (random starts, three ``hclk`` phases in
  ``reset_transfer`` and the slot 0 clear) came after the release commit.
  This run did not read it.
