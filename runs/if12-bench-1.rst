Run if12-bench-1: the bench of the compact derivative 1.4
=========================================================

Release 1.4 is 1.1's function with ``IN_FLIGHT`` at 12. Run if12-bench-1
is the first run of the testbench on its sources, made on commit 1d4c729
with::

   bash scripts/eco_sources.sh if12 eco/eco1_*.patch if12/if12_*.patch
   signoff run signoff/bpu_if12.toml --only design,bench --out build/signoff-if12-bench
   signoff run signoff/bpu_if12.toml --only coverage,mutants --out build/signoff-if12-mut
   signoff run signoff/bpu.toml --only lock,design,bench --out build/signoff-base-bench

Every sign-off run used ``-j 4``. The testbench is 1.1's (``tb/`` with
``eco/eco1_tb.patch``) with the derivative's own patch
``if12/if12_tb.patch`` on top.

Case files
----------

The tags in the scenario files follow the ring of the depth they were
generated for. The files of ``tests/cases/`` are made at 16, and they
redirect to tags 12 to 15, which are never in flight at 12
(``scn_random_1.txt`` alone does so 63 times in 243 redirects). The
derivative's files are generated at 12 into ``tests/cases/if12`` by
``make if12-cases``. Its 18 scenario files differ from the depth-16 ones.
Apart from the four tags of ``scn_ooo`` described under mutant 20, they
hold no tag above 11. The hash, sum and training vectors do not depend on
the depth and are byte-identical to those of ``tests/cases/``, but they are
also written to ``tests/cases/if12`` so that the derivative's bench reads
every case file from one folder.

``make if12-cases-check`` generates the files again in a scratch folder and
compares them with the committed ones. With one redirect tag of
``scn_basic.txt`` changed by hand (line 144, tag 7 to 8) it failed, and it
passed again once the file was restored:

.. code-block:: text

   Files tests/cases/if12/scn_basic.txt and /tmp/tmp.f6LsSIVE1m/scn_basic.txt differ
   if12-cases: FAIL tests/cases/if12 differs from the generator, run make if12-cases
   if12-cases: tests/cases/if12 equals the generator's 21 files

The bench patch
---------------

The bench already infers the depth from the tags: it accepts a wrap at 12
to 16, checks every later tag against it, and prints ``IN_FLIGHT seen as``.
It also checks that the ``IN_FLIGHT`` field of ``ID`` equals the wrap it
has seen. That inference is kept, and the patch changes only the values
below. Line numbers are those of the patched bench
(``build/if12/src/tb/bpu_tb.sv``).

====  =============================  ==================================  ======================================================
line  1.1                            1.4                                 why the depth fixes it
====  =============================  ==================================  ======================================================
69    comment ``IN_FLIGHT 16``       comment ``IN_FLIGHT 12``            names the setting that ``ID_VALUE`` is for
70    ``ID_VALUE = 32'h0010_0101``   ``ID_VALUE = 32'h000C_0101``        bits 20:16 of ``ID`` read ``IN_FLIGHT``
1491  ``tests/cases/hash_vectors``   ``tests/cases/if12/hash_vectors``   folder of the depth, beside the scenario files
1493  message with the same path     message with the new path           names the file that is opened
1522  ``tests/cases/sum_vectors``    ``tests/cases/if12/sum_vectors``    folder of the depth, beside the scenario files
1524  message with the same path     message with the new path           names the file that is opened
1548  ``tests/cases/train_vectors``  ``tests/cases/if12/train_vectors``  folder of the depth, beside the scenario files
1550  message with the same path     message with the new path           names the file that is opened
1602  ``"tests/cases/"``             ``"tests/cases/if12/"``             scenario tags wrap at the depth they were made for
2096  ``ring == 0 ? 16 : ring``      ``ring == 0 ? 12 : ring``           expected wrap for the free tag before the tags show it
====  =============================  ==================================  ======================================================

In every run of this record the bench had seen the wrap before line 2096,
so the value there is a fallback. The other values of 16 and 15 in the
bench do not follow the depth and are unchanged: the 4-bit tag range
(``tag_start`` and ``tag_edge`` of 16 entries, random tags from 0 to 15),
the accepted wraps of 12 to 16 and windows of 11 to 15 records, the limit
of 16 ``hclk`` cycles for a counter read, and the 16-cycle windows of
recent redirects and accepted updates. The redirect latency is exempted
from its check once ten blocks are in the window, which a window of 11
still reaches. No queue of the bench has a fixed depth.

Every run with traffic printed ``tags wrap after 11, IN_FLIGHT is 12``
and ``IN_FLIGHT seen as 12``. The clear run has no wrap and prints
neither.

