Periclase-BPU integration notes
===============================

The ``bpu`` block is delivered as one flat hard macro for the core's floorplan.
It sits between the fetch unit on its north edge and the backend's branch
resolution on its south edge. This note lists what you need to place, connect,
time and power it. Port behaviour is described in the interface guide, and
the function in the specification.

Every figure in this note comes from run signoff-4, the release run of
Periclase-BPU 1.0 (a clean checkout of commit b410090, ``SIGNOFF PASS``),
and from the views built from its routed block. That block is the one of run
signoff-3, because no layout input changed between the two commits, and the
script below printed the same figures from both builds. You can print all of them from a run's build
folder::

   python3 scripts/integration_figures.py build

Use ``--views`` when the views were built into another folder than
``build/bpu/views``, and ``--pins FILE`` to write the position of every
signal pin. The script reads the abstract, the timing models, ``6_final.def``,
``6_final.v``, sign-off's ``report.json`` with its power and drop reports, and
the project's power check log. It stops with ``integration_figures: FAIL`` and
a non-zero exit when a file or a section it needs is missing or cannot be
read. It also fails when the abstract's pins differ from those of
``6_final.def``, which means that the views come from another block.

Views
-----

``make views`` writes the hand-off set into ``build/bpu/views/`` from the
routed block. The LEF and the two timing models are also kept in the
repository under ``views/``. Those copies were written from the routed block
of run signoff-3, and run signoff-4 built the same three files byte for
byte.

=========  ===================  ==================================================
view       file                 contents
=========  ===================  ==================================================
GDS        ``bpu.gds``          the routed and filled block, merged with the
                                standard cells and macros
LEF        ``bpu.lef``          outline, signal pins, obstructions on M1 to M8
                                over the whole outline, VDD and VSS pins on M9
Liberty    ``bpu_ss.lib``       timing model at SS (0.63 V, 100 C), library
                                ``bpu_ss``
Liberty    ``bpu_ff.lib``       timing model at FF (0.77 V, 0 C), library
                                ``bpu_ff``
netlist    ``bpu.v``            the final Verilog netlist with scan chains
netlist    ``bpu_pg.v``         the same netlist with supply pins, for LVS
SPEF       ``bpu.spef``         parasitics of the routed block, from the flow's
                                one extraction
SDC        ``bpu_func.sdc``     functional constraints, written by the timer from
                                ``constraints/func.sdc`` on the routed block
SDC        ``bpu_shift.sdc``    scan shift constraints, written by the timer from
                                ``constraints/shift.sdc`` on the routed block
=========  ===================  ==================================================

The SDC files are self-contained and need no tool beyond your timer. Each
port budget counts from the clock pin of one register of the block
(``-reference_pin``), the register nearest the mean clock arrival at SS, TT
and FF together, so the budgets follow the block's latency at every corner.
Times are in ps and capacitances in fF, and ``set_units`` at the top of
each file warns if your libraries use other units.

In shift mode only the 130 ungated ``clk`` registers have a rising clock
(the clock gates are held open by ``scan_en``), and no one of them lies
within 0.5 ps of the mean at all three corners. The ``clk`` budgets of
``bpu_shift.sdc`` therefore differ from ``constraints/shift.sdc`` read at
one corner alone by up to 0.8 ps of setup and 1.6 ps of hold slack at FF
(run sdc-views-1). The functional budgets agree within 0.2 ps.

Placement and pins
------------------

The block is a 3:2 rectangle of 186.894 x 126.360 um. Its outline is fixed at
RTL freeze and given in the specification. Fetch pins are on the north edge,
redirect and update pins on the south edge, and the AHB-Lite, clock, reset
and scan pins on the west edge. The east edge has no pins.

The abstract has 396 signal pins and two supply pins. Signal pins are placed
on routing tracks, 0.096 um apart at the closest, as 0.084 x 0.024 um shapes
on M4 (west) and 0.024 x 0.084 um shapes on M5 (north and south). Positions
along an edge are pin centres, in y from the south on the west edge and in x
from the west on the north and south edges (run signoff-4).

=====  =====  ====  ===================  ============================================
edge   layer  pins  span (um)            order along the edge
=====  =====  ====  ===================  ============================================
west   M4     107   14.220 to 124.332    AHB outputs, scan, ``scan_en``, ``clk``,
                                         ``hclk`` and resets, AHB inputs, and
                                         ``ahb_htrans[0]`` alone at the top
