Clock-tree threshold probe 2: part of the grade's leaf drivers
==============================================================

Run clock-vt-probe-2 asks whether moving only part of the clock tree from
SLVT to LVT brings the grade's idle power at SS under the 15% limit while
the clock and timing limits still hold. Run clock-vt-probe-1 moved the
whole tree of 1.2 and failed the ``clk`` insertion limit. It is a probe,
not a release candidate: no GDS, views or full sign-off of the changed
block.

What was run
------------

On the grade's swapped block of run signoff-12 (``build/g950/swap/``,
whose DEF has release 1.3's digest), on the AMD EPYC machine of that run:

1. ``scripts/clock_leaf_vt_probe.tcl`` (``make run-tcl TWO_CORNERS=1
   GRADE=g950 OUT=build/g950/swap TCL=scripts/clock_leaf_vt_probe.tcl``,
   with ``PROBE_SPEF=build/g950/swap/6_final.spef``,
   ``PROBE_SDC=g950/func.sdc``, the block's classification table and
   ``PROBE_MARGIN_PS=20``). It reads the block at SS and FF with its
   parasitics and functional constraints, takes each SLVT clock-tree
   driver whose loads are all flip-flop clock pins (394 of the tree's 1,335
   SLVT cells), and moves it to its LVT twin (same footprint, no cell
   moved, no wire changed) when every flip-flop below it has at least 20
   ps of slack on the paths that a later clock arrival makes worse: the
   setup of the paths that it launches and the hold of the paths that it
   captures, at either corner. 251 drivers were moved (87 BUFx12, 163 BUFx8,
   one BUFx4); the other 143 have less margin. The script wrote the same
   netlist (MD5 ``476c9606...``) as the first form of the probe; given the
   SS leakage table in place of the classification table it stopped on
   the header.
2. A timing session of its own for each mode and block (func with
   ``g950/func.sdc``, shift with ``constraints/shift.sdc``; the block's
   SPEF read at each corner before the constraints).
3. ``scripts/clock_check.sh`` on the probe's database with the block's
   SPEF and ``CHECK_FUNC_SDC=g950/func.sdc``.
4. ``scripts/power_ratios.sh`` on the probe's netlist and database with the
   block's SPEF, the grade's bench settings (``POWER_SDC=g950/func.sdc``,
   ``POWER_PERIOD_NS=1.052``) and 1.1's bench, as the grade's sign-off runs
   it.
5. ``signoff run signoff/bpu_g950.toml --only
   slack,corners,clocks,electrical,constrained,parasitics`` in a clone of
   commit d494755 whose ``build/g950/swap/6_final.odb`` was the probe's
   database (the GDS beside it was the unchanged block's, which these
   checks do not read).

The SPEF of the unchanged block serves the probe because no wire moved; it
leaves out the changed input capacitance of the moved cells, which
sign-off's own extraction in step 5 does not.

Result
------

=====================================  ==================  ==================
figure                                 grade (signoff-12)  probe
=====================================  ==================  ==================
SS full load, standard cells           11.800 mW           11.647 mW
SS partial load                        5.090 mW, 43.14%    4.987 mW, 42.82%
SS idle                                1.794 mW, **15.21%**  1.710 mW, 14.68%
TT idle, partial load                  9.72%, 39.81%       9.68%, 39.81%
``clk`` insertion delay, skew at SS    314.0, 59.0 ps      319.6, 58.5 ps
``clk`` insertion delay, skew at FF    198.2, 42.7 ps      199.9, 42.3 ps
``clk`` pin slew at SS                 56.7 ps             61.7 ps
func setup, hold at SS (step 2)        +7.5, +33.6 ps      +7.5, +35.0 ps
func setup, hold at FF (step 2)        +186.1, +9.4 ps     +184.9, +9.5 ps
shift hold at SS, FF (step 2)          +35.3, +12.2 ps     +35.3, +12.2 ps
sign-off setup, hold slack             +7.452, +9.432 ps   +7.515, +7.420 ps
=====================================  ==================  ==================

The grade's column is run signoff-12's (its power check, clock check and
recorded figures) and step 2's timing of the unchanged block. The clock
check passed every corner and mode on the probe, the power check passed
(idle 14.68% and partial load 42.82% at SS), and sign-off passed all six
checks that it ran (``SIGNOFF PARTIAL``, since the other checks were not
run): slack 36 of 36, corners 11 of 11, clocks 16 of 16 (port skew of
``clk`` at SS 13.5 ps against at most 52.6 ps; clock-pin slew at TT 49.1
ps against at most 60 ps), electrical 13 of 13, constrained 19 of 19,
parasitics 3 of 3.

What it means
-------------

Moving 251 of the 1,335 SLVT tree cells, those that drive flip-flops
with margin, takes the grade's idle ratio at SS from 15.21% to 14.68%, and
the clock, timing and power checks that were run pass. Sign-off's hold
slack fell by 2.0 ps (9.432 to 7.420 ps) where the probe's own timing
with the unchanged SPEF saw none: the selection looks only at the
flip-flops below each moved driver, while the moved cells' input
capacitance also loads the nets above them, which drive other leaves. A
recovery stage would have to time the block again after the move and back
out moves that cost slack, as the threshold swap of 1.2 does for logic
cells, and then rebuild the GDS, views and the full sign-off of the
changed block. No such stage has been written, and the block has not been
released.

1.2
---

The same probe then ran on 1.2's routed block, rebuilt by ``make eco2``
from a clean clone of commit d494755 on the same machine (``sha256sum -c
runs/release.sha256`` OK on all three lines; the stage stopped at its end
on 1.2's listed ratio, 15.15% at SS, as in run signoff-11), with
``constraints/func.sdc``, steps 1, 3 and 4 only: 381 SLVT leaf drivers,
252 moved at 20 ps of margin; worst setup and hold in the probe's session
+4.3 and +5.8 ps before and after.

=====================================  ==================  ==================
figure                                 1.2                 probe
=====================================  ==================  ==================
SS full load, standard cells           10.461 mW           10.314 mW
SS partial load                        4.511 mW, 43.12%    4.410 mW, 42.76%
SS idle                                1.585 mW, **15.15%**  1.501 mW, 14.55%
``clk`` insertion delay, skew at SS    306.3, 52.4 ps      318.2, 64.3 ps
``clk`` insertion delay, skew at FF    (not rerun)         201.0, 46.2 ps
=====================================  ==================  ==================

1.2's power figures are those of its stage in this rebuild (equal to run
signoff-11's), its clock figures those of run signoff-6. The clock check
passed every corner and mode and the power check passed. Sign-off's checks
and the timing sessions of step 2 were not run on 1.2's probe, so its
sign-off slack after the move is not known.
