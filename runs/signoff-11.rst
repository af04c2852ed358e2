Sign-off 11: each released block under the current configurations
==================================================================

Run signoff-11 signs off each released block again after two changes to
the sign-off configurations and to the project's checks: ``hresetn`` is
listed on the ``reset`` scheme, like ``rst_n``, in all five
configurations (commit bd49c5a), and the power-ratio check judges the idle
and partial-load ratios at SS (0.63 V, 100 C), the specification's corner
for every target, with TT reported beside them (commit ad97047).

It is not a release run. The blocks were built on an Intel Xeon machine
(15 cores, 47 GB) at 12 threads, from clean clones of commit bd49c5a with
empty home folders and a read-only copy of the specification's locked
limits beside each clone, in stages that ran beside one another, some of
them stopped and resumed from their saved databases; the clones were then
brought to later commits, which change no flow stage, before the sign-off
targets ran:

=======  ====================================  =====================================
block    built                                 signed off with
=======  ====================================  =====================================
1.0      ``make build/bpu/6_final.gds views``  ``make signoff-base RECORD=1
         (run power-ss-1)                      SIGNOFF_JOBS=8``, commit 931a91f
1.1      ``make eco1``                         ``make signoff-eco1-only RECORD=1
                                               SIGNOFF_JOBS=8``, commit 8ee39dd
1.2      ``make eco2``                         ``make signoff-eco2-only RECORD=1
                                               SIGNOFF_JOBS=8``, commit 8ee39dd
1.3      ``make g950``, commit 931a91f         ``make signoff-g950-only RECORD=1
                                               SIGNOFF_JOBS=8``, commit 931a91f
                                               (``signoff/pending`` of 1ee2550),
                                               not completed
1.4      ``make if12``                         ``make signoff-if12-only RECORD=1
                                               SIGNOFF_JOBS=8``, commit 931a91f
=======  ====================================  =====================================

Each block's DEF has its release's SHA-256 digest: ``sha256sum -c
runs/release.sha256`` gave OK on all three lines (1.0, 1.1, 1.2), and
``sha256sum -c runs/release-if12.sha256`` OK on 1.4's swapped DEF and
``sha256sum -c runs/release-g950.sha256`` OK on the grade's swapped DEF. The
grade's router passes were release run signoff-9's (18,018, 2,430, 1,500,
43, 8, 7, 7 and 0 violations), in 9,284 s on this machine.
In each clone ``runs/signoff.csv`` was rewritten unchanged (``git status``
clean).

Verdicts
--------

=======  ===============================  ==========================  ====================
block    ``signoff run``                  project's checks            time of sign-off run
=======  ===============================  ==========================  ====================
1.0      ``SIGNOFF PASS``, 30 passed      5 passed, power failed      2,713 s
1.1      ``SIGNOFF PASS``, 30 passed      5 passed, power failed      1,976 s
1.2      ``SIGNOFF PASS``, 30 passed      5 passed, power failed      1,956 s
1.3      not completed (run signoff-12)   not completed
1.4      ``SIGNOFF PASS``, 30 passed      6 passed                    2,228 s
=======  ===============================  ==========================  ====================

``lock`` passed in each run (1.0's lists frozen, antenna, levels and record
as not applicable; the others antenna, levels, faults and record). The
project's checks are sign-off's verdict, floorplan, clocks, reset X-check,
scan shift and power ratios (``scripts/signoff.sh``). In each run the
``crossings`` check passed 8 of 8 items with ``reset/hresetn: 2 crossings``
beside ``reset/rst_n: 2 crossings``.

Sign-off's figures in ``runs/signoff.csv`` did not change. Setup slack at
SS is 3.495 ps on 1.0, 3.494 ps on 1.1, 4.331 ps on 1.2 and 14.535 ps on
1.4; hold slack 6.045, 6.045, 5.756 and 6.947 ps; leakage at TT 1.423,
1.423, 1.369 and 1.355 mW; static IR drop 2.07%, 2.07%, 2.07% and 1.98%.

Power ratios
------------

