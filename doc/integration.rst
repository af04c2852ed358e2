Periclase-BPU integration notes
===============================

The ``bpu`` block is delivered as one flat hard macro for the core's floorplan.
It sits between the fetch unit on its north edge and the backend's branch
resolution on its south edge. This note lists what you need to place, connect,
time and power it. Port behaviour is described in the interface guide, and
the function in the specification.

Views
-----

``make views`` writes the hand-off set into ``build/bpu/views/`` from the
routed block. The LEF and the two timing models are also kept in the
repository under ``views/``. Those copies come from the routed block of run
signoff-2 (commit d43629f) and will be written again from the final run.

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
SDC        ``bpu_func.sdc``     ``constraints/func.sdc``
SDC        ``bpu_shift.sdc``    ``constraints/shift.sdc``
=========  ===================  ==================================================

The SDC files source ``/opt/signoff/sdc.tcl`` for the port budgets, so you
need that file wherever you read them.

The abstract has 396 signal pins and two supply pins.

=========  =====  ======
edge       layer  pins
=========  =====  ======
west       M4     107
north      M5     114
south      M5     175
=========  =====  ======

VDD and VSS each have 38 shapes on M9: the 0.8 um straps, two 0.4 um straps
in the channels between macro columns, and the upright sides of the ring.
M8 is obstructed as well, although it carries no signal, because the via
stacks under the straps leave pads on it all along them.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session with its own
corner alone, on the routed block with its extracted parasitics, in
functional mode. ``scan_en`` is held at 0, so it has no arcs and
``scan_in`` reaches only the scan inputs of the first flops. The input driver
of the constraints (``set_driving_cell``) is left out of the models, so you
add the real driver of each port at the top. Setup and hold count from the
clock port and therefore include the block's clock latency, which is given
from the port to the earliest and to the latest register.

The worst figures of each clock, from run signoff-2's block, are below.
Clock to output is read at 4 fF.

==================  ========================  =========================
figure              SS                        FF
==================  ========================  =========================
``clk`` setup       236.8 ps (fetch_ready)    122.8 ps (fetch_ready)
``clk`` hold        190.2 ps (scan_in[4])     127.0 ps (scan_in[4])
``clk`` to output   464.2 ps (fetch_valid)    276.1 ps (fetch_valid)
``clk`` latency     196.0 to 272.9 ps         125.0 to 179.5 ps
``hclk`` setup      329.6 ps (ahb_haddr[5])   174.8 ps (ahb_hwdata[20])
``hclk`` hold       65.8 ps (scan_in[7])      58.0 ps (hresetn)
``hclk`` to output  566.9 ps (ahb_hrdata[9])  309.6 ps (ahb_hrdata[9])
``hclk`` latency    108.8 to 146.9 ps         71.3 to 94.6 ps
==================  ========================  =========================

Without the scan inputs, the worst ``clk`` hold is 157.9 ps at SS (``rst_n``)
and 119.5 ps at FF (``hresetn``), and among the data inputs 147.6 ps at SS
(``redirect_tag[1]``) and 113.3 ps at FF (``redirect_addr[2]``).

Note that the models carry no on-chip variation. ``write_timing_model`` sets
the derates of the constraints aside, the 10% on the SRAM macros included,
so you must apply your own derate to the block's arcs. A clock-to-output arc
holds the latest arrival only, so it does not show how early an output can
change. For hold at the receivers of the block's outputs, rely on the
block's own constraints instead, which hold every output to a minimum output
delay of 0 from the mean clock arrival at the block's registers. Figures that rest on the SRAM macros' typical-only timing views
are estimates.

Placement and pins
------------------

The block is a 3:2 rectangle. Its outline is fixed at RTL freeze and given in
the specification. Fetch pins are on the north edge, redirect and update pins
on the south edge, and the AHB-Lite, clock, reset and scan pins on the west
edge. Signals use M1 to M7 inside the block, and the abstract obstructs M1
to M8 over the whole outline, so you can route over the block only on M9,
between its supply straps.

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

Balance fetch and decode to the same ``clk`` latency as the block, because the
fetch interface has 470 ps of the period outside the block on each side.
In shift mode both clocks run at 10 ns.

Resets
------

``rst_n`` and ``hresetn`` are asynchronous, active low, and each must be held
low for at least 10 ns with both clocks running. After ``rst_n`` rises the
block clears its tables for 256 cycles and then waits for a start redirect.
Send the start redirect at the fifth ``clk`` edge after ``rst_n`` rises or
later. Either reset may be applied alone.

Power
-----

The block has one supply pair, VDD and VSS. M1 and M2 rails feed the cells,
and vertical M9 straps (0.8 um wide, 5.4 um pitch) form the block's supply
pins. An M8 and M9 ring in the core margin ties the strap ends together. Connect the core's upper
grid to every M9 strap at points no more than 21.6 um apart along the strap.
The static drop budget inside the block is 3% of the supply per rail, at the
standard-cell power of the sustained workload plus 4 mW for each
``fakeram_256x128`` and 1.5 mW for each ``fakeregfile_64x64``. The drop of the
core's own grid above the block adds to it, so the core must keep its share
within the chip's total budget.

Scan
----

Eight chains are stitched by location: chains 0 to 6 in the ``clk`` domain and
chain 7 in the ``hclk`` domain, from ``scan_in[i]`` to ``scan_out[i]``. Hold
``scan_en`` low in functional mode; ``scan_out`` is then 0. Clock gates pass
the clock while ``scan_en`` is high, and the macros are disabled.