north  M5     114   82.476 to 137.484    ``fetch_data``, with ``fetch_valid`` and
                                         ``fetch_ready`` near its middle
south  M5     175   33.612 to 145.356    56 ``update_data`` bits, then
                                         ``redirect_addr`` mixed with 12 more
                                         ``update_data`` bits, ``redirect_valid``,
                                         and ``update_data`` bits 0 to 51 mixed
                                         with ``redirect_tag``, ``update_valid``
                                         and ``update_ready``
=====  =====  ====  ===================  ============================================

The pins were placed in their regions in the order of the cells that they
connect to, so the bits of a bus do not follow their index. Take each bit's
position from the LEF, or from the table that ``--pins`` writes (edge,
position on the edge, pin, direction, layer and coordinate).

==================  =========  ====  =====  =================  ==================
port                direction  bits  edge   first (um)         last (um)
==================  =========  ====  =====  =================  ==================
``ahb_hrdata``      out        32    west   14.220 (bit 0)     17.388 (bit 8)
``ahb_hresp``       out        1     west   15.852
``ahb_hreadyout``   out        1     west   17.100
``scan_in``         in         8     west   50.988 (bit 0)     52.428 (bit 2)
``scan_out``        out        8     west   51.084 (bit 4)     52.332 (bit 7)
``scan_en``         in         1     west   61.164
``clk``             in         1     west   65.100
``hclk``            in         1     west   74.988
``hresetn``         in         1     west   75.084
``rst_n``           in         1     west   75.180
``ahb_haddr``       in         12    west   105.516 (bit 10)   110.316 (bit 0)
``ahb_hready``      in         1     west   106.572
``ahb_hsel``        in         1     west   106.668
``ahb_hsize``       in         3     west   106.764 (bit 0)    106.956 (bit 2)
``ahb_htrans``      in         2     west   107.052 (bit 1)    124.332 (bit 0)
``ahb_hwdata``      in         32    west   107.148 (bit 0)    110.124 (bit 9)
``ahb_hwrite``      in         1     west   110.220
``fetch_data``      out        112   north  82.476 (bit 102)   137.484 (bit 34)
``fetch_valid``     out        1     north  106.956
``fetch_ready``     in         1     north  107.340
``update_data``     in         120   south  33.612 (bit 90)    145.356 (bit 1)
``redirect_addr``   in         48    south  94.284 (bit 36)    104.556 (bit 47)
``redirect_valid``  in         1     south  114.156
``redirect_tag``    in         4     south  129.420 (bit 2)    132.972 (bit 3)
``update_valid``    in         1     south  131.724
``update_ready``    out        1     south  132.300
==================  =========  ====  =====  =================  ==================

``ahb_htrans[0]`` is read by nothing (the slave decodes ``ahb_htrans[1]``
alone), so it lies apart from the other AHB inputs.

Keep-outs and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs M1 to M8 over the whole outline, each with one
rectangle. Signals use M1 to M7 inside the block, and M8 is obstructed as
well because the via stacks under the straps leave pads on it all along
them. The obstructions cover the signal pins too, so reach each pin from
outside the outline on its own layer. Macro halos and channels lie inside the
outline and do not concern the top.

M9 carries the block's supply pins and nothing else. VDD and VSS each have 38
shapes on M9:

* 34 straps, 0.8 um wide, from y 0.460 to 125.900 um. The straps of both
  nets alternate 2.7 um apart, from x 3.160 to 184.060 um (centres).
* two 0.5 um upright sides of the ring, in the die margin.
* two 0.4 um straps in the channels between macro columns, from y 33.17 to
  92.11 um.

You can route over the block only on M9, in the direction of the straps and
between them. The gap between neighbouring straps is 1.9 um. Beside a channel
strap it narrows to between 0.556 and 0.944 um, and the two ring sides in
each margin are 0.2 um apart (run signoff-4).

Clocks
------

=======  ==========  =====================================================
clock    period      notes
=======  ==========  =====================================================
clk      1.176 ns    enters in the middle of the west edge; insertion
                     delay at most 350 ps and skew at most 80 ps inside
                     the block at the slow corner
