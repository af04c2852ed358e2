Implementation flow
===================

The flow takes ``bpu`` from RTL to a routed, filled and streamed block in
ASAP7. Synthesis and placement work at the slow corner (SS, 0.63 V, 100 C),
and from the clock tree on, hold is repaired at the fast corner (FF) as well. It is a set of Yosys and OpenROAD Tcl scripts in
``flow/``, driven by ``make`` from the repository root. Every stage reads the
database of the stage before it and writes its own under ``build/bpu/``.

Running the flow
----------------

You need the tools of the machine image (Yosys with ``read_slang``,
OpenROAD, KLayout) and ``$FLOW_HOME`` pointing at OpenROAD-flow-scripts, whose
ASAP7 platform supplies the technology, cells and SRAM views. Nothing of the
platform is copied into the repository. The Liberty files are unpacked into
``build/bpu/lib/`` when a stage first needs them.

==========================  ===========================  ==========================================
target                      writes                       work
==========================  ===========================  ==========================================
``make synth``              ``1_synth.v``                synthesis at the slow corner, LVT cells
``make scan``               ``1_scan.odb``               every DFFHQN swapped for an SDFH
``make floorplan``          ``2_floorplan.odb``          outline, macros, pins, taps, power grid
``make place``              ``3_place.odb``              global placement, port buffers, repair,
                                                         detailed placement
``make report``             ``reports/3_place.rpt``      timing at placement and the flow checks
``make stitch``             ``3_stitch.odb``             scan chains stitched by clock net
``make cts``                ``4_cts.odb``                clock tree, setup and hold repair
``make groute``             ``5_groute.odb``             global route, repair with its parasitics
``make route``              ``5_route.odb``              detailed route on M2 to M7
``make eco``                ``5_eco.odb``                timing ECO on the extracted routed block
``make final``              ``6_final.*``                fill, database, DEF, netlists, SPEF
``make gds``                ``6_final.gds``              GDS merged with the cell layouts
``make views``              ``views/``                   abstract, timing models at SS and FF,
                                                         SDC written by the timer, copies of
                                                         GDS, netlists and SPEF
``make sdc-compare``        ``sdc_compare/``             timing under each view SDC against
                                                         its source at SS, TT and FF
``make signoff``            ``build/signoff/bpu*/``      sign-off of 1.0 and of ECO 1.1, each with
                                                         the project checks
``make eco1``               ``build/eco1/``              functional ECO 1.1 on 1.0's routed block,
                                                         through GDS and views
``make leakage``            ``reports/leakage*``         leakage by part, threshold and unit at
                                                         SS, TT and FF
``make check``              (nothing)                    floorplan and scan targets
``make spare-coverage``     (nothing)                    distance from every standard cell to its
                                                         nearest spare cluster (``SPARE_DB``)
``make spare-inventory``    ``reports/spares_*.rpt``     spare cells by master and by cluster
``make early``              ``build/signoff-early/``     sign-off's early run on ``3_place.odb``
``make image``              ``3_place.png``              picture of the placed block (KLayout)
``make ci``                 all but the picture          the CI steps, ending in a tally
==========================  ===========================  ==========================================

Each stage logs to ``build/bpu/logs/`` and prints one line when it starts and
one when it ends, followed by its main figures. Make reruns a stage only when
the content of one of its inputs changes: scripts, constraints, settings or
the database before it. The hash of those inputs is kept in
``build/bpu/stamps/``, so touching a file does not rerun anything, and a
synthesis that gives the same netlist stops there.

Settings are in ``flow/config.mk``, grouped by stage. You can override any of
them on the command line, and a separate ``OUT`` keeps such a run apart::

   make scan OUT=build/bpu-if15 PARAMETERS=IN_FLIGHT=15

Runs use 12 threads (``THREADS``) so that results repeat; the tool's cell
mirroring is the one step found to part two runs (see Placement). Detailed routing
takes most of a run, 2 hours of the 3 hours 42 minutes of run signoff-2.

Synthesis
---------

Yosys reads the RTL files that ``design.json`` lists, flattens the design and
maps it with ABC against the LVT slow-corner libraries, at the clock period of
1,176 ps. The SRAMs and the ICG cells of the ``bpu_clock_gate`` wrappers are
black boxes read from Liberty. No full-adder map is used, so ABC maps the
carry-save adders and the wide comparators for delay, and ``synth`` runs
without its own ABC pass. DFFHQx4 is kept out, so every flop maps to DFFHQN,
which has a scan twin. Registers keep their RTL names.

Scan
----

``flow/scan.tcl`` replaces each DFFHQN by the SDFH of the same drive, connects
SE to ``scan_en`` and ties SI to the flop's own QN until the chains are
stitched. The clock gates already have SE on ``scan_en`` in the RTL, and the
script fails if one does not, or if any flop is left without scan.

