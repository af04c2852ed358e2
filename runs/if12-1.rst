Derivative run 1: compact derivative to global route
====================================================

Run if12-1 builds the compact derivative 1.4, 1.1's function with
``IN_FLIGHT`` at 12, with the flow's own stages and the settings of
``if12/config.mk``. It ran at 12 threads in the working build, with
``make if12-place`` and ``make GRADE=if12 build/if12/5_groute.odb`` on the
scripts of commit c904635 (placement, tree and global route; the feed-point
file and run records followed).

.. code-block:: text

   scan: 39168 cells after scan
   scan: 9078 flops swapped, 9078 scan flops, 61 clock gates
   floorplan: cells 6237.7 um2, macros 4681.6 um2
   floorplan: 38 spare clusters of 700 cells planned
   floorplan: with 78.9 um2 of spares, 54% of this netlist gives a 174.798 x 116.640 um core
   floorplan: core 174.798 x 116.640 um, die 179.118 x 120.960 um
   report: 38827 cells, 3589 taps, cell area 6333.1 um2, macro area 4681.6 um2
   report: 700 spare cells, of which 72 flops clocked by clk from clock gates, tied and unread
   report: clk  setup WNS    66.4 ps, TNS       0.0 ps, 0 failing endpoints
   cts: clk  9096 sinks, arrival min 272.2 max 315.3 mean 295.3 ps, spread 43.0 ps, worst clock-pin slew 46.7 ps
   cts: clk  setup WNS     8.2 ps, TNS       0.0 ps, hold WNS   -2.9 ps
   groute: Total          2426879        598105           24.65%             0 /  0 /  0
   groute: slow clk  setup WNS     1.0 ps, TNS       0.0 ps, hold WNS   31.6 ps
   groute: fast clk  setup WNS   310.3 ps, TNS       0.0 ps, hold WNS   10.0 ps

Size
----

Synthesis at ``IN_FLIGHT`` 12 gave 39,168 cells after scan, against the
estimate of 38,525 at 12 in run in-flight-size, made on an earlier revision
without ECO 1.1, and 44,650 for 1.1's sources at 16. Sign-off's ``size``
counts 35,720 of the 78,000 cells that the derivative's limits plan.

Outline
-------

The floorplan derives the core from the scan netlist's 6,237.7 um2 of
standard cells, the 78.9 um2 of the 38 planned spare clusters and the
macros' 4,681.6 um2, at 54% and 3:2, snapped to the site and to row pairs.
The result, 174.798 x 116.640 um, is fixed in ``if12/config.mk``, and the
floorplan derives the same core again from it. The die of 179.118 x
120.960 um (21,666 um2) is 1,950 um2 smaller than 1.0's 23,616 um2 and
meets the goal of at most 22,000 um2.

Macros
------

``flow/macros.tcl`` places 1.0's two mirrored groups on the shorter core
unchanged in form. Each group is 48.44 um wide and 86.00 um tall with its
halos, so it fits the 116.64 um core with 15.3 um above and below, and
77.92 um of logic remain between the groups, against 85.69 um in 1.0.

=======================  ======  ==========================  ============================
macro                    orient  lower left (um)             channel on its pin side (um)
=======================  ======  ==========================  ============================
``u_bt_bank0``           MY      2.160, 17.280               x 18.880 to 23.868
``u_px_s0_b0``, ``_b1``  MY      23.868, 60.480 and 32.400   x 32.228 to 37.206
``u_px_s1_b0``, ``_b1``  MY      37.206, 60.480 and 32.400   x 45.566 to 50.566
``u_px_s3_b0``, ``_b1``  R0      133.542, 60.480 and 32.400  x 128.542 to 133.542
``u_px_s2_b0``, ``_b1``  R0      146.880, 60.480 and 32.400  x 141.880 to 146.880
``u_bt_bank1``           R0      160.218, 17.280             x 155.218 to 160.218
=======================  ======  ==========================  ============================

``make check`` on the floorplan passed every item: banks on the core edges
and 1.20 um off its middle, slot columns inward of their banks, no cell in a
halo, ten channel blockages, every pin on its edge and ``clk`` at y 62.41
against the die's middle at 60.48 (1.0: 65.10 against 63.18).

Pins
----