hclk     2.5 ns      asynchronous to ``clk``; small tree in the west
=======  ==========  =====================================================

In shift mode both clocks run at 10 ns.

The fetch interface has 470 ps of the period outside the block on each side,
counted from the mean clock arrival at the block's registers, so fetch and decode
must be balanced to the same ``clk`` latency as those registers. The table
gives sign-off's mean clock arrival at the block's registers, to which the
port budgets count, and how far the registers on port paths lie from it.
Sign-off times the clock ports with the driver of the constraints
(``BUFx2_ASAP7_75t_L``), so its arrivals include that driver's delay.

=====  ======  ============  ==============  ======================================
clock  corner  mean arrival  port registers  furthest port register
=====  ======  ============  ==============  ======================================
clk    SS      262.1 ps      301 within      ``fetch_data[54]`` at 252.4 ps
                             9.8 ps
clk    TT      199.0 ps      301 within      ``u_pred_queue.head[3]`` at 205.9 ps
                             6.8 ps
clk    FF      164.2 ps      301 within      ``u_pred_queue.head[3]`` at 170.4 ps
                             6.1 ps
hclk   SS      143.0 ps      58 within       ``u_regs.config_acknowledge`` at
                             9.6 ps          152.6 ps
hclk   TT      107.9 ps      58 within       ``u_regs.config_acknowledge`` at
                             8.6 ps          116.5 ps
hclk   FF      88.2 ps       58 within       ``u_regs.config_acknowledge`` at
                             8.2 ps          96.4 ps
=====  ======  ============  ==============  ======================================

Sign-off allows a port register 58.8 ps from the mean on ``clk`` and 125 ps
on ``hclk``, and no register is over (run signoff-4). The
timing models count latency from the clock pin with no driver, as the next
section gives it, so with your own driver of ``clk`` in place of
``BUFx2_ASAP7_75t_L`` the arrival at the port registers moves by the
difference between the two drivers.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session with its own
corner alone, on the routed block with its extracted parasitics, in
functional mode. ``scan_en`` and ``scan_in`` are held at 0 there, so neither
has an arc. The input driver
of the constraints (``set_driving_cell``) is left out of the models, so you
add the real driver of each port at the top. Setup and hold count from the
clock port and therefore include the block's clock latency, which is given
from the port to the earliest and to the latest register.

The worst figures of each clock, from the models of run signoff-4's block,
are below. Clock to output is read at 4 fF. Latency is that of the rising
clock edge, on which every register of the block is clocked.

==================  ============================  ============================
figure              SS                            FF
==================  ============================  ============================
``clk`` setup       256.6 ps (fetch_ready)        134.8 ps (fetch_ready)
``clk`` hold        151.5 ps (redirect_tag[3])    115.0 ps (redirect_tag[3])
``clk`` to output   486.7 ps (fetch_valid)        290.1 ps (fetch_valid)
``clk`` latency     194.7 to 258.1 ps             126.7 to 173.6 ps
``hclk`` setup      331.7 ps (ahb_haddr[5])       173.0 ps (ahb_hwdata[20])
``hclk`` hold       37.8 ps (hresetn)             41.6 ps (rst_n)
``hclk`` to output  565.5 ps (ahb_hrdata[23])     307.8 ps (ahb_hrdata[28])
``hclk`` latency    110.5 to 128.6 ps             72.8 to 87.2 ps
==================  ============================  ============================

The falling edge reaches the registers from 207.8 to 272.9 ps at SS and from
130.6 to 182.1 ps at FF on ``clk``, and from 119.4 to 141.6 ps and 73.8 to
89.2 ps on ``hclk``.

The worst ``clk`` hold is a data input, ``redirect_tag[3]``. On ``hclk`` the
worst data input hold is 34.6 ps at SS and 33.1 ps at FF
(``ahb_haddr[4]``).

Note that the models carry no on-chip variation. ``write_timing_model`` sets
the derates of the constraints aside, the 10% on the SRAM macros included,
so you must apply your own derate to the block's arcs. A clock-to-output arc
holds the latest arrival only, so it does not show how early an output can
change. For hold at the receivers of the block's outputs, rely on the
block's own constraints instead, which hold every output to a minimum output
delay of 0 from the mean clock arrival at the block's registers. Figures that
rest on the SRAM macros' typical-only timing views are estimates.