Results
-------

=======================  ===================  ===================  ===================
check                    723cc25, no patch    355ff9d              1d4c729
=======================  ===================  ===================  ===================
design                   14 of 14             14 of 14             14 of 14
bench                    12 of 16             16 of 16             16 of 16
coverage, lines          not run              99.76% (825 of 827)  99.76% (825 of 827)
coverage, branches       not run              97.69% (296 of 303)  97.69% (296 of 303)
mutants, all             not run              28 of 30             29 of 30
mutants, control logic   not run              19 of 20             19 of 20
=======================  ===================  ===================  ===================

On 723cc25, without ``if12/if12_tb.patch``, the scenario run failed on the
first record whose tag differs at 12 (the depth-16 file expects tag 12 where
the derivative gives 0), and the config run and both resets runs failed on
``ID``:

.. code-block:: text

   fail run/test=scenarios: BENCH FAIL, after: ERROR 663.852 ns: scn_clear_rows_slot0:39: record 40e06c3f1a25e0206c3f1a25e000, model 40ec6c3f1a25e0206c3f1a25e000
   fail run/test=config,seed=5: BENCH FAIL, after: ERROR 1213.103 ns: during the core reset: ID reads 000c0101, expected 00100101

On 1d4c729 the sign-off lines were:

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 23 s
   PASS  coverage     3 of 3 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 145 s
   all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 1 set aside)

The bench's 16 items are its 12 runs, the single ``dut``, both clock
periods and the reset. Its figures equal those of the 1.0 run: 1,000
blocks per 1,000 cycles at full load, a worst redirect of 4 cycles and
10,439 cycles in the workload run. The coverage and mutants run took 146 s.
The unpatched 1.0 bench passed with the lock (``lock 3 of 3``,
``design 14 of 14``, ``bench 16 of 16`` in 22 s). The lock check of
``signoff/bpu_if12.toml`` passed as well, so the locked case files are
unchanged.

Mutant 20
---------

On 355ff9d mutant 20 survived. It inverts bit 0 of the constant in
``{1'b0, check_tag} < 5'(IN_FLIGHT)`` of the update window check, so at 12
an update on tag 12 passes that term. At 16 the term holds for every tag,
and the draw of ECO 1.1 has no such mutant. No run sent an update or a
redirect on a tag that is never in flight, which exists only below 16.

The test belongs to the derivative's case files, so ``scn_ooo`` now sends,
below ``IN_FLIGHT`` 16, an update and a redirect on each tag from
``IN_FLIGHT`` to 15 while tags 7 to 1 are in flight, and expects them
dropped and ignored (``UPDATES_DROPPED`` and ``REDIRECTS_IGNORED`` each up
by 4 at 12). The updates carry start 0, which a read of a checkpoint beyond
``IN_FLIGHT`` gives in simulation, so only the tag check drops them. The
depth-16 files generated after the change are byte-identical to
``tests/cases/``. The scenario run now catches mutant 20:

.. code-block:: text

   20,all,caught,test=scenarios,"build/if12/src/rtl/bpu_update.sv:198: bit 0 of a constant inverted in '{1'b0, check_tag} < 5'(IN_FLIGHT)', ..."

Two survivors remain, and neither depends on the depth. Both also survive
in the draw of ECO 1.1 at 16 (numbers 11 and 95 there, from
``signoff run signoff/bpu_eco1.toml --only coverage,mutants`` on the same
machine). Survivor 10 inverts ``clk`` at the clock gate of counter 6,
so ``TRAININGS`` is clocked on the other edge. Every read of it comes long
after the training, so the count read is the same. Survivor 95 turns
``retired_valid & ~leave`` in ``engine_busy_next`` into ``retired_valid``,
which can keep the macro clocks enabled for one more cycle after a
retirement and changes no port. Both are within the bars and were left.

Depth check by hand
-------------------

The derivative's bench was also built by hand with Verilator (sign-off's
own build command) on 1.1's RTL at ``IN_FLIGHT`` 16. The scenario run
failed on records and the config run on ``ID reads 00100101, expected
000c0101``. The loop, window and redirects runs passed and printed
``IN_FLIGHT seen as 16``, because they infer the depth. The depth of the
derivative is therefore held by the scenario files and by ``ID``.

Not checked
-----------

Gate-level simulation and every layout check were not run, because the
derivative has no netlist or block yet. CI runs neither
``make if12-cases-check`` nor any check of ``signoff/bpu_if12.toml``.
The verification section of the specification still gives 0x00100101 as
the ``ID`` value that every read must return. That is 1.1's value, and it
was not changed.
