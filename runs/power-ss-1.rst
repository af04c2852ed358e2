Power ratios at SS 1: 1.0's routed block
=========================================

Run power-ss-1 measures the idle and partial-load ratios of release 1.0 at
SS (0.63 V, 100 C), the corner of the specification's targets, with TT
beside them. It is ``scripts/power_ratios.sh`` of commit ad97047, which
reports each window at SS and TT from one gate-level simulation and judges
the ratios at SS, run on 1.0's routed block (``6_final.v``, ``6_final.odb``,
``6_final.spef``) rebuilt from a clean clone of commit bd49c5a with
``make build/bpu/6_final.gds views`` at 12 threads, on an Intel Xeon machine
(15 cores, 47 GB). The rebuilt block's DEF has release 1.0's digest
(``sha256sum -c runs/release.sha256``, line of ``build/bpu/6_final.def``
OK), and its timing ECO stage kept the routed block at +3.5 ps setup at SS,
as release run signoff-4 did.

Result
------

The TT figures equal those of release run signoff-4 to the last digit. At
SS the idle ratio is over its limit and the partial-load ratio is within it
by 0.12 points::

   power: SS full        11.768 mW standard cells, 174425 of 174427 pins annotated (100.00%)
   power: SS partial      5.281 mW standard cells, 174425 of 174427 pins annotated (100.00%)
   power: SS idle         2.161 mW standard cells, 174425 of 174427 pins annotated (100.00%)
   power: SS idle is 18.37% of full load, over the 15% limit
   power: SS partial is 44.88% of full load, within the 45% limit
   power: TT full        13.045 mW standard cells, 174425 of 174427 pins annotated (100.00%)
   power: TT partial      5.178 mW standard cells, 174425 of 174427 pins annotated (100.00%)
   power: TT idle         1.242 mW standard cells, 174425 of 174427 pins annotated (100.00%)
   power: TT idle is 9.52% of full load (not judged; the limit of 15% applies at SS)
   power: TT partial is 39.69% of full load (not judged; the limit of 45% applies at SS)
   power: done in 1146 s
   power: FAIL

=========================  =========  =========  =========  =========
standard cells, mW         SS full    SS idle    TT full    TT idle
=========================  =========  =========  =========  =========
sequential                 4.424      0.444      5.061      0.216
combinational              4.345      0.655      4.935      0.305
clock                      2.998      1.062      3.049      0.721
total                      11.768     2.161      13.045     1.242
=========================  =========  =========  =========  =========

Cause
-----

The idle window stops every macro and most clock gates, so what remains is
leakage and the ungated part of the clock tree. Going from TT to SS the idle
power rises by 0.92 mW. Of that, 0.58 mW is in the sequential and
combinational groups, which hardly switch in that window, so it is leakage
at 100 C, and 0.34 mW is in the clock group, whose ungated branches keep
switching and whose cells leak as well. Full load falls by 1.28 mW because switching energy is lower at
0.63 V. 1.0 keeps the threshold mix of synthesis and repair. Release 1.2
swapped 1.1's routed block towards RVT to cut leakage, and its ratios at SS
have not been measured yet.

Fabric reset crossing
---------------------

On the same block and the same clone, ``signoff run signoff/bpu.toml --only
crossings,structure -v`` with ``hresetn`` on the ``reset`` scheme gave
``SIGNOFF PARTIAL`` with both checks passed::

   PASS  crossings    8 of 8 items passed, 92 s
           pass reset/rst_n: 2 crossings
           pass reset/hresetn: 2 crossings
   PASS  structure    7 of 7 items passed, 57 s

What was not run
----------------

* A whole sign-off run and the project's other checks were not run on this
  block after the change to ``hresetn``'s crossing scheme.
* The ratios at SS of 1.1, 1.2, the grade and 1.4 were not measured. 1.4's
  rebuild reached its timing ECO stage, whose check of the spliced block was
  killed twice for lack of memory beside 1.0's detailed route, and the
  grade's rebuild was stopped in detailed routing for the same reason.
* The miss is listed in ``signoff/pending`` as ``power_ratios:bpu:idle``.
  No recovery has been tried on 1.0's routed block.
