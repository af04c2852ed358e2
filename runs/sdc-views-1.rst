Run sdc-views-1: view SDC files written by the timer
====================================================

Run sdc-views-1 writes the two view SDC files of the 1.1 block with
``flow/sdc_view.tcl`` and times the block under each of them and under its
source with ``make sdc-compare``. The block is the routed block of release
1.1 (``6_final.odb`` and ``6_final.spef`` of run signoff-5), copied into
``build/eco1``::

   make OUT=build/eco1 ECO_FINAL=1 build/eco1/views/bpu_func.sdc build/eco1/views/bpu_shift.sdc
   make OUT=build/eco1 ECO_FINAL=1 sdc-compare

The two views took 130 s (``func``) and 107 s (``shift``) at four threads.
The comparison ran its 12 sessions two at a time with two threads each, 57
to 105 s a session, and took 8.0 min. A second run of the comparison gave
the same figures.

.. code-block:: text

   sdc_view: 12 repeated derate lines dropped
   sdc_view: hclk budgets from u_regs.read_data[28]$_SDFFE_PN0P_/CLK
   sdc_view: clk budgets from u_history.checkpoint[2507]$_DFF_P_/CLK
   sdc_view: 752 port budgets, each with its reference pin
   sdc_view: shift written to build/eco1/views/bpu_shift.sdc

Choice of the reference register
--------------------------------

``at_mean_arrival`` takes the register nearest the mean clock arrival at
every corner that the session holds, so the register depends on the corners
loaded. Before the script was settled, the functional ``clk`` register was
found as follows (offsets from each corner's mean, in ps):

==============================  ==================================  =====  =====  =====
session                         register                            SS     TT     FF
==============================  ==================================  =====  =====  =====
SS, SDC read before the SPEF    ``u_pred_queue.entry[1348]``        -5.75
SS with SPEF                    ``u_history.checkpoint[3798]``      0.00   -0.46  -0.51
SS, TT and FF with SPEF         ``u_history.checkpoint[2507]``      0.07   -0.07  -0.06
==============================  ==================================  =====  =====  =====

The view is therefore written with all three corners and the SPEF loaded
ahead of the SDC. In shift mode only 130 ungated ``clk`` registers have a
rising clock (run clock-check-1), and the best over three corners,
``oldest[3]``, is 0.48 ps off the mean at SS, -0.10 ps at TT and -0.41 ps at
FF. ``hclk`` gets ``u_regs.resend`` in shift mode at every corner.

Results
-------

Figures are in ns, source SDC / view SDC. WNS is the worst slack, also
when positive. TNS was 0.0000 / 0.0000 in every row, so it is left out.

======  =====  =====  =======  ===============  ===============  ======
corner  mode   clock  paths    setup WNS        hold WNS         result
======  =====  =====  =======  ===============  ===============  ======
SS      func   clk    all      0.0035/0.0035    0.0245/0.0245    pass
SS      func   clk    inputs   0.1250/0.1249    0.0348/0.0348    pass
SS      func   clk    outputs  0.2849/0.2850    0.0765/0.0765    pass
SS      func   hclk   all      0.7478/0.7478    0.0400/0.0400    pass
SS      func   hclk   inputs   0.7478/0.7478    0.0516/0.0515    pass
SS      func   hclk   outputs  1.0036/1.0035    0.0979/0.0979    pass
TT      func   clk    all      0.2683/0.2683    0.0139/0.0139    pass
TT      func   clk    inputs   0.2683/0.2683    0.0176/0.0174    pass
TT      func   clk    outputs  0.3485/0.3485    0.0518/0.0520    pass
TT      func   hclk   all      0.8657/0.8657    0.0232/0.0232    pass
TT      func   hclk   inputs   0.8657/0.8657    0.0290/0.0290    pass
TT      func   hclk   outputs  1.1392/1.1392    0.0653/0.0653    pass
FF      func   clk    all      0.3150/0.3149    0.0060/0.0060    pass
FF      func   clk    inputs   0.3150/0.3149    0.0083/0.0081    pass
FF      func   clk    outputs  0.3845/0.3846    0.0373/0.0375    pass
FF      func   hclk   all      0.9303/0.9302    0.0142/0.0142    pass
FF      func   hclk   inputs   0.9303/0.9302    0.0150/0.0150    pass
FF      func   hclk   outputs  1.2167/1.2167    0.0465/0.0464    pass
SS      shift  clk    all      5.4823/5.4817    0.0245/0.0245    FAIL
SS      shift  clk    inputs   5.4823/5.4817    0.0407/0.0411    FAIL
SS      shift  clk    outputs  5.7035/5.7042    0.1666/0.1662    FAIL
SS      shift  hclk   all      5.5120/5.5120    0.0403/0.0403    pass
SS      shift  hclk   inputs   5.6628/5.6628    0.0620/0.0620    pass
SS      shift  hclk   outputs  5.5120/5.5120    0.1881/0.1881    pass
TT      shift  clk    all      5.6174/5.6175    0.0139/0.0139    pass
TT      shift  clk    inputs   5.6174/5.6175    0.0249/0.0247    pass
TT      shift  clk    outputs  5.7819/5.7818    0.1130/0.1132    pass
TT      shift  hclk   all      5.6472/5.6472    0.0232/0.0232    pass
TT      shift  hclk   inputs   5.7390/5.7390    0.0379/0.0379    pass
TT      shift  hclk   outputs  5.6472/5.6472    0.1308/0.1308    pass
FF      shift  clk    all      5.6923/5.6915    0.0060/0.0060    FAIL
FF      shift  clk    inputs   5.6923/5.6915    0.0146/0.0130    FAIL
FF      shift  clk    outputs  5.8245/5.8253    0.0804/0.0820    FAIL
FF      shift  hclk   all      5.7245/5.7245    0.0151/0.0151    pass
FF      shift  hclk   inputs   5.7795/5.7795    0.0232/0.0232    pass
FF      shift  hclk   outputs  5.7245/5.7245    0.0961/0.0961    pass
======  =====  =====  =======  ===============  ===============  ======

The functional view agrees within 0.2 ps everywhere. The shift view fails
on ``clk`` at SS and FF:

.. code-block:: text

   FAIL SS shift clk all setup WNS differs by 0.0006 ns (5.4823/5.4817)
   FAIL FF shift clk inputs hold WNS differs by 0.0016 ns (0.0146/0.0130)
   FAIL FF shift clk outputs hold WNS differs by 0.0016 ns (0.0804/0.0820)
   sdc_compare: FAIL, 8 failures in 7.9 min, logs in build/eco1/sdc_compare

Read at one corner alone, ``constraints/shift.sdc`` counts the ``clk``
budgets from a different register at each corner (``u_update.capturing``
at SS, ``u_control.restart_tag[2]`` at TT, ``oldest_select[0]`` at FF).
The view holds one register for all three, so it cannot follow each of
them within 0.5 ps. At FF the hold difference (1.6 ps) is larger than the
offset of the mean (0.4 ps), because ``oldest[3]`` has a wider spread
between its early and late arrival than ``oldest_select[0]``. The failure
is left standing, and the integration notes give the difference.

Check of the check
------------------

A copy of the functional view had the ``clk`` reference pin replaced by
the pin's SS latency (262.23 ps added to each input delay and taken from
each output delay, 579 budgets) and was timed in ``func`` only::

   make OUT=build/eco1 ECO_FINAL=1 COMPARE_VIEWS=build/eco1/damaged COMPARE_MODES=func sdc-compare

