Sign-off 9: release 1.3, the 950 MHz grade
===========================================

Run signoff-9 is the release run of version 1.3, the 950 MHz grade. It is
``make signoff-g950 RECORD=1`` on a fresh clone of commit 5da9acd, with an
empty home folder and an empty ``build/``, at 12 threads, on the machine of
runs signoff-7 and signoff-8 (AMD EPYC, 15 cores, 47 GB). Commit 5da9acd
holds the grade's views of run signoff-7 and the fix of run signoff-8: the
grade's cells are mirrored in an order set by the design
(``flow/mirror.tcl``, ``MIRROR = ordered``).

The verdict was **``SIGNOFF PASS``** on ``signoff/bpu_g950.toml``, with 29
checks passed, and the project's five checks passed. ``lock`` was not
applicable in this verdict, because the clone had no copy of the
specification's locked limits beside it (the tool said that it found no
copy of the locked limits, so nothing was compared). Then ``signoff run signoff/bpu_g950.toml
--release`` from the same checkout, with a read-only copy of the locked
limits put beside it, gave **``SIGNOFF PASS``** with 31 checks passed and
the release flag set (see Release below). Release 1.3 is therefore commit
5da9acd.

The run decided the following:

* The grade's flow with the ordered mirroring gives run signoff-7's block:
  the grade's DEF before and after the swap, its abstract, both timing
  models and its six constraint views equal those of run signoff-7, so
  ``rebuilt`` passed against the committed views.
* The ordered mirroring gave another placement than the tool's in one cell,
  and the tree stage's mirroring then gave run signoff-7's tree database
  to the byte.

