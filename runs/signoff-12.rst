Sign-off 12: the grade under the current configurations
========================================================

Run signoff-12 signs off the 950 MHz grade (1.3) under the configurations
of run signoff-11 (``hresetn`` on the ``reset`` scheme, the power ratios
judged at SS), whose sign-off of the grade did not complete there: the
machine was shut down while it ran.

It is not a release run. ``make signoff-g950 RECORD=1 SIGNOFF_JOBS=8`` ran
on a clean clone of commit 1ee2550, with an empty ``build/``, a read-only
copy of the specification's locked limits beside the clone, at 12 threads,
on an AMD EPYC machine (15 cores, 47 GB), from 03:32 to 05:32 UTC. CI's
checks of commit 2c7ca33 ran beside it from a second clone during its
placement and detailed route.

The block
---------

The target built 1.0's placed database beside the grade, as it is written
to, then the grade from synthesis to its swapped block and views. Its
lines are those of release run signoff-9: global route -24.5 ps before
repair, the router's passes (18,018, 2,430, 1,500, 43, 8, 7, 7 and 0
violations, 3,339 s here), ``eco: early sink
u_history.checkpoint[1219]$_DFF_P_/CLK at 223.7 ps``, +7.2 ps setup at SS
before the swap and +7.5 ps after it (hold +33.6 ps at SS, +9.4 ps at FF).
The tree database ``4_cts.odb`` has the MD5 digest of run signoff-7's
(``bacdadd12998...``).

``sha256sum -c runs/release-g950.sha256`` gave OK on the swapped DEF, and
the DEF before the swap has run signoff-9's digest (``a1da663c...``).
``bpu.lef``, ``bpu_ss.lib``, ``bpu_ff.lib``, ``bpu_func_ss.sdc`` and
``bpu_shift_ss.sdc`` under ``build/g950/swap/views/`` equal the committed
files under ``views/g950/`` (``cmp``). The four TT and FF SDC views differ
only in the order of the six ``set_timing_derate`` lines of the two SRAM
libraries; sorted, each equals its committed copy (the view writer's known
limit in the release notes).

Verdict
-------

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  placement    4 of 4 items passed, 70 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  grid         7 of 7 items passed, 99 s
   PASS  frozen       4 of 4 items passed, 103 s
   PASS  parasitics   3 of 3 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 141 s
   PASS  slack        36 of 36 items passed, 145 s
   PASS  corners      11 of 11 items passed, 147 s
   PASS  crossings    8 of 8 items passed, 154 s
   PASS  lvs          7 of 7 items passed, 214 s
   PASS  bench        16 of 16 items passed, 217 s
   PASS  constrained  19 of 19 items passed, 340 s
   PASS  exceptions   3 of 3 items passed, 340 s
   PASS  clocks       16 of 16 items passed, 340 s
   PASS  sdc          21 of 21 items passed, 341 s
   PASS  macros       11 of 11 items passed, 421 s
   PASS  power        4 of 4 items passed, 511 s
   PASS  rtl          7 of 7 items passed, 572 s
   PASS  coverage     3 of 3 items passed, 575 s
   PASS  ir           2 of 2 items passed, 771 s
   PASS  routing      6 of 6 items passed, 798 s
   PASS  drc          3 of 3 items passed, 805 s
   PASS  gatesim      24 of 24 items passed, 805 s
   PASS  mutants      2 of 2 items passed, 888 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpu_g950: 30 passed; not applicable: antenna, levels, faults, record

   pass  signoff run, SIGNOFF PASS (894 s)
   pass  floorplan (27 s)
   pass  clocks (229 s)
   pass  xcheck (12 s)
   pass  scan (204 s)
   FAIL  power (660 s)
   5 passed, 1 failed

``lock`` found 0 of 52 locked files missing or changed. ``crossings``
passed 8 of 8 items, with ``reset/hresetn: 2 crossings`` beside
``reset/rst_n: 2 crossings``. ``RECORD=1`` rewrote the grade's 24 rows of
``runs/signoff.csv`` unchanged (``git status`` clean), so sign-off's
recorded figures of the grade equal release run signoff-9's.

Power ratios
------------

The project's power check (bench at 1.052 ns, ``+test=workload +seed=1``,
windows 1,369 to 4,524 ns, 4,546 to 7,701 ns and 7,747 to 10,902 ns), mW
of standard-cell power, 175,847 of 175,849 pins annotated in each window:

=======  =======  =======  =======  ==========  ==========
corner   full     partial  idle     idle %      partial %
=======  =======  =======  =======  ==========  ==========
SS       11.800   5.090    1.794    **15.21**   43.14
TT       13.829   5.505    1.344    9.72        39.81
=======  =======  =======  =======  ==========  ==========

These equal the figures of the power script's own run on the grade's block
in run signoff-11. The idle ratio at SS is over the 15% limit; it is listed
in ``signoff/pending`` as ``power_ratios:bpu_g950:idle``, and
``scripts/signoff.sh`` printed it as listed and failed the power check, as
it is written to. The leakage tables of this build give the clock tree's
1,335 SLVT buffers and inverters 289.177 of its 292.324 uW at SS, as in run
signoff-11 (run record signoff-11, Why 1.2 and the grade miss).

What this run does not show
---------------------------

* It is not a release run, and ``signoff run --release`` was not run.
* No recovery of the idle-power miss was tried on this block.
