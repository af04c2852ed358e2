Clock-tree threshold probe 1: 1.2's routed block
================================================

Run clock-vt-probe-1 asks how much of 1.2's idle power at SS comes from the
threshold of its clock tree, which the threshold swap of 1.2 leaves as the
tree stage built it. It is a probe, not a release candidate: no timing
repair, no route change and no sign-off.

What was run
------------

On 1.2's routed block rebuilt from a clean clone of commit bd49c5a on an
Intel Xeon machine (15 cores, 47 GB), whose DEF has release 1.2's digest
(``sha256sum -c runs/release.sha256``, all three lines OK):

1. ``scripts/leakage_tables.py`` of commit 8ee39dd on the stage's tables at
   SS (``build/eco2/reports/leakage_classes.tsv``, ``leakage_ss.tsv``):
   the clock tree's 1,562 cells leak 292.709 uW at SS, of which its 1,310
   SLVT buffers and inverters leak 289.782 uW (99.0%), its 186 LVT cells
   (73 of them clock gates) 2.778 uW and its 66 RVT cells 0.149 uW.
2. ``scripts/clock_vt_probe.tcl`` (``make run-tcl
   TCL=scripts/clock_vt_probe.tcl`` with ``PROBE_DB=build/eco2/6_final.odb``
   and the SS classification table), which moves every SLVT clock-tree cell
   to its LVT twin (same footprint, no cell moved, no wire changed) and
   writes a database and a netlist: 1,310 cells moved. The committed script
   wrote the same netlist (MD5 ``99a93c37...``) as the first form of the
   probe; given the SS leakage table in place of the classification table
   it stopped on the header.
3. ``scripts/clock_check.sh`` on the probe's database with 1.2's SPEF
   (``CHECK_DB``, ``CHECK_SPEF``), which leaves out the changed pin
   capacitances of the moved cells' inputs.
4. ``scripts/power_ratios.sh`` of commit ad97047 on the probe's netlist and
   database with 1.2's SPEF and 1.1's bench, as the threshold-swap stage
   runs it on 1.2.

Result
------

=====================================  ================  ================
figure                                 1.2               probe
=====================================  ================  ================
SS full load, standard cells           10.461 mW         9.621 mW
SS partial load                        4.511 mW, 43.12%  3.886 mW, 40.40%
SS idle                                1.585 mW, 15.15%  1.048 mW, 10.90%
SS idle, clock group                   1.062 mW          0.526 mW
TT idle, partial load                  9.54%, 39.65%     8.51%, 39.04%
``clk`` insertion delay, skew at SS    306.3, 52.4 ps    350.0, 59.0 ps
``clk`` insertion delay, skew at FF    (not rerun)       210.4, 44.2 ps
``hclk`` insertion delay, skew at SS   (not rerun)       187.8, 19.5 ps
=====================================  ================  ================

1.2's SS power figures are those of its threshold-swap stage in run
signoff-11, and its clock figures those of run signoff-6 (the same DEF).

The clock check failed on the probe: ``FAIL clk insertion delay 350.0 ps,
limit 350.0 ps (SS func)``. Moving the whole tree halves the idle clock
power at SS, because SLVT cells draw more internal power when they switch
as well as more leakage, but it adds 44 ps of insertion delay and 6.6 ps of
skew. Setup and hold of the probe were not timed, and the port budgets of
the views, which follow the reference registers' clock arrival, would move
with the tree.

What it means
-------------

1.2 misses the idle limit at SS by 0.15 points (0.016 mW at its full-load
figure), and its SLVT clock tree is the largest share of its idle power. A
recovery would move part of the tree, chosen by its insertion delay, skew
and the setup and hold of the registers below it, and then rebuild the
views. No such ECO has been written or run.