Resets
------

``rst_n`` resets the core clock domain and ``hresetn`` the fabric clock
domain. Both are asynchronous and active low, and each enters every domain
that it resets through a two-flop synchronizer. The rules below are those of
the specification (section Clocks, resets and modes) and the interface guide
(section Resets).

=============================  ===============================================
rule                           value
=============================  ===============================================
minimum low time, each reset   10 ns (four ``hclk`` periods), with both clocks
                               running
takes effect and is released   at the second rising edge of each affected
                               clock after the input changes
order                          either reset may be applied alone, and with
                               both applied they may be released in either
                               order
redirects after ``rst_n``      ignored at ``clk`` edges 1 to 3 after
rises                          ``rst_n`` rises
start redirect                 at edge 5 or later
table clear                    256 cycles from the core's release, edges 3
                               to 258, with ``update_ready`` high from edge
                               259
=============================  ===============================================

During a fabric reset ``ahb_hreadyout`` is low. Address the slave no earlier
than the third ``hclk`` edge after ``hresetn`` rises.
During a core reset counter reads get an ERROR response, and other transfers
behave normally.

Scan
----

Eight chains are stitched by clock net. Hold ``scan_en`` low in functional
mode, and ``scan_out`` is then 0. While ``scan_en`` is high, clock gates pass
the clock and the macros are disabled. Both clocks run at 10 ns in shift
mode. The chain lengths below are counted on the final netlist of run
signoff-4, from each ``scan_out`` gate back through SI and QN to
``scan_in``, and every one of the 10,990 flops is on a chain.

=====  =================  ==================  =======  ======
chain  input              output              clock    flops
=====  =================  ==================  =======  ======
0      ``scan_in[0]``     ``scan_out[0]``     clk      1,561
1      ``scan_in[1]``     ``scan_out[1]``     clk      1,561
2      ``scan_in[2]``     ``scan_out[2]``     clk      1,561
3      ``scan_in[3]``     ``scan_out[3]``     clk      1,561
4      ``scan_in[4]``     ``scan_out[4]``     clk      1,561
5      ``scan_in[5]``     ``scan_out[5]``     clk      1,561
6      ``scan_in[6]``     ``scan_out[6]``     clk      1,560
7      ``scan_in[7]``     ``scan_out[7]``     hclk     64
=====  =================  ==================  =======  ======

Power
-----

The block has one supply pair, VDD and VSS. M1 and M2 rails feed the cells,
and vertical M9 straps (0.8 um wide, 5.4 um pitch for each net) form the
block's supply pins. An M8 and M9 ring in the core margin ties the strap
ends together.

Connect the core's upper grid to every M9 strap at points no more than
21.6 um apart along the strap. Sign-off computed the block's drop with the
supply entering at 246 points on each net: seven
points, 20.774 um apart, on each of the 34 straps, and four on each channel
strap. The points are in ``signoff/bpu.sources.toml``, which
``make feed-points`` (``scripts/feed_points.tcl``) writes from the
floorplan.

Static drop
~~~~~~~~~~~

The drop budget is 3% of the supply per rail, and it is shared between the
block and the core's grid above it, because their drops add. Sign-off's
static analysis of run signoff-4 used the 0.7 V typical supply and 50.0 mW
for the block, the power of the sustained workload given below.

====  ============  ========================================================
rail  worst drop    place
====  ============  ========================================================
VDD   2.07%         ``u_perceptron.u_px_s3_b0.u_macro`` at (145.498, 76.56)
      (14.5 mV)
VSS   2.01%         ``u_perceptron.u_px_s2_b1.u_macro`` at (158.836, 48.48)
      (14.0 mV)
====  ============  ========================================================

The block therefore leaves 0.93% of the supply (6.5 mV) to the core's grid
above it (run signoff-4).

Workload power
~~~~~~~~~~~~~~

Power is taken from the bench's sustained workload (``+test=workload
+seed=1``), which has a full-load window (1,519 to 5,046 ns), a partial-load
window in which fetch accepts one record in four cycles (5,071 to 8,598 ns)
and an idle window (8,649 to 12,176 ns). ``scripts/power_ratios.sh``
simulates ``6_final.v``, annotates each window's activity on the final
netlist with ``6_final.spef`` and reports standard-cell power at SS (0.63 V,
100 C), where the specification sets its limits, and at TT beside it.