It failed with 26 figures, at every corner, in 4.2 min:

.. code-block:: text

   FAIL SS func clk inputs setup WNS differs by 0.0201 ns (0.1250/0.1450)
   FAIL TT func clk all hold WNS differs by 0.0399 ns (0.0139/-0.0260)
   FAIL FF func clk all hold TNS differs by 7.1347 ns (0.0000/-7.1347)
   FAIL FF func clk outputs hold WNS differs by 0.1097 ns (0.0373/-0.0724)
   sdc_compare: FAIL, 26 failures in 4.2 min, logs in build/eco1/sdc_compare

Even at SS the number is 20 ps off, because the reference pin's late and
early arrivals carry the derates of 1.05 and 0.95, and one number cannot
hold both. At SS the figures over all ``clk`` paths did not move, so the
damage showed only in the input and output rows.

Not checked
-----------

* Only the 1.1 block was run. The views of the 1.0 block
  (``build/bpu``) were not written or compared.
* The views were not read by sign-off, and it is not known which register
  sign-off's own timing uses when it holds several corners.
* The views were read only by OpenROAD. No other timer read them.
* Besides the damaged view, only missing inputs were tried as a bad input
  (``FAIL missing file`` for the database, the SPEF and both views, and
  ``FAIL CELL_LIBS is empty``). A crashed or timed-out session and an
  unparsed line were not provoked.