``make stitch`` stitches the chains on the placed block and writes
``3_stitch.odb``. The scan flops of each clock domain are grouped by the net
at their clock pin (a clock gate's output, or the free clock), and each group
is kept together on its chain. Within a group the flops follow the curve
along which ``clock_tree_synthesis`` sorts a net's sinks before it cuts them
into leaf clusters, so most neighbours on a chain also share a leaf buffer.
The groups follow the same curve by their centres, and each group is entered
at its flop nearest the end of the one before. The ``clk`` flops are split
into chains 0 to 6 and the ``hclk`` flops go into chain 7. Each chain is
connected from its ``scan_in`` bit to the ``scan_out`` gate in place of that
bit, and a synchronizer's first stage is kept off the end of a chain. You get
six chains of 1,561 flops and one of 1,560 on ``clk``, and one of 64 on
``hclk``.

Neighbours behind different clock gates see the spread of the gates'
arrivals (about 45 ps) and the on-chip derate on their separate clock paths,
which together are more than the hold slack of a short QN to SI path at the
fast corner, so such links need hold buffers. Grouping by clock net leaves 72
of the 10,982 links between two clock nets, against 9,290 when the flops were
ordered by row across the core. The links are about a third longer in total
(62.2 mm against 46.0 mm from QN pin to SI pin), because the flops of one
gate are spread over much of the core.

Floorplan
---------

The core is sized from the scan netlist. Its area is the standard-cell area
after scan plus the ten macros, divided by the target utilization of 54%, and
it is a 3:2 rectangle, snapped to the site width and to pairs of rows. The die
adds a 2.16 um margin on each side for the pins and the supply ring.

The macros form two mirrored groups, each with the block-table bank on the
core edge, centered vertically, and two columns of perceptron macros inside
it (bank 0 above bank 1). West macros are mirrored (MY) and east macros are
not (R0), so that all pins face the center. The script finds the macros by
master name and instance-name suffix (``u_bt_bank0``, ``u_px_s2_b1``), so the
hierarchy above them does not matter. A macro sits on the site grid in x and
on a 2.16 um grid in y, which both the rows and the M4 pin tracks divide. The
floorplan stops with a message when a group, with its halos, is taller than
the core, or when the two groups leave less than ``MIN_CENTER_WIDTH`` between
them.

Rows are cut 1 um around each macro (the halo). The 5 um channel on the pin
side of each macro carries a soft blockage, so the placer keeps logic out and
repair buffers can still go beside the pins. Each row in a channel gets a tap
cell at each end.

================================  ========================================
pins                              place
================================  ========================================
``fetch_*``                       north edge
``redirect_*``, ``update_*``      south edge
``ahb_*`` inputs                  west edge, above the block-table bank
``ahb_*`` outputs                 west edge, below the block-table bank
``clk``                           west edge, within 2 um of the middle
``hclk``, resets                  west edge, just above the middle
``scan_*``                        west edge, just below the middle
================================  ========================================

Pins are on M4 (west) and M5 (north and south), on routing tracks.

A block that takes the pins of a shipped abstract sets ``PIN_LEF`` to it, and
the pin placer never runs. In 1.0's outline (the 950 MHz grade) each pin's
layer and rectangle are copied (``flow/pins_copy.tcl``). In an outline of
its own (the compact derivative, ``PIN_MAP = 1``) ``flow/pins_map.tcl``
keeps each pin's edge, layer, shape and order and each group's pitch, and
moves whole groups by whole tracks: the north and south edges with their
middle, and each west group with the feature that it faces in 1.0, which is
the block-table bank's lower or upper end for the AHB responses and
requests, the die's middle for the clocks, resets and scan, and the top
corner for ``ahb_htrans[0]``. The script stops on a pin that would come
within 2 um of a corner or on its neighbour's track. On 1.0's own outline
it moves no pin.

Power grid
----------

The standard-cell rails on M1 and M2 join vertical M9 straps (0.8 um wide,
2.7 um apart, alternating VDD and VSS) through via stacks that carry no
straps on M3 to M7. The macros' M4 supply pins join the same M9 straps. A
perceptron macro is 8.36 um wide, more than the strap pitch plus a strap
width, so every macro is crossed by both supplies. The M9 straps end on an
M8 and M9 ring in the core margin.

M8 runs only in the ring. A horizontal M8 strap over the rows lies over the
rails along their whole length and blocks the via stacks of every rail
beneath it, and over a macro it blocks the stacks of its M4 pins. The
floorplan runs ``check_power_grid`` on both supplies and fails if any shape
does not reach the pins.

The stacks' cuts are set 114 nm apart (``-cut_pitch``). At pdngen's default
pitch the two V6 cuts of a stack stand 34 nm apart, and the deck wants 45
(V6.S.1-2-3, 3,162 markers in run signoff-1). A pitch of 80 nm cleared V6 but
brought the V8 cuts too close, and 114 nm clears both.

Placement
---------

Global placement runs once without the pins, which are then placed again in
their regions in the order of the placed cells, and again with timing. The
ports get buffers (``scan_en`` and ``scan_in`` are released from case
analysis for this and for repair, because the resizer leaves constant nets
alone), ``repair_design``
fixes slew, capacitance and fanout, and the detailed placer legalizes. One
``repair_timing -setup`` then sizes and buffers the paths that miss, and the
cells are legalized again. Without it, weak gates stay on long address nets,
because ``repair_design`` looks only at electrical limits
(``PLACE_REPAIR_TIMING``, record ``runs/place-3.rst``).

Last, cells are mirrored about their vertical axis where that shortens
their nets, here and again after the clock tree's repair. The tool's
``optimize_mirroring`` takes nets of equal length in an order that follows
memory addresses, so two runs of one commit can mirror a few cells
otherwise, and the blocks then part (the grade's runs signoff-7 and
signoff-8 read -26.5 and +0.5 ps at global route). ``MIRROR = ordered``
runs ``flow/mirror.tcl`` instead, the same rule in an order set by the
design (nets by length, then by name), as the grade does. 1.0 to 1.2 keep
``MIRROR = tool``, so that their released blocks rebuild as released.

Spare cells
-----------

A block that is to be fixed later by a change of metal alone carries spare
cells in its base layers. The released blocks 1.0 to 1.3 have none, because
``SPARE_PITCH`` is empty in ``flow/config.mk``, and the flow then runs as
before. When you set it, ``flow/spares.tcl`` adds clusters of spare cells
right after the timing-driven global placement, fixes them on legal sites in
the row's orientation, and detailed placement then legalizes the logic
around them. Every spare is named ``spare_cNN_FUNCTION`` (for example
``spare_c03_nand2_1``), and its tie nets take the tie cell's name with
``_net`` added, because a Verilog netlist cannot hold a net and an instance
of one name.

The clusters stand on a square grid of ``SPARE_PITCH`` centred on the core,
with as many columns and rows as leave no core edge more than half a pitch
from the outer points. A point that falls on a macro, its halo or a
blockage is dropped. The channel beside each block-table bank
(``SPARE_CHANNEL_MACROS``) holds taps and the repair buffers of the bank's
pins, which no grid cluster reaches, so each of those two channels gets one
small cluster at the bank's mid-height. The other macro channels are
reached from the grid.

=====================  ==========================================================
cluster                cells
=====================  ==========================================================
grid (19 cells,        INVx1 (2), BUFx2, NAND2x1 (2), NOR2x1 (2), AOI21x1,
2.16 um2)              OAI21x1, OAI22x1, XOR2x2, XNOR2x2, the design's most used
                       scan flop (2, SDFHx1), TIEHIx1 (2), TIELOx1 (3)
channel (8 cells,      INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, TIEHIx1,
0.61 um2)              TIELOx1
=====================  ==========================================================

All spares are LVT, because a metal-only fix cannot change a threshold. The
channel cluster is kept to two rows, because the channel is 2.9 um wide and
its rows are needed for the hold buffers of the bank's pins. A fix there is
expected on the bank's pins (a buffer, an inversion or a gating term), so it
has no flop, XOR or wide AOI and OAI gates. A flop there would also draw a
clock wire of 50 to 90 um from the nearest clock gate.

Inputs of NAND, OAI and XNOR gates are tied high, every other input low, so
each cluster offers a constant of both values to a fix. A tie cell drives at
most ``SPARE_TIE_LOADS`` (8) inputs. Outputs are left open. The spare flops
have D, SI and SE tied low and QN open. Their clock pins are joined, when
they are created, to the output of the clock gate on ``clk`` with a register
nearest the cluster, never the macro gate. Every gate but the macro gate is
off in the idle window, so the spare flops add no idle power, and the tree
builder balances them with that gate's registers.

The gates and tie cells and their nets carry dont_touch, so that no repair
sizes, buffers, moves or removes them. The flops carry none, because a
dont_touch flop stops the tree builder (ODB-0370). They keep their place and
size because they are fixed, start and end no timing path and drive
nothing, and the detailed placer and both mirroring steps leave fixed cells
alone. The threshold swap leaves out the cells named in ``ECO2_SKIP``, and
stitching leaves the flops named in ``SCAN_SKIP`` off the chains. Note that
``global_connect`` skips dont_touch cells (ODB-0383), so ``flow/spares.tcl``
joins the spares' supply pins itself.

A derivative with spares sets these in its own ``config.mk``::

   SPARE_PITCH = 23
   SCAN_SKIP   = spare_*
   ECO2_SKIP   = spare_*

Every standard cell must lie within ``SPARE_REACH`` (25 um, straight line
from the cell's centre to the cluster's centre) of a cluster.
``make spare-coverage SPARE_DB=...`` measures every standard cell of a
placed or routed database (fill left out) and fails beyond that, naming the
worst cells. On a floorplan without spares, ``SPARE_COVER=rows`` measures
every row at 0.5 um steps against the planned points instead. Measured that
way, the worst distance changes with the pitch in steps, as columns and rows
of points move on and off the macros:

============  ======================  ===================================
pitch         1.0's floorplan         174.582 x 116.640 um core
============  ======================  ===================================
20 um         24.0 um, 50 clusters    24.9 um, 40 clusters
22 um         26.2 um (fails)         20.3 um, 38 clusters
23 um         21.6 um, 38 clusters    20.4 um, 38 clusters
24 um         21.7 um, 38 clusters    25.4 um (fails)
25 um         27.0 um (fails)         27.8 um (fails)
29 and 30 um  21.0 and 21.7 um,       30.7 and 28.5 um (fail)
              29 clusters
============  ======================  ===================================

23 um is the largest pitch that passes on both outlines, and on the other
two near the derivative's (116.100 um tall, and 174.636 um wide), with
about 3.4 um to spare. It gives 36 grid clusters and two channel clusters,
700 cells and 78.9 um2: 1.1% of 1.0's standard-cell area and 1.25% of the
derivative's 6,300 um2. Measure the derivative's own floorplan the same way
before you place it. ``spare_plan`` returns the planned points, cells and
area for a block whose macros are placed, so a floorplan can add the spare
area to the cell area from which it derives the core. The spare area is
about 1% of the cells, so a second pass on the new core settles it.

``make spare-inventory SPARE_DB=...`` writes the spare cells by master, with
their placement status and dont_touch count, and each cluster with its place
and the clock gate behind its flops.

The checks of the flow name or judge the spares:

* The placement report fails on a spare that is not fixed or not LVT, on a
  gate or tie cell without dont_touch, on a flop with it, and on a flop not
  clocked by ``clk`` from a clock gate. It prints their count.
* ``make check`` lists each flop of ``SCAN_SKIP`` by name, with its SE off
  ``scan_en``.
* The scan trace (``scripts/scan_chains.tcl``, which the scan simulation
  runs) prints each flop of ``SCAN_SKIP`` with its tied SI and SE, and fails
  on one that sits on a chain or is not tied.
* Equivalence will find the spare flops in the final netlist and not in the
  synthesized one or the RTL. They drive nothing, so no compared output or
  register depends on them.
* Gate-level simulation starts the spare flops at random. Each loads 0 at
  the first edge of its gate, and every clock gate on ``clk`` passes the
  clock while the core is in reset. The spare gates have constant inputs
  and drive nothing.

For a metal-only fix, clear dont_touch on the spares and tie nets that the
fix uses before you reconnect them (sign-off help, closing, section ECOs).

Timing at placement
-------------------

``make report`` reads ``constraints/func.sdc`` as sign-off does: slow corner,
scan flops and clock gates in place, 5% derates on cells and nets and 10% on
the SRAMs (whose views are typical only), 35 ps setup uncertainty and ideal
clocks. It reports the setup WNS and TNS of ``clk`` and ``hclk`` and the
worst path of each group: from the macro outputs, to the macro address pins,
from the inputs and to the outputs. It fails when:

* a name in the constraints matches nothing,
* an endpoint is unconstrained,
* a macro is not fixed, lies outside the core or overlaps another,
* a supply pin is off its net, or a supply shape does not reach the pins,
* SLVT cells exceed 28% of the cells.

The placement run ``place-4`` of ``runs/runs.csv`` (IN_FLIGHT = 16) gave
these figures:

=========================  =====================
figure                     place-4
=========================  =====================
cells after scan           45,227
core                       182.574 x 122.040 um
die                        186.894 x 126.360 um
utilization                53.9%
cells after placement      43,989
``clk`` setup WNS, TNS     72.6 ps, 0 ps
``hclk`` setup WNS         978.4 ps
hold WNS, ideal clocks     29.9 ps
SLVT share                 0.0%
=========================  =====================

The SRAM views are typical only, so every figure that involves a macro path
is an estimate.

Setup path classes
------------------

``scripts/path_classes.tcl`` sorts the setup endpoints within 100 ps of
failing into classes, so that you can see which part of the design a fix
must reach. It reads the slow corner in ``func`` mode and takes the worst
path of each endpoint. You give it the database, and the SPEF of a routed
block::

   make run-tcl GRADE=g950 THREADS=4 TCL=scripts/path_classes.tcl \
     PATHS_DB=build/g950/3_place.odb PATHS_REPORT=build/g950/reports/path_classes.rpt
   make run-tcl THREADS=4 TCL=scripts/path_classes.tcl PATHS_DB=build/bpu/6_final.odb \
     PATHS_SPEF=build/bpu/6_final.spef

Clocks are ideal until the clock tree is built, which the script sees when
the ``clk`` port no longer drives a register directly. Without a SPEF, the
parasitics come from the global routes when the database holds them, and
from placement otherwise. The report contains the ``clk`` and ``hclk``
endpoints in 10 ps slack bins with WNS and TNS, the ``clk`` endpoints by
unit (a macro counts as its own unit), and a table of the classes. The worst
path of each class is split into macro clock-to-output, cells and wire, with
the clock latency at launch and capture and each cell's delay. The report
ends with one ``paths: class`` line per class.

An endpoint takes the first class that its worst path matches. The rules
are written as register groups near the top of the script.

===============  ============================================  ================================
class            from                                          to
===============  ============================================  ================================
``loop_R``       macro read data, ``r_bank``, ``r_history``,   R/S register
                 ``r_tag``
``loop_S``       R/S register, S-stage state, loop control     histories, next address, S/C
                                                               register, macro read address
``restore``      checkpoints, redirect registers, restart      histories, next address, macro
                 state of ``u_control``                        read address
``port_in``      ``clk`` input ports                           any register
``port_out``     any register                                  ``clk`` output ports
``macro_read``   macro read data                               any other endpoint
``macro_write``  any other start                               any macro input
``hclk``         ``hclk`` at either end, crossings included    any
``other``        every other ``clk`` endpoint
===============  ============================================  ================================

The script stops with a ``paths: FAIL`` line when the database or the SPEF
is missing, the SPEF leaves more than 5% of the drivers without
parasitics, a name in the SDC matches nothing, a pattern of a rule matches
nothing in the block, an endpoint belongs to no unit, or an endpoint
matches two classes other than by falling through to ``macro_read`` or
``macro_write``. On the placed g950 block it takes about 20 s at four
threads, and on 1.0's routed block with its SPEF about 1 minute.

Clock tree
----------

``flow/cts.tcl`` builds both trees on the stitched block. Clock wires are
modelled on M5 (``set_wire_rc -clock -layer M5``), because the platform's
default estimate is about 2.7 times M5's resistance. The steps are:

#. The free flops of each clock are put behind BUFx4 branch buffers, 40 flops
   to a buffer, so that every sink is one gate or one buffer below its root.
#. The 18 macro clock pins are taken off the macro gate's net, and the macro
   gate's clock input off the root. With no sinks left, the gate would
   otherwise be built in at the flops' leaf level.
#. ``clock_tree_synthesis`` builds the tree from each root without naming
   the gated nets, so it traces them itself and allows for their trees when
   it builds the one above. Leaf clusters hold up to 20 sinks within 40 um,
   which leaves room for the routed wire. With 30 sinks within 60 um, a
   checkpoint leaf estimated at 48 ps at the slow corner read 87 ps routed
   at typical (run signoff-2), with 69 of its 127 um of wire on M3, where
   the router drops to the clock pins.
   The buffers are BUFx4, BUFx8 and BUFx12 in SLVT.
#. Each macro gets a BUFx12 leaf beside its clock pins. The leaves of each
   macro group hang on a BUFx12 group buffer at the group's inner leaf
   column, and the macro gate is placed between the two group buffers and
   upsized to ICGx4 (an ICGx1 gives about 230 ps of slew there). Its clock
   input is joined to the node of the tree above the gates whose
   arrival, plus the measured delay from the node to the macro pins, comes
   nearest the mean flop arrival, with 0.5 ps per um of distance added.
#. Leaf drivers whose register clock pins see more than 48 ps at the slow
   corner (``CTS_SINK_SLEW_PS``) are upsized, up to three times. Sign-off
   allows 60 ps at typical on the routed block. Routed at typical, a pin
   read up to 1.17 times its placement estimate at the slow corner in 99%
   of cases (run signoff-2).
#. A leaf that is still over 48 ps at its largest size is cut into groups of
   at most 40 um along its longer side (``CTS_SPLIT_SPAN_UM``), and each
   group away from the driver gets a copy of it, fed from the same net. The
   builder leaves two leaves under the update queue's row gates about 111 um
   long, with 96 ps on a BUFx16f (run cts-3). Split in three, their worst
   pin had 59.3 ps at the slow corner with placement parasitics.
#. Gates and free branches whose latest sink is more than 25 ps ahead of the
   95th percentile of the branches get a BUFx4 at their clock input, in at
   most two rounds. The macro gate counts as one such gate, with the macro
   clock pins as its sinks.
#. The SDC is read again with ``::clock_tree_built`` set, so that clocks are
   propagated and the port budgets count from the mean arrival. Setup is
   repaired at the slow corner and hold at both corners with a 3 ps margin,
   with ``scan_en`` released so that the shift paths get hold repair too.

With the chains ordered by row across the core, a hold margin of 10 ps
inserted 9,588 hold buffers, almost all on scan inputs that were between 0
and 10 ps at the fast corner, and a margin of 3 ps inserted 4,101. With the
chains grouped by clock net, 3 ps inserts 410, of which 44 lie on scan links.
Global route repairs hold again with 10 ps to spare
(``GROUTE_HOLD_MARGIN``), because run signoff-1, repaired to 3 ps there, lost
up to 7 ps on the extracted routed block.

Routing
-------

``flow/groute.tcl`` routes signals on M2 to M7 and clocks on M4 to M7. M2
holds the followpin rails and, with M3, the pin access of every cell, so
those layers keep the most capacity back (adjustments 0.5 and 0.4). M4 and M5
keep 0.3, because the macro pins escape on M4 and cross the inner macro
columns on M5, and M6 and M7 keep 0.2. The stage then repairs design rules,
setup and hold with global-route parasitics, at both corners, and routes the
changed nets incrementally. Ahead of that repair, the clock leaves are
checked again on their global routes: a leaf over 60 ps at the slow corner
(``GROUTE_SINK_SLEW_PS``) is upsized, and if still over, split into groups
of at most 20 um (``GROUTE_SPLIT_SPAN_UM``). ``flow/droute.tcl`` runs the detailed router and
``check_antennas``. ASAP7's technology LEF has no antenna rules, so the
check has nothing to find and no diodes are inserted.

Timing ECO
----------

``flow/eco.tcl`` extracts the routed block with the platform's OpenRCX rules,
reads the SPEF at both corners and reports the worst setup and hold slack.
Extraction runs in a separate OpenROAD session (``flow/extract.tcl``),
because it reorders the wires and drops the router's patches, and the ECO
session must keep the wires as the router wrote them. When nothing misses,
or when the stage is switched off (``ECO_ENABLE = 0``), it copies the routed
database unchanged.

Otherwise it repairs design rules, setup and hold (margin 3 ps) with the
placed cells locked, so that only new and resized cells move. The repair
times the unchanged nets with their extracted parasitics and the changed
ones with Steiner estimates. ``repair_timing`` backs out a hold buffer that
slows its driver's slew by more than 20%, so the few endpoints it leaves get
a ``BUFx2_ASAP7_75t_R`` (``ECO_HOLD_BUFFER``) in front of their own pin. The
stage then destroys the wires of every net whose pins changed or moved,
routes those nets with the ECO route below, writes ``5_eco.odb``, extracts
it into ``5_eco.spef`` and times the block again. It repeats this for up to
``ECO_ROUNDS`` rounds while anything misses, and fails if the router leaves
a marker.

ECO route
---------

A routed block cannot be handed back to the router as it is. The clock
tree's non-default rule (36 nm spacing on M1 to M3) is tapered to the
default at each pin, but the database does not mark the tapered wiring, so
a router session that reads the block back finds about 490 spacing markers
between clock pin wiring and the supply rails, and its passes sweep the
whole block (runs readback-1 and eco-3). ``flow/eco_route.tcl`` therefore
routes the changed nets in a scratch session of its own
(``flow/eco_route_scratch.tcl``), read from a DEF of the block, in which
every other net is special wiring. The router sees that wiring as fixed
shapes and works on the listed nets alone. Their wires are copied back into
the block opcode by opcode, and the copy is checked against the router's
output. A marker left against a held net brings that net into the next
round, for at most three rounds.

The scratch router does not judge corner spacing between its wires and the
special wiring, so after each splice the route runs the router's checker
(``drt::check_drc``) on the spliced block around the rerouted nets. Where
it finds markers, the next route starts from the spliced block and routes
only the rerouted nets that the markers name, with the other rerouted nets
and the held nets that the markers name kept as ordinary wiring, so that
the router judges their corners too. A kept net whose pin has no access
point among the special wiring (DRT-1231) is held again. The route stops
after four such checks (``ECO_ROUTE_CHECKS``, eight for the compact
derivative, whose fourth check left one marker in run if12-2) and reports
the markers that are left. Both the timing ECO and ECO 1.1 use it (run
eco-7).

Functional ECO 1.1
------------------

Release 1.0's RTL and constraints are locked. ECO 1.1 adds the ``ID``
register as patches (``eco/eco1_rtl.patch`` and ``eco/eco1_tb.patch``),
which ``scripts/eco_sources.sh`` applies to a copy of ``rtl/`` and ``tb/``
under ``build/eco1/src/``. ``make eco1`` then runs these stages on 1.0's
routed block as ``make`` builds it:

=======================  ==========================================================
stage                    work
=======================  ==========================================================
``eco1_synth``           synthesis of the patched RTL with ``flow/synth.tcl``
``eco1_compare``         ``scripts/eco_patch.py``: both netlists cut at registers,
                         macros, clock gates and ports; points whose cones differ
                         in structure are swept together in ABC, and the rest are
                         proved one by one in Yosys; the cones of the changed
                         points are written as ``patch/patch.tcl``
``eco1_place``           ``flow/eco1_patch.tcl``: fillers removed, the cones added
                         with new names, each changed point moved onto its cone (an
                         output port at the input of its port buffer), the logic
                         that only the changed points read swept, the new cells
                         legalized with every other cell locked, repair with every
                         1.0 cell held, and the wires of every changed net dropped
``eco1_route``           ``flow/eco1_route.tcl``: the ECO route; the best block is
                         written even with markers left, and their count printed
final, GDS, views        the flow's own stages, in a ``make`` of their own with
                         ``OUT=build/eco1``
=======================  ==========================================================

The ECO is signed off with ``signoff/bpu_eco1.toml``, which holds the same
limits, the patched design (``eco/eco1.json``) and a ``[frozen]`` table that
starts from 1.0's routed block. Its LEF and timing models are committed
under ``views/eco1/``.

Threshold swap 1.2
------------------

``make eco2`` recovers leakage on the routed block of ECO 1.1
(``build/eco1/6_final.odb`` with its extraction) by swapping cells between
their RVT, LVT and SLVT twins, which share footprint, pins and metal. No
cell moves and no wire changes, so the block is timed with its own
extracted parasitics throughout.

=======================  ==========================================================
stage                    work
=======================  ==========================================================
``eco2_twins``           ``scripts/vt_twins.py``: leakage of every cell at TT, and
                         for each step between twins the largest delay ratio and
                         setup growth at SS over the table points with input
                         slews up to 80 ps
``eco2_swap``            ``flow/eco2.tcl`` in ``func`` with ``flow/eco2_shift.tcl``
                         beside it in ``shift``, both at SS and FF; the swapped
                         block is written as ``5_eco.odb``
final, GDS               the flow's own stages with ``OUT=build/eco2``: fill (no
                         site is free, so none is added), supplies, DEF, netlists
                         and extraction