Nothing else ran on the machine during the run, except three OpenROAD
sessions on one thread that dumped the instances of placed and routed
databases of runs signoff-7, signoff-8 and this run for the comparisons
below (about a minute each, during this run's tree and global route).

Stages
------

=========================  ========  ==============================================
stage                      time      result
=========================  ========  ==============================================
synthesis, scan            1.8 min   44,666 cells, logic mapped at 1,052 ps
floorplan, place           9.4 min   396 pins copied, 13,361 cells mirrored in the
                                     design's order
stitch, tree               6.2 min   setup +2.9 ps, hold +1.7 ps
global route               8.8 min   no overflow, setup -26.5 ps at SS (one endpoint)
detailed route             56.6 min  0 violations
timing ECO                 14.8 min  +7.2 ps before and after, 1 delay buffer
final                      1.3 min   setup +7.2 ps, hold +28.0 ps at SS
threshold swap             3.3 min   36,739 cells resized, +7.45 ps
final to leakage tables    8.7 min   GDS, 13 view files, leakage before and after the swap
1.0's frozen start         11.4 min  beside the grade, 47,082 instances placed
sign-off tool              12.4 min  ``SIGNOFF PASS``
project's five checks      17 min    5 passed (one after another, beside the tool)
=========================  ========  ==============================================

The run started at 13:52 and ended at 16:06 UTC (2 hours 14 minutes): the
grade's stages to its views and leakage tables from 13:52 to 15:44
(``g950: built in 6697 s``), and sign-off from 15:44 to 16:06. The stage
times are the flow's own (``flow: ... done in``), except the row of the
final stage, GDS, views and leakage tables of the swapped block, timed from
the swap's database (15:35:31) to the end of the grade's build, and the
sign-off rows, from the sign-off script's summary.

The block
---------

Every line that the flow printed from synthesis to the views and leakage
tables equals run signoff-7's, apart from times and the order of the view
jobs that run side by side (a ``diff`` of the two runs' outputs with the
times taken out). In the placement log, the last step's line ``mirror:
13361 of 43196 candidates mirrored in design order`` stands for the tool's
``Mirrored 13360 instances`` of run signoff-7. A
dump of the placed databases (name, place, orientation and master of each
of the 47,702 instances) differs from run signoff-7's in one orientation
(``_61780_``, an OAI22x1, R180 here and MX there) and from run
signoff-8's in three. The tree stage mirrors again after its repair
(15,602 cells, as in run signoff-7), and its database ``4_cts.odb`` has the
MD5 digest of run signoff-7's (``bacdadd12998...``). From there the lines
are signoff-7's: global route -24.5 ps before repair and -26.5 ps after it,
the router's passes (18,018, 2,430, 1,500, 43, 8, 7, 7 and 0 violations),
``eco: early sink u_history.checkpoint[1219]$_DFF_P_/CLK at 223.7 ps``, the
final lines (+7.2 ps at SS before the swap, +7.5 ps after it) and the
swap's bins and leakage.

The DEF files have the SHA-256 digests of run signoff-7's:

.. code-block:: text

   a1da663caddb016239fa0d78237b52da9e34ab91efa06cb0fc03e49c4bb40204  build/g950/6_final.def
   a7761d70812dfe17cbdfb8abac03c83e0840d48df14c3992ad4d165fe4074f83  build/g950/swap/6_final.def

and ``bpu.lef``, ``bpu_ss.lib``, ``bpu_ff.lib`` and the six SDC views under
``build/g950/swap/views/`` equal the committed files under ``views/g950/``
(``cmp``). ``RECORD=1`` rewrote the grade's 24 rows of ``runs/signoff.csv``
unchanged, so every recorded figure of the block equals run signoff-7's;
the figures of the block are given in run record signoff-7 (Figures of the
block) and in the README.

The swapped block's DEF digest is committed in
``runs/release-g950.sha256`` as ``build/g950/swap/6_final.def``, apart from
``runs/release.sha256``, which ``make signoff-eco2`` checks on builds that
hold no grade. ``make release-digests
RELEASE_DIGESTS=runs/release-g950.sha256`` compares it.

Sign-off
--------

.. code-block:: text

   N/A   lock         (no copy of the locked limits found, so nothing was compared)
   PASS  rebuilt      3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
   PASS  placement    4 of 4 items passed, 54 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  bench        16 of 16 items passed, 130 s
   PASS  crossings    8 of 8 items passed, 143 s
   PASS  macros       11 of 11 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 159 s
   PASS  electrical   13 of 13 items passed, 160 s
   PASS  frozen       4 of 4 items passed, 163 s
   PASS  corners      11 of 11 items passed, 166 s
   PASS  slack        36 of 36 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 168 s
   PASS  lvs          7 of 7 items passed, 254 s
   PASS  exceptions   3 of 3 items passed, 358 s
   PASS  clocks       16 of 16 items passed, 359 s
   PASS  constrained  19 of 19 items passed, 359 s
   PASS  sdc          21 of 21 items passed, 359 s
   PASS  routing      6 of 6 items passed, 464 s
   PASS  rtl          7 of 7 items passed, 487 s
   PASS  drc          3 of 3 items passed, 585 s
   PASS  gatesim      24 of 24 items passed, 590 s
   PASS  power        4 of 4 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 662 s
   PASS  ir           2 of 2 items passed, 739 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bpu_g950: 29 passed; not applicable: lock, antenna, levels, faults, record

   pass  signoff run, SIGNOFF PASS (746 s)
   pass  floorplan (31 s)
   pass  clocks (271 s)
   pass  xcheck (14 s)
   pass  scan (172 s)
   pass  power (524 s)
   6 passed, 0 failed

The project's power script read partial load at 39.81% of full load
(``power: partial is 39.81% of full load, within the 45% limit``), and the
clock check passed every corner and mode.

Release
-------

``signoff run signoff/bpu_g950.toml --release --out
build/signoff-release-g950`` from the same checkout, with the same empty
home folder and a read-only copy of the specification's locked limits put
beside the clone where ``lock`` looks for them, ran from 16:06:39 to 16:15:52 UTC
(9.2 minutes), with nothing else running. It ran every check again on the
grade's block, compared the run's figures with ``runs/signoff.csv``, and
gave:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  bench        16 of 16 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  crossings    8 of 8 items passed, 100 s
   PASS  design       14 of 14 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 105 s
   PASS  macros       11 of 11 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 119 s
   PASS  electrical   13 of 13 items passed, 120 s
   PASS  frozen       4 of 4 items passed, 126 s
   PASS  slack        36 of 36 items passed, 127 s
   PASS  corners      11 of 11 items passed, 127 s
   PASS  lvs          7 of 7 items passed, 204 s
   PASS  power        4 of 4 items passed, 302 s
   PASS  constrained  19 of 19 items passed, 310 s
   PASS  exceptions   3 of 3 items passed, 310 s
   PASS  clocks       16 of 16 items passed, 310 s
   PASS  sdc          21 of 21 items passed, 310 s
   PASS  routing      6 of 6 items passed, 396 s
   PASS  drc          3 of 3 items passed, 477 s
   PASS  gatesim      24 of 24 items passed, 501 s
   PASS  mutants      2 of 2 items passed, 510 s
   PASS  ir           2 of 2 items passed, 533 s
   PASS  rtl          7 of 7 items passed, 552 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS bpu_g950: 31 passed; not applicable: antenna, levels, faults

Its ``report.json`` has the release flag set and no check left out
(``not_run`` is empty). Its figures line gives setup 7.452 ps and hold
9.432 ps, 55.633 mW of workload power and 7,717.7 um2 of cell area. The
kit has no antenna rules, the block holds no hardened block for
``levels``, and the grade's configuration plants no fault. Among the
tool's notes: the DRC deck ran on 50 of the die's 247 windows, 6 of 34,565
compare points of ``rtl`` rest on 20,000 random cycles rather than a
proof, and paths through the SRAM macros rest on typical-only views.

Repeats after the run
---------------------

CI on commit 44cb1de, from a clean clone after this run, placed 1.0 and the
grade side by side (``make report`` and ``make g950-place``). Both placed
databases have the MD5 digests of this run's: 1.0's
``04eeee14cf54f7b611426cb957ca3336`` (13,480 cells mirrored by the tool)
and the grade's ``21b846fac8fc4041ca5af3dae1201bba`` (13,361 mirrored in
the design's order).

1.0's flow after the change of the placement and tree scripts: in a clone
of commit f3f4af2, with 1.0's databases from synthesis to placement taken
from this run's clone (the frozen start, built by the same scripts), ``make
build/bpu/5_groute.odb`` and then ``make final`` ran stitch to final at 12
threads from 16:35 to 17:49 UTC. Its
stitched, tree and global-route databases (``3_stitch.odb``,
``4_cts.odb``, ``5_groute.guide``) have the MD5 digests of the rebuild of
1.0 in run signoff-7's clone, its ``cts:`` and ``groute:`` lines equal
those, the router's passes were signoff-4's (17,376, 2,188, 1,321, 57, 9,
9 and 0 violations, 42 minutes), ``eco: no setup, hold or electrical miss,
so the routed block is kept``, the final lines +3.5 ps setup at SS and
+6.0 ps hold at FF, and ``make release-digests`` found its DEF equal to
release 1.0's (``196f2723...``).

Open after the run
------------------

* Setup at SS is met by 7.5 ps on the grade's block (3.5 ps on 1.0's and
  1.1's, 4.3 ps on 1.2's).
* The grade's block entered detailed routing at -26.5 ps at global route
  (one clock-gating check, whose routed slack is over +7.2 ps). The release
  target has no gate there; the entry rule of the grade's plan binds
  development runs.
* 1.0 to 1.2 keep the tool's mirroring, whose order follows memory
  addresses. Their placements have repeated so far (1.0's placed database
  had one digest in runs signoff-7, signoff-8 and this one), but the step
  could part two of their runs.
* Whether a later stage of the grade takes an order from memory addresses
  is not known; the router's and the ECO's results repeated here.
* The DRC deck judges 50 of the die's 247 windows, and the SRAM views are
  typical only.