Standard-cell power in the bench's full-load, partial-load and idle windows
(``+test=workload +seed=1``, 1,519 to 5,046 ns, 5,071 to 8,598 ns and 8,649
to 12,176 ns), from the project's power check of each sign-off, mW:

=======  =======  =======  =======  ==========  ==========  =======  =======  =======  ========  ========
block    SS full  SS part  SS idle  SS idle %   SS part %   TT full  TT part  TT idle  TT idle%  TT part%
=======  =======  =======  =======  ==========  ==========  =======  =======  =======  ========  ========
1.0      11.768   5.281    2.161    **18.37**   44.88       13.045   5.178    1.242    9.52      39.69
1.1      11.769   5.282    2.163    **18.38**   44.88       13.045   5.178    1.243    9.53      39.70
1.2      10.461   4.511    1.585    **15.15**   43.12       12.266   4.864    1.170    9.54      39.65
1.3      11.800   5.090    1.794    **15.21**   43.14       13.829   5.505    1.344    9.72      39.81
1.4      9.729    4.190    1.439    14.79       43.07       11.460   4.572    1.111    9.69      39.90
=======  =======  =======  =======  ==========  ==========  =======  =======  =======  ========  ========

Every window annotated all but two of the block's pins (100.00%). The
limits are 15% idle and 45% partial load at SS. 1.0, 1.1, 1.2 and the grade miss
the idle limit and are listed in ``signoff/pending`` under the script's keys
(``power_ratios:bpu:idle``, ``power_ratios:bpu_eco1:idle``,
``power_ratios:bpu_eco2:idle``, ``power_ratios:bpu_g950:idle``); ``scripts/signoff.sh`` printed each as
listed and still failed the power check, as it is written to. The TT
figures of 1.0 and 1.1 equal those of release runs signoff-4 and
signoff-5, 1.2's and 1.4's those of runs signoff-6 and signoff-10, and
the grade's those of run signoff-7 (bench at 1.052 ns). The grade's figures
above come from ``scripts/power_ratios.sh`` run on its swapped block beside
its sign-off (``POWER_SDC=g950/func.sdc``, ``POWER_PERIOD_NS=1.052``), because its
sign-off did not complete: the machine was shut down while it ran, and its
logs were lost with it. Run signoff-12 signed the grade off and gave the
same figures from its sign-off's power check. The
threshold-swap stage's own power runs (``make eco2``) gave the same SS and
TT figures for 1.1 and 1.2 as their sign-offs.

Why 1.2 and the grade miss
--------------------------

In 1.2's idle window at SS the clock group is 1.062 mW of the 1.585 mW
(sequential 0.195, combinational 0.327 mW), the same clock figure as
1.0's, because the threshold swap keeps the clock tree's masters. The
leakage tables of 1.2's stage, with the clock tree split by threshold
(``scripts/leakage_tables.py`` of commit 8ee39dd), give 289.8 of the tree's
292.7 uW at SS to its 1,310 SLVT buffers and inverters. Run
clock-vt-probe-1 moved all of them to LVT: idle 10.90% at SS, but 350.0 ps
of ``clk`` insertion delay at SS, which fails its limit. No recovery was
made. The grade's idle window at SS has a clock group of 1.174 of 1.794 mW,
and its tree's 1,335 SLVT cells leak 289.2 of its 292.3 uW at SS.

The stage
---------

``make eco2`` (commit 931a91f) built 1.2 in 34 minutes beside 1.4's timing
ECO and stopped at its end on 1.2's ratio (``1.2 power: FAIL``), after the
swap, final stage, GDS, views, timing and leakage tables had been written;
``make eco2-summary`` then wrote the stage's summary. 1.1's ratio, over
its limit, was printed by the stage without stopping it. 1.4's timing ECO
took 2,552 s and routed 13 nets clean at the sixth check of the spliced
block (9, 6, 2, 2, 1, 0 markers), then setup +12.6 ps, after the swap
+14.5 ps, as in run signoff-10.

Memory
------

A detailed route takes 17 to 23 GB and the ECO route's check of the
spliced block 23 to 26 GB on this machine. The grade's detailed route was
killed for lack of memory once in this run, beside two sign-offs and a
power simulation, and was started again with only one sign-off beside it.