``block-timing``         the block under ``constraints/`` at SS, TT and FF in both
                         modes, one session each (``reports/block_timing.rpt``)
views, ``leakage``       the hand-off views, and leakage by part, threshold and
                         unit at SS, TT and FF, of 1.2 and of 1.1
``eco2-residue``         the cells left on LVT and SLVT, sorted by what holds them
``eco2-power-before``,   ``scripts/power_ratios.sh`` on 1.1's block, from the start
``eco2-power-after``     of the stage beside the swap, and on 1.2's after the GDS;
                         a ratio of 1.1 over its limit is printed and does not
                         stop the stage (1.1's sign-off judges it)
``eco2-summary``         ``reports/eco2_summary.rpt``: the stage's figures with
                         1.1's beside 1.2's
=======================  ==========================================================

The clock tree (buffers, inverters, clock gates and dummy loads), the macros,
taps and fill keep their masters. So do the registers on the clock nets
of the port budgets' reference registers (42 in run eco2-2), because a
swapped register loads its clock net with another pin capacitance and moves
the arrival that every port budget of its clock counts from. Registers
elsewhere are logic and swap by ``swapMaster`` on the database, since the
scan flops are in ``DONT_USE``.

The swap goes SLVT to LVT first and then LVT to RVT, each in three batches.
A cell joins a batch when every path through it keeps 20 ps of setup slack
at SS after its predicted growth times the batch factor (4, 2 and 1.25),
which stands in for the other cells of the same path. The predicted growth is
the cell's slowest arc times the Liberty delay ratio less one, times 1.25
for the slower slew, or the growth of its setup time if that is larger.
Each batch is ordered by leakage saved per ps of predicted growth, applied
in both sessions, and checked in both modes: setup at SS and hold at SS and
FF, with slew, capacitance and fanout limits. A setup miss is an endpoint
that falls under 20 ps, or one already under 20 ps in 1.1 that loses more
than 1 ps or falls under the 3.0 ps floor of the setup goal. For each miss
the swaps on its worst path are backed out, least leakage per ps first,
until their measured growth covers twice the shortfall. Swaps beside the
path (on nets that the path's cells read or drive, and registers on the
clock nets of its end registers) go back all at once when none is left on
the path, because they act through loads and slews. The twentieth round
backs out every swap on a path under 20 ps, and a batch that still misses
goes back whole. ``reports/eco2.rpt`` gives the timing, endpoint counts and
slack bins before and after, the swaps by direction and the logic leakage
that the Liberty values give, and ``reports/eco2_swaps.txt`` lists every
swap.

Note that the two sessions read the parasitics before the constraints,
because the constraints choose each budget's reference register by its
clock arrival. With both corners in one session the choice can differ from
sign-off's, which holds one corner at a time, so the final figures come from
``block-timing`` and sign-off.

The swap is signed off with ``signoff/bpu_eco2.toml``: 1.1's design and
resynthesized netlist, a ``[frozen]`` table that starts from 1.1's routed
block and keeps every routing and via layer, and goals derived from 1.1's
figures. Its LEF and timing models are committed under ``views/eco2/``.

Final views and GDS
-------------------

``flow/final.tcl`` fills the rows with the filler cells of each threshold
flavour, writes ``6_final.odb`` and ``6_final.def``, the netlist without and
with supplies (``6_final.v``, ``6_final_pg.v``), extracts the parasitics into
``6_final.spef`` and reports timing at both corners. The database and DEF are
written ahead of extraction, which drops the router's patches. ``make gds``
writes a KLayout technology file beside the DEF, since KLayout finds the LEF
files from the DEF's folder, and streams the GDS with the platform's
``def2stream.py``, merged with the cell layouts of the three flavours. The
SRAM views have no layout, so their cells stay empty in the GDS.

Hand-off views
--------------

``make views`` writes the views that chip integration receives into
``build/bpu/views/``, from the routed block. It took 156 s on the block of
run signoff-2, and 67 s with ``make -j3 views``. Each OpenROAD session uses
at most four threads and about 1.3 GB, so you can build the views beside a
routing run. Integration reads the files as the integration notes describe
them (section Views).

==================  ==========================================================
file                source
==================  ==========================================================
``bpu.gds``         copy of ``6_final.gds``
``bpu.lef``         ``flow/abstract.tcl`` on ``6_final.odb``
``bpu_ss.lib``      ``flow/model.tcl`` at SS, with ``6_final.spef``
``bpu_ff.lib``      ``flow/model.tcl`` at FF, with ``6_final.spef``
``bpu.v``           copy of ``6_final.v``
``bpu_pg.v``        copy of ``6_final_pg.v``
``bpu.spef``        copy of ``6_final.spef``
``bpu_func.sdc``    ``flow/sdc_view.tcl`` on ``SDC`` (``constraints/func.sdc``),
                    with ``6_final.spef`` at SS, TT and FF
``bpu_shift.sdc``   ``flow/sdc_view.tcl`` on ``SHIFT_SDC``
                    (``constraints/shift.sdc``), with ``6_final.spef`` at SS,
                    TT and FF
==================  ==========================================================

The abstract starts from ``write_abstract_lef -bloat_occupied_layers``, which
covers every used layer over the whole block, M9 and the implant layers
included. Its obstructions are replaced by M1 to M8 over the outline, so that
M9 holds only the supply pins, which the top's grid must reach. The script
fails if VDD or VSS has no pin on M9, and prints the signal pins by edge and
layer.

Each timing model is written in an OpenROAD session with its own corner
alone. With both corners loaded, the fast model took the slow clock to
output (458 ps at ``fetch_valid``, against 276 ps alone), which would hide
hold misses at the top. The SRAM macros' typical views serve both corners.
The sessions read ``build/bpu/model.sdc``, a copy of ``constraints/func.sdc``
without ``set_driving_cell``. ``write_timing_model`` counts an input's driver
into every arc, and that of the clock port into every setup, hold and
clock-to-output figure, which made the clock latency 30 to 34 ps longer at SS.
The model is written before anything else is timed in the session, because
a ``report_checks`` ahead of it moved clock to output by up to 12 ps.

The SDC files in ``constraints/`` source sign-off's helper for their port
budgets, so the view SDC files are written by the timer instead, one mode
per OpenROAD session. ``flow/sdc_view.tcl`` loads SS, TT and FF, reads
``6_final.spef`` at each, reads the mode's SDC with ``::clock_tree_built``
set and writes it with ``write_sdc -no_timestamp``. Each budget keeps its
``-reference_pin``, the clock pin of the register that ``at_mean_arrival``
chose, because a latency resolved to a number is right at one corner only
(the SS and FF means of ``clk`` are 98 ps apart). The script fails if a
helper command is left in the file, or if a budget has no reference pin or
one that is not a register clock pin.

The helper takes the register nearest the mean at every corner in the
session, and it measures the tree while the SDC is read. With SS alone the
functional ``clk`` register lay 0.5 ps off the mean at FF, and without the
SPEF it lay 5.7 ps off the routed mean at SS. The view is therefore written
with all three corners and the SPEF loaded first. In shift mode the clock
gates drop the rising edge (run clock-check-1), so only 130 ``clk``
registers are candidates, and the best of them is still 0.48 ps off the
mean at SS and 0.41 ps at FF.

Each mode's source is the file that a make variable names, ``SDC`` for
``func`` and ``SHIFT_SDC`` for ``shift``. A grade that sets ``SDC`` in its
settings (``g950/func.sdc``) therefore gets views of its own constraints,
and the stamps hash the file that is read.

A grade can also set ``VIEW_SDC_CORNERS`` (``ss tt ff``, or some of them) in
its settings. ``make views`` then writes one SDC per mode and corner in
place of the two files above, ``bpu_func_ss.sdc`` to ``bpu_shift_ff.sdc``.
Each is written in an OpenROAD session of its own, which loads only that
corner's cells (``CELL_LIBS``, ``TYPICAL_LIBS`` or ``FAST_LIBS``) and the
SRAM views, so that the helper takes the register nearest the mean at that
corner, as it does when the source is read at that corner alone. The
corners are never loaded together for these files, because with several
corners in one session a timing view written for the fast corner can take
the slow corner's delays. The first line of each file names its mode,
corner and source, and the log names the source, the corner and the
number of Liberty files read. For a released block ``VIEW_SDC_CORNERS`` is
empty, and its two views are written exactly as before.

``write_sdc`` leaves out or changes the following, and the script deals
with each:

======================================  ========================================
written by ``write_sdc``                in the view
======================================  ========================================
no units                                ``set_units -time ps -capacitance fF``
                                        added, which warns a reader whose
                                        libraries use other units
SRAM derates once per loaded corner     repeats dropped
derates without a type                  kept, since OpenSTA reads them as
                                        ``-cell_delay`` and ``-net_delay``
driving cells with input transition 0   kept, since 0 is the default
unconditional propagated clocks         kept, since the view belongs to the
                                        routed block
no comments                             the reasons stay in ``constraints/``
======================================  ========================================

Uncertainty, the per-cell derates of the SRAMs, case analysis,
``set_max_delay -ignore_clock_latency``, the hold false paths, driving
cells and loads are written as the source gives them. The first line of
each file marks it as generated.

``make sdc-compare`` checks the views. It times the routed block under each
view SDC and under its source at SS, TT and FF, each corner, mode and SDC
in an OpenROAD session of its own with the block's SPEF, two sessions at a
time with two threads each. For every clock it prints setup and hold WNS and
TNS over all paths, over paths from the inputs and over paths to the
outputs. WNS is the worst slack, also when it is positive, so that a moved
budget shows on a block that meets timing. The port rows are needed because
a budget off by 20 ps left the figures of all ``clk`` paths unchanged at SS
(run sdc-views-1). The check fails when a figure differs by more than
0.0005 ns, or when a session fails, a figure is missing or a line cannot be
read. It took 8 min on the block of 1.1::

   make sdc-compare OUT=build/eco1 ECO_FINAL=1

The ECO block needs ``ECO_FINAL=1``, as in ``make eco1``, so that its
``5_eco.odb`` is taken as built. The sources are ``SDC`` and ``SHIFT_SDC``,
as for the views.

With ``VIEW_SDC_CORNERS`` set, each corner's view is timed against the
source at its own corner only, and ``COMPARE_CORNERS`` defaults to the
corners of the views. You give the same settings as to ``make views``::

   make views sdc-compare OUT=build/eco1 ECO_FINAL=1 VIEW_SDC_CORNERS="ss tt ff" \
     VIEWS=build/eco1/views_corner

On 1.1's block every figure under the six views equals the one under the
source at its corner, to the 0.001 ps that the session logs resolve, where
1.1's two views for all corners differ by up to 0.2 ps (``func``) and 1.6 ps
(``shift``). The comparison took 6 min.

Set ``COMPARE_VIEWS`` to time the SDC files of another folder, and
``COMPARE_MODES`` or ``COMPARE_CORNERS`` to run part of the check. The shift
view of a released block fails it by up to 1.6 ps, as the integration notes
give (section Views).

The LEF is written again when ``6_final.odb`` or its script changes, the
models when the database, the SPEF, ``model.sdc``, ``flow/setup.tcl``,
``flow/model.tcl`` or the library lists change, and each SDC view when the
database, the SPEF, its mode's source SDC, the helper, ``flow/sdc_view.tcl``
or the library lists of its corners change. The copies follow their
sources. The LEF and both models are also committed under ``views/``, and
sign-off's ``rebuilt`` check compares them with the built ones, so after a
new routed block you copy them over::

   cp build/bpu/views/bpu.lef build/bpu/views/bpu_*.lib views/

The ECO block's views go to their own folder in the same way::

   cp build/eco1/views/bpu.lef build/eco1/views/bpu_*.lib views/eco1/

Leakage by part
---------------

``make leakage`` splits the leakage of the routed block into macros, clock
tree, logic and physical cells, and the logic by threshold and by unit, at
SS, TT and FF. It works on the block of any ``OUT``, the ECO block for
instance::

   make -j3 leakage OUT=build/eco1

Each OpenROAD session uses one thread. On 1.1's block the classes took
about 15 s and each corner about 2 minutes, most of it in reading the SPEF.

===========================  =================================================
file in ``reports/``         content
===========================  =================================================
``leakage_classes.tsv``      part, threshold and unit of every instance, from
                             ``scripts/leakage_classes.py`` on ``6_final.odb``
``leakage_{ss,tt,ff}.tsv``   leakage of every instance at the corner, from
                             ``scripts/leakage_corner.tcl`` with
                             ``6_final.spef`` and ``constraints/func.sdc``
``leakage.rpt``              the tables of ``scripts/leakage_tables.py`` at
                             the three corners
===========================  =================================================

==========  ==================================================================
part        instances
==========  ==================================================================
macro       the ten SRAM macros
clock       every cell that drives a clock net (tree buffers and inverters,
            clock gates), and the tree's dummy loads, whose inputs are on
            clock nets and whose outputs are unconnected
logic       every other standard cell, registers included
physical    tap and fill cells
==========  ==================================================================

The threshold is the suffix of the master (``_R``, ``_L`` or ``_SL``). A
cell belongs to a unit when its name starts with the unit's name and a
hierarchy separator, so the cells of ``u_history.u_restore_index`` count as
``u_history``, and wrappers such as ``u_update_gate`` and ``u_core_reset``
count as ``top``. A logic cell that the tools named (``_NNNNN_``, or repair
buffers such as ``place*``, ``hold*``, ``rebuffer*`` and ``eco1_cell_*``) is
traced forward through combinational cells to the first registers, clock
gates, macros and output ports, and takes the unit that holds most of them.
Output ports count as ``top``, and a tie goes to the unit that comes first
in the tables. A cell that reaches none of them is listed as unattributed.
``u_index`` is only instantiated inside ``u_history``, so its row stays
empty.

You can compare two blocks, or the same block before and after a change,
with the classes and leakage tables of each::

   python3 scripts/leakage_tables.py before/leakage_classes.tsv before/leakage_tt.tsv \
     --after-classes after/leakage_classes.tsv --after-leakage after/leakage_tt.tsv

The script also reads the instance table of sign-off's power step, which
has a ``cell`` column in place of ``master``. It stops on an instance that
is missing from either file, a master without a known threshold suffix, a
row that it cannot read, and an empty file.

The macros have a typical view only, so they give the same 1,289 uW at
every corner, and the fill and tap cells have no Liberty view and are given
0 W. The timer weights each ``when`` state of a cell's leakage by the state
probability of its pins. The flow's sessions take those from the timer's
default activity, and sign-off takes them from the simulated workload, so
the two differ. On 1.1's block at TT, the flow gives 101.3 uW of
standard-cell leakage against sign-off's 133.8 uW (clock tree 43.4 against
66.8 uW), so you should compare tables from the same source only. The
corner session checks its sum against the report's groups of standard
cells, because ``report_power`` adds its total in single precision with the
macros in it, which puts the total 0.1 uW above its own groups at TT.