``flow/pins_map.tcl`` places 1.0's 396 signal pins from ``views/bpu.lef``
on their edges, layers and shapes, in their order and at their pitch. The
north and south edges move with their middle by -3.888 um. The west groups
move with the feature that each faces in 1.0:

===================================  ===============  ===========
group (1.0's y, um)                  moved with       move (um)
===================================  ===============  ===========
``ahb_hrdata``, ``ahb_hreadyout``,   bank bottom      -2.160
``ahb_hresp`` (14.220 to 17.388)
``scan_in``, ``scan_out`` (50.988    die middle       -2.688
to 52.428), ``scan_en``, ``clk``,
``hclk``, ``rst_n``, ``hresetn``
AHB requests (105.516 to 110.316)    bank top         -2.160
``ahb_htrans[0]`` (124.332)          die top          -5.424
===================================  ===============  ===========

On 1.0's own outline the script moves no pin. Sign-off's ``frozen`` against
1.0's placed database passed on the derivative's placed block (ports and
pin order, 2 of 2 items).

Spare cells
-----------

``flow/spares.tcl`` adds the clusters right after timing-driven global
placement, on a 23 um grid centred on the core (8 columns, 6 rows, 12 points
dropped on macros and channel blockages), plus one cluster of 8 cells at
mid-height in each block-table channel. The inventory
(``make spare-inventory``, ``build/if12/reports/spares_3_place.rpt``) holds
700 cells, 78.9 um2, 1.25% of the standard-cell area, every one fixed and
LVT, the 628 gates and ties with ``dont_touch`` and the 72 flops without.
Each grid cluster's two ``SDFHx1`` flops are clocked from the clock gate
nearest the cluster, for example ``u_update_gate`` or a checkpoint gate.
``make spare-coverage`` measured 42,416 cells of the placed block, the
farthest a tap in bank 0's channel 19.79 um from cluster c22.

Sign-off on the placed netlist
------------------------------

Sign-off's checks that need no routing were run on the placed database
with ``-D block=build/if12/3_place``. The first try stopped ``equiv``,
``rtl``, ``structure``, ``crossings``, ``frozen`` and the final-netlist half
of ``gatesim`` in Yosys, because each spare tie net bore its tie cell's name
(``spare_c00_tiehigh_0``), which a Verilog netlist cannot hold. With the
nets renamed (``_net``) the second try passed all ten: placement, size,
structure (one listed unread input, no constant output raised for the
spares), grid, frozen, macros, equiv (compared with ``scan_en`` at 0),
crossings, gatesim (24 of 24) and rtl. ``rtl`` notes that 2 of 28,833
compare points rest on 20,000 random cycles
(``u_update.drops_pending[1]`` and ``[3]``). Sign-off's early run on the
placed block passed lock, placement, constrained, exceptions and sdc.

Paths by class at placement
---------------------------

``scripts/path_classes.tcl`` on the placed block (ideal clocks, placement
parasitics, SS) found no endpoint under 20 ps:

============  ========  =========  ========  =================================================
class         under 0   under 20   worst     worst path
============  ========  =========  ========  =================================================
loop R        0         0          over 100  none under 100 ps
loop S        0         0          66.4      ``u_perceptron.s_carry_word[3]`` to
                                             ``u_px_s1_b0`` ``raddr_in[0]``
restore       0         0          81.7      ``redirect_sampled`` to ``u_bt_bank0``
                                             ``addr_in[5]``
port inputs   0         0          over 100  none under 100 ps
port outputs  0         0          over 100  none under 100 ps
macro read    0         0          over 100  none under 100 ps
macro write   0         0          71.7      ``u_update.head`` to ``u_px_s0_b1``
                                             ``wmask_in[0]``
hclk          0         0          over 100  none under 100 ps
other         0         0          72.1      ``check_tag[3]`` to ``u_events_gate`` ``ENA``
============  ========  =========  ========  =================================================

Tree and global route
---------------------

The tree took the 72 spare flops as sinks without ODB-0370, with a ``clk``
spread of 43.0 ps and 16 delay buffers. A trial placement without spares on
the same outline (8 and 6 threads, not kept) spread 70.6 ps. Global route
read +1.0 ps at SS with hold met at both corners and no overflow, so the
block went on to detailed routing.

Not run here: detailed routing, the timing ECO, the swap, the views and
sign-off's layout checks.