=========  ===============  ============  ===============  ============
window     SS               of full load  TT               of full load
=========  ===============  ============  ===============  ============
full       11.768 mW        100%          13.045 mW        100%
partial    5.281 mW         44.9%         5.178 mW         39.7%
idle       2.161 mW         18.4%         1.242 mW         9.5%
=========  ===============  ============  ===============  ============

The specification allows at most 45% at partial load and 15% idle, at SS.
On 1.0 partial load is within its limit and idle power is over it, because
leakage at 100 C and the clock tree that the idle window keeps running
outweigh the full-load switching, which falls at 0.63 V (run power-ss-1 at
SS, run signoff-4 at TT).

Sign-off's power check covers the whole workload from 1,519 to 12,176 ns in
one figure, at TT in functional mode, with the macros:

==========================================  =========
part                                        power
==========================================  =========
standard cells                              6.52 mW
``fakeram_256x128`` (2), from Liberty       2.75 mW
``fakeregfile_64x64`` (8), from Liberty     20.72 mW
stated SRAM powers                          20.00 mW
total                                       49.99 mW
==========================================  =========

The cell figure is close to the mean of the three windows (6.49 mW). The
macro figure of the report, 43.47 mW, exceeds the macros' Liberty power by
exactly 20.00 mW, which is the sum of the stated SRAM powers of the
specification (4 mW for each ``fakeram_256x128`` and 1.5 mW for each
``fakeregfile_64x64``). The SRAM views are typical only, so the macro
figures are estimates.

Macro power by window is not available. The power check reports standard
cells only, and sign-off reports one figure for the whole workload, so the
macros' share of the idle and partial-load windows has not been measured.

Changes in 1.1
--------------

Release 1.1 adds the ``ID`` register by an ECO on the routed block of 1.0.
Pins, outline, supply pins and obstructions are unchanged, and the
abstract under ``views/eco1/`` equals 1.0's. The new logic sits in front of
``ahb_hrdata`` bits 0, 8 and 20 and the fabric state register, so the
``hclk`` arcs of the AHB-Lite ports moved. The ``clk`` arcs are unchanged
except the hold of ``hresetn`` at FF. The figures below come from run
signoff-5, the release run of 1.1, and its views, printed with
``python3 scripts/integration_figures.py build --eco eco1``; that script
printed the same figures on the build of run eco-7.

=============================  ==========================  ==========================
figure                         1.0 (run signoff-4)         1.1 (run signoff-5)
=============================  ==========================  ==========================
``hclk`` setup, SS             331.7 ps (ahb_haddr[5])     340.3 ps (ahb_hwrite)
``hclk`` setup, FF             173.0 ps (ahb_hwdata[20])   179.5 ps (ahb_hwrite)
``hclk`` hold, SS              37.8 ps (hresetn)           45.7 ps (hresetn)
``hclk`` hold, FF              41.6 ps (rst_n)             47.5 ps (hresetn)
``hclk`` data input hold, SS   34.6 ps (ahb_haddr[4])      26.5 ps (ahb_hwdata[5])
``hclk`` data input hold, FF   33.1 ps (ahb_haddr[4])      27.4 ps (ahb_hwdata[5])
``hclk`` to output, SS         565.5 ps (ahb_hrdata[23])   559.2 ps (ahb_hrdata[0])
``hclk`` to output, FF         307.8 ps (ahb_hrdata[28])   315.6 ps (ahb_hrdata[0])
``hclk`` latency, SS           110.5 to 128.6 ps           111.0 to 129.6 ps
``hclk`` latency, FF           72.8 to 87.2 ps             73.2 to 87.6 ps
``clk`` hold, FF               115.0 ps (redirect_tag[3])  117.6 ps (hresetn)
=============================  ==========================  ==========================

Power did not move measurably. At TT the project's power check read 13.045,
5.178 and 1.243 mW of standard-cell power in the full, partial and idle
windows (1.242 mW idle for 1.0), and sign-off's total stayed at 49.99 mW.
The static drop stayed at 2.07%. At SS 1.1's idle power is 18.4% of full
load (2.163 of 11.769 mW), over the 15% limit, and partial load 44.9% (run
signoff-11).