Sign-off
--------

``make signoff`` signs off release 1.0 first (``make signoff-base``) and
ECO 1.1 after it (``make signoff-eco1``), so that a failed ECO leaves 1.0's
verdict alone. Each builds its block to GDS and runs ``scripts/signoff.sh``
with its own configuration, which runs every step even after a failure and
ends with a tally:

* ``signoff run signoff/bpu.toml``, every check of the sign-off tool in both
  modes (``func`` and ``shift``) at every corner. The block is flat, so the
  tool's timing is the block's flat timing. With ``RECORD=1`` the run also
  writes ``runs/signoff.csv``.
* ``make check`` on ``6_final.odb``: outline, utilization, macros, pins,
  grid, scan and the SLVT share.
* ``scripts/clock_check.sh``: insertion delay (at most 350 ps) and skew (at
  most 80 ps) of ``clk`` at the slow corner, and the clock slews at every
  corner and mode. The worst register clock-pin slew is reported beside
  them and must be at most 60 ps at the typical corner, the sign-off bar.
* ``scripts/xcheck.sh``: a four-state simulation in Icarus of the RTL and of
  ``6_final.v``, in which no control output may be unknown after reset.
* ``scripts/scan_sim.sh``: a shift simulation of ``6_final.v`` through
  every chain of both clocks.
* ``scripts/power_ratios.sh``: standard-cell power in the bench's full,
  partial and idle windows on ``6_final.v`` with ``6_final.spef``, idle at
  most 15% and partial at most 45% of full load.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the two modes.
Times are in ps and capacitances in fF. The port budgets count from the mean
clock arrival through ``at_mean_arrival``, which gives the plain clock before
the tree is built. ``scan_en`` is held at 0 in ``func`` and at 1 in
``shift``. In ``func`` the scan inputs are held at 0 too, because with
``scan_en`` low they reach no register. Each flow stage that repairs
releases both (``release_scan`` in ``flow/setup.tcl``) and gives
``scan_in`` the shift budgets of 0 to 40% of the period, at the functional
clocks, so that the ``scan_in`` to SI paths keep their hold repair. The resets are asynchronous and are bounded by
``set_max_delay -ignore_clock_latency``, and so are the crossings between
``clk`` and ``hclk``, whose hold checks are dropped. Each exception has its
reason written above it.

Checks
------

``make check`` (``scripts/check_floorplan.tcl``) holds the placed database and
the settings to the floorplan and scan targets: utilization and outline,
macro groups, orientation and columns, halos and channel blockages, pin edges
and layers, supply straps only on M1, M2, M8 and M9, every flop a scan flop
with SE on ``scan_en``, the number of scan ports, and the SLVT share. It
prints one line for each item and exits non-zero if one fails or if the
database is missing. Flops named in ``SCAN_SKIP`` (the spare flops) are
listed with a note instead.

Continuous integration
----------------------

``make ci`` (``scripts/ci.sh``) runs sign-off's lock, design, bench,
coverage and mutants checks, the model tests, the flow through ``make report``, sign-off's early
run on the placed database and ``make check``. It runs every step even after a
failure and ends with a line ``N passed, N failed``.