Changes in 1.2
--------------

Version 1.2 swaps 38,535 logic cells of 1.1's routed block to their
higher-threshold twins: 38,471 from LVT to RVT and 64 from SLVT to LVT. Pins,
outline, supply pins, obstructions, placement, wiring and clock tree are
1.1's, and the abstract under ``views/eco2/`` equals 1.1's. The figures
below come from run eco2-2 on the working build and its views, printed with
``python3 scripts/integration_figures.py build --eco eco2`` (1.1's with
``--eco eco1`` on the build of run signoff-5). The same script on the
build of release run signoff-6 printed the same models, latencies, drop
and power windows for 1.2, and sign-off's power instance tables of that
run give the same leakage by part.

Threshold mix and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~

Leakage is sign-off's at TT, from its power instance table. Logic is every
standard cell outside the clock tree, whose buffers, clock gates and dummy
loads keep their masters.

===========================  =====================  =====================
figure                       1.1 (run signoff-5)    1.2 (run eco2-2)
===========================  =====================  =====================
logic cells RVT, LVT, SLVT   876, 43,135, 90        39,347, 4,728, 26
SLVT share of all cells      3.1%                   2.9%
leakage, macros              1289.00 uW             1289.00 uW
leakage, clock tree          66.76 uW               66.76 uW
leakage, logic               67.00 uW               12.86 uW
leakage, block               1.423 mW               1.369 mW
===========================  =====================  =====================

The macros' leakage comes from their typical views and no swap changes it.
At SS and FF the flow's power report gives 1.2's logic 129.9 and 7.1 uW
(564.7 and 31.4 uW for 1.1). These are estimates: the report weighs each
cell's leakage states by default activity, and the macros have typical
views only.

Timing models
~~~~~~~~~~~~~

The swapped cells on the ports' paths are slower, so the models' setup and
clock-to-output arcs grew and their hold arcs shrank. Every port still
meets the budgets of the constraints, which sign-off judges.

===================================  ==========================  ==========================
figure                               1.1 (run signoff-5)         1.2 (run eco2-2)
===================================  ==========================  ==========================
``clk`` setup, SS                    256.6 ps (fetch_ready)      293.1 ps (fetch_ready)
``clk`` setup, FF                    134.8 ps (fetch_ready)      143.2 ps (fetch_ready)
``clk`` hold, SS                     151.5 ps (redirect_tag[3])  138.1 ps (hresetn)
``clk`` hold, FF                     117.6 ps (hresetn)          111.8 ps (hresetn)
``clk`` to output, SS                486.7 ps (fetch_valid)      572.7 ps (fetch_valid)
``clk`` to output, FF                290.1 ps (fetch_valid)      317.7 ps (fetch_valid)
``hclk`` setup, SS                   340.3 ps (ahb_hwrite)       495.2 ps (ahb_hwrite)
``hclk`` setup, FF                   179.5 ps (ahb_hwrite)       230.5 ps (ahb_hwrite)
``hclk`` hold, SS                    45.7 ps (hresetn)           32.5 ps (hresetn)
``hclk`` hold, FF                    47.5 ps (hresetn)           41.5 ps (hresetn)
``hclk`` data input hold, SS         26.5 ps (ahb_hwdata[5])     -4.4 ps (ahb_hwdata[5])
``hclk`` data input hold, FF         27.4 ps (ahb_hwdata[5])     16.1 ps (ahb_hwdata[5])
``hclk`` to output, SS               559.2 ps (ahb_hrdata[0])    701.0 ps (ahb_hrdata[26])
``hclk`` to output, FF               315.6 ps (ahb_hrdata[0])    360.5 ps (ahb_hrdata[0])
``clk`` latency, SS                  194.7 to 258.1 ps           194.7 to 257.9 ps
``hclk`` latency, SS                 111.0 to 129.6 ps           110.9 to 129.6 ps
===================================  ==========================  ==========================

Power
~~~~~

At TT the project's power check read 12.266, 4.864 and 1.170 mW of standard-cell
power in the full, partial and idle windows (13.045, 5.178 and 1.243 mW
for 1.1), so the idle and partial-load ratios stay at 9.5% and 39.7% at TT.
At SS it read 10.461, 4.511 and 1.585 mW: partial load is 43.1% of full
load, and idle power 15.15%, over the 15% limit by 0.15 points (run
signoff-11). The swap keeps the clock tree's cells, whose 1,310 SLVT buffers
and inverters leak 0.290 mW at SS, and the clock group is 1.062 of the
1.585 mW idle.
Sign-off's total for the workload is 49.59 mW (49.99 mW for 1.1), and the
static drop stays at 2.07%.

The 950 MHz grade
-----------------

The grade (version 1.3) drops into 1.0's place: its outline, pins, pin
order, supply straps and feed points are 1.0's, and its abstract under
``views/g950/`` has 1.0's pins. Its function is 1.1's. The figures below
come from run signoff-7, the grade's first complete release run, from a
clean checkout of commit 0f292fc (printed with ``python3
scripts/integration_figures.py build --grade g950`` on that run's build).
They hold for release 1.3: its release run, signoff-9 on commit 5da9acd,
built the same block (equal DEFs) and the same abstract, timing models and
constraint views, which are the committed ones, and wrote the same 24
sign-off figures.

Clocks
~~~~~~

======  ==========================  =======================================
clock   period                      notes
======  ==========================  =======================================
clk     1.052 ns (950.6 MHz)        insertion 314.0 ps and skew 59.0 ps at
                                    SS, 198.2 and 42.7 ps at FF
hclk    2.5 ns                      asynchronous to ``clk``, as in 1.0
======  ==========================  =======================================

The port budgets are the specification's in ns, from the mean register
arrival: 270.2 ps for ``clk`` and 143.4 ps for ``hclk`` at SS, with every
port register within 10.5 ps of it. Time the grade with the constraint
view of the corner that you time (``bpu_func_ss.sdc`` at SS, and so on),
because each view names the reference register of its own corner.

==================  ======================  ======================
figure              SS                      FF
==================  ======================  ======================
``clk`` setup       239.4 ps (fetch_ready)  112.0 ps (fetch_ready)
``clk`` hold        179.6 ps (hresetn)      130.6 ps (hresetn)
``clk`` to output   551.8 ps (fetch_valid)  315.5 ps (fetch_valid)
``hclk`` setup      575.9 ps (ahb_hwdata)   303.9 ps (ahb_hwdata)
``hclk`` data hold  4.9 ps (ahb_haddr[3])   20.7 ps (ahb_haddr[3])
``hclk`` to output  689.2 ps (ahb_hrdata)   347.7 ps (ahb_hrdata)
``clk`` latency     197.5 to 264.7 ps       128.4 to 175.0 ps
==================  ======================  ======================

Threshold mix and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~

1.2's swap runs on the grade's routed block with the grade's constraints
and keeps 20 ps of setup at SS on every path through a swapped cell. Leakage
is from the flow's report at TT (``make leakage``), with the macros at their
typical views.

===========================  =====================  =====================
figure                       before the swap        after the swap
===========================  =====================  =====================
logic cells RVT, LVT, SLVT   888, 43,521, 264       37,538, 6,962, 173
SLVT share of all cells                             3.3%
leakage, macros              1289.00 uW             1289.00 uW
leakage, clock tree          43.49 uW               43.49 uW
leakage, logic               61.73 uW               15.68 uW
leakage, block (sign-off)                           1.375 mW
===========================  =====================  =====================

Power
~~~~~

The bench runs at 1.052 ns. At TT the project's power check read 13.829,
5.505 and 1.344 mW of standard-cell power in the full, partial and idle windows, so
partial load is 39.8% and idle 9.7% of full load at TT. At SS it read
11.800, 5.090 and 1.794 mW: partial load is 43.1% of full load, and idle
power 15.21%, over the 15% limit (runs signoff-11 and signoff-12). Sign-off's total for the workload is 55.63 mW, of which 48.71 mW are the macros with the grade's
SRAM powers (4.5 and 1.7 mW at full rate). The static drop is 2.32%
(16.2 mV) on VDD and 2.25% on VSS, against 2.07% for 1.0.

The compact derivative
----------------------

The derivative (version 1.4) is 1.1's function with ``IN_FLIGHT`` at 12
(``ID`` reads 0x000C0101) in a smaller outline, with 1.0's ports, pin order,
clocks, modes and port budgets. Its abstract, timing models and constraint
views are under ``views/if12/``. It is release 1.4, commit 5b0b2d2, made by
release run signoff-10. The figures below come from run if12-2, the
derivative's working build, whose DEFs, abstract and timing models the
release run repeated exactly (printed with ``SCAN_SKIP='spare_*' python3 scripts/integration_figures.py
build --grade if12`` on that build).

Outline and pins
~~~~~~~~~~~~~~~~

==========================  ==========================  ===========
outline                     size                        area
==========================  ==========================  ===========
core                        174.798 x 116.640 um        20,388 um2
die (2.16 um margin)        179.118 x 120.960 um        21,666 um2
==========================  ==========================  ===========

The pins keep 1.0's edges, layers (M4 west, M5 north and south), shapes
and order, and each group keeps its pitch. The north and south groups sit
3.888 um further west than in 1.0, because each edge moved with its middle.
On the west edge the AHB responses stay below block-table bank 0 and the
requests above it, each 2.160 um lower than in 1.0 with its bank end, the
clocks, resets and scan pins are 2.688 um lower with the die's middle
(``clk`` at y 62.412 um), and ``ahb_htrans[0]`` keeps its distance from the
top corner (y 118.908 um).

=====  =====  ====  ========================
edge   layer  pins  span (um)
=====  =====  ====  ========================
west   M4     107   y 12.060 to 118.908
north  M5     114   x 78.588 to 133.596
south  M5     175   x 29.724 to 141.468
east   none   0
=====  =====  ====  ========================

The abstract blocks M1 to M8 over the whole outline and gives the supply
straps on M9: 65 straps of 0.8 um, 2.7 um apart, with 1.0's pitch.

Clocks
~~~~~~

======  ==========================  =======================================
clock   period                      notes
======  ==========================  =======================================
clk     1.176 ns (850 MHz)          insertion 302.4 ps and skew 44.2 ps at
                                    SS
hclk    2.5 ns                      asynchronous to ``clk``, as in 1.0
======  ==========================  =======================================

The mean ``clk`` register arrival is 263.9 ps at SS, with all 301 port
registers within 17.0 ps of it, and the mean ``hclk`` arrival 142.7 ps.
Time the derivative with the constraint view of the corner that you time.

==================  ======================  =======================
figure              SS                      FF
==================  ======================  =======================
``clk`` setup       338.2 ps (fetch_ready)  202.3 ps (fetch_ready)
``clk`` hold        171.9 ps (hresetn)      126.9 ps (hresetn)
``clk`` to output   531.4 ps (fetch_valid)  291.6 ps (fetch_valid)
``hclk`` setup      517.7 ps (ahb_hwdata)   242.2 ps (ahb_hwdata)
``hclk`` data hold  3.8 ps (ahb_hwdata[6])  21.2 ps (ahb_hwdata[6])
``hclk`` to output  775.1 ps (ahb_hrdata)   381.2 ps (ahb_hrdata)
``clk`` latency     198.9 to 273.2 ps       131.3 to 182.4 ps
==================  ======================  =======================

Power
~~~~~

Feed the M9 straps from above as for 1.0. The derivative's feed points for
static drop are 232 on VDD and 239 on VSS, at most 19.9 um apart along a
strap (``signoff/bpu_if12.sources.toml``). With them the drop is 1.98%
(13.8 mV) on VDD and 1.87% on VSS, which leaves 1.02% of the 3% rail budget
to the core. Sign-off's total for the workload is 49.14 mW, of which
43.41 mW are the macros, and the leakage at TT is 1.355 mW. At TT the
project's power check read 11.460, 4.572 and 1.111 mW of standard-cell power in the
full, partial and idle windows, so partial load is 39.9% and idle 9.7% of
full load at TT. At SS it read 9.729, 4.190 and 1.439 mW: partial load is
43.1% and idle 14.8% of full load, within the limits (run signoff-11).

Spare cells
~~~~~~~~~~~

The derivative holds 700 spare cells in 38 clusters, listed with their
places in ``views/if12/bpu_spares.rpt``. They are tied, drive nothing, and
need nothing from the integration. A later metal-only fix can use them,
with the flops clocked from the clock gate named in the inventory.
