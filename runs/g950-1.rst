Grade run 1: 950 MHz grade to global route
==========================================

Run g950-1 builds the 950 MHz grade with the flow of release 1.0 unchanged
except for three settings of ``g950/config.mk``: 1.1's sources, synthesis and
every timing stage at ``clk`` 1.052 ns (``g950/func.sdc``), and pins copied
from 1.0's abstract. It ran at 12 threads on commit d2f9e29 with
``make g950-place`` and ``make GRADE=g950 groute``.

.. code-block:: text

   scan: 44666 cells after scan
   floorplan: 396 pins copied from views/bpu.lef
   report: 43993 cells, 3699 taps, cell area 7368.8 um2, macro area 4681.6 um2
   report: core 182.574 x 122.040 um, utilization 54.1%, SLVT 0.0% of cells
   report: clk  setup WNS     9.2 ps, TNS       0.0 ps, 0 failing endpoints
   cts: before repair, setup WNS -139.1 ps, hold WNS -19.2 ps
   cts: 45960 cells, cell area 7693.0 um2, 1054 clock buffers, SLVT 3.3% of cells
   cts: clk  setup WNS     2.9 ps, TNS       0.0 ps, hold WNS    1.7 ps
   groute: before repair, setup WNS -23.1 ps, hold WNS -2.4 ps
   groute: Total          2663567        712438           26.75%             0 /  0 /  0
   groute: slow clk  setup WNS     0.5 ps, TNS       0.0 ps, hold WNS   30.2 ps
   groute: fast clk  setup WNS   181.3 ps, TNS       0.0 ps, hold WNS   10.0 ps

Synthesis at the grade's clock gave 16 fewer cells than 1.0's scan netlist,
and placement read 9.2 ps against 1.0's 72.6 ps at 1.176 ns, so the logic
itself became about 60 ps faster. The clock tree costs about 140 ps before
repair, which the tree stage's repair recovers with 192 threshold swaps and
65 upsizes.

Paths by class at placement
---------------------------

``scripts/path_classes.tcl`` sorts the ``clk`` setup endpoints under 100 ps
into classes (ideal clocks, parasitics from placement, SS).

============  ========  =========  ========  =================================================
class         under 0   under 20   worst     worst path
============  ========  =========  ========  =================================================
loop R        0         0          over 100  none under 100 ps
loop S        0         10         9.2       ``u_perceptron.s_carry_word[3]`` to
                                             ``u_px_s0_b0`` ``raddr_in[2]``, 20 cells
restore       0         0          23.6      ``u_control.held`` to ``u_bt_bank0``
                                             ``addr_in[4]``, 21 cells
port inputs   0         0          51.0      ``fetch_ready`` to ``fetch_data[25]``
port outputs  0         0          over 100  none under 100 ps
macro read    0         0          over 100  none under 100 ps
macro write   0         1          18.9      ``u_update.head`` to ``u_px_s1_b1``
                                             ``wen_in``, 19 cells
hclk          0         0          over 100  none under 100 ps
other         0         0          33.9      ``redirect_tag_q[2]`` to ``u_regs.counted[4]``
============  ========  =========  ========  =================================================

Every endpoint under 20 ps is a macro input, and the paths out of the macros
(loop R, macro read) keep more than 100 ps. At global route the worst path is
a port path instead: ``fetch_ready`` (470 ps budget from the mean register
arrival, 315.5 ps) through a fanout of 16 to the enable of
``u_pred_queue.g_entry[13].u_gate.u_icg``, whose clock pin sits at 176.5 ps,
above the gate's own tree, at +0.5 ps.

Planned fixes
-------------

=============  ==================================================================
class          fix
=============  ==================================================================
loop S         clock the perceptron macros' read port later, within the room of
               the loop R paths out of the macros
restore        the same for the bank's address, if its read paths keep room
macro write    none planned, the write port clock is unchanged
port inputs    none planned at 1.052 ns, since the budget is the specification's;
               watch the clock-gate enables behind ``fetch_ready``
=============  ==================================================================

Global route met the conditions for detailed routing of the review's fault
G4: no overflow, hold met at SS and FF, and ``clk`` setup at SS of +0.5 ps with
the tree built. This block is routed as run g950-1 while the later macro read
clock is tried from the tree stage in a build folder of its own.

Route, timing ECO and swap
--------------------------

Detailed routing took 4,164 s at 12 threads and left no violation. The
extracted block read -9.3 ps at SS, 10 ps under the global route's figure
and unlike 1.0, which gained 3 ps there. The timing ECO stage repaired it
with resizing alone, rerouted three nets and ended at +11.0 ps, the first
time that stage has run on a block with a miss (review fault G4):

.. code-block:: text

   droute: 0 violations left
   eco: before slow setup WNS    -9.3 ps, hold WNS   26.8 ps
   eco: repair slow setup WNS     7.2 ps, hold WNS   26.0 ps
   eco: round 1, 0 cells added, 3 nets to route again
   eco: round 1, 0 router violations left
   eco: after  slow setup WNS    11.0 ps, hold WNS   26.8 ps
   eco: after  fast setup WNS   189.8 ps, hold WNS    3.2 ps

The threshold swap (``make eco2``'s method on this block, 264 s) moved
37,426 cells from LVT to RVT and 87 off SLVT, and cut the logic leakage at TT
from 78.9 to 20.4 uW with setup at +12.1 ps.

Clock skew
----------

A sign-off of the swapped block was stopped after 24 of its checks had
passed (slack, clocks, LVS, frozen and power among them), because the
project's clock check failed:

.. code-block:: text

   SS     func  clk    10944        0      314.4    86.1      81.9      55.2  FAIL
   clock_check:     228.3 ps u_history.checkpoint[1219]$_DFF_P_/CLK
   clock_check:     264.4 ps u_history.checkpoint[33]$_DFF_P_/CLK
   FAIL clk skew 86.1 ps, limit 80.0 ps (SS func)

One register, ``u_history.checkpoint[1219]``, hangs on the net of a
first-level buffer of its gate's tree beside the eight leaf buffers that
the net drives, so its clock arrives 36 ps ahead of the next sink. Without
it the spread is 50 ps. The timing ECO stage now gives every ``clk`` sink
that arrives more than ``ECO_SKEW_PS`` (75 ps for the grade, 0 and so off
for the released blocks) ahead of the latest a ``BUFx4_ASAP7_75t_SL`` in
front of its clock pin, and routes the changed nets with the others held.

The first mend of run g950-1 moved the register behind a delay buffer
(``eco: 1 delay buffers at early clock sinks``) and the ECO route reported
no marker, but sign-off's routing and DRC checks then failed on two M3
corner-spacing markers next to the rerouted clock nets:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 991 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (122.57, 41.79) in bpu
   FAIL  routing      5 of 6 items passed, 1138 s
           fail rules/Corner_Spacing/M3: 2 ... _04033_ and clknet_1_1__leaf_u_history.g_checkpoint[11].u_gate.gated_clk at 122.571 41.790 um,
           clknet_leaf_14_u_history.g_checkpoint[13].u_gate.gated_clk and net5551 at 128.763 31.962 um

The router's checker did report both markers, but the ECO route read each
marker's sources as a Tcl list, which drops the backslashes of the escaped
brackets in the clock nets' names. The names then matched no rerouted net,
and the markers were not counted. For the grade the sources are now split
on white space and the check reads a database copy (``ECO_CHECK_DB``).
ECO 1.1 keeps the old reading, so that it rebuilds as released. With the
fix the route found both markers and routed the two nets again:

.. code-block:: text

   eco_route: check 0 finds 2 markers on rerouted nets beside 2 held nets
   eco_route: the router also moved 1 kept nets: net5551
   eco_route: check 1 finds 0 markers on rerouted nets beside 0 held nets
   eco_route: 0 markers, 7 nets rerouted
   eco: after  slow setup WNS     6.7 ps, hold WNS   26.8 ps

Sign-off on the working build
-----------------------------

``make signoff-g950-only RECORD=1`` on the swapped block of this run, with
the flow of commit 44bfc06, gave:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 835 s
   PASS  drc          3 of 3 items passed, 899 s
   SIGNOFF PASS bpu_g950: 30 passed; not applicable: antenna, levels, faults, record
   signoff: 6 passed, 0 failed

===================================  ==================  ==================
figure                               first sign-off      second sign-off
===================================  ==================  ==================
sink spread at SS (clock check)      86.1 ps, FAIL       54.9 ps
routing and DRC                      2 markers, FAIL     none
setup at SS (sign-off)               +6.2 ps             +6.2 ps
hold at SS, TT, FF                   +32.7, +18.9, +8.6  +32.7, +18.9, +8.6
IR drop                              2.32%               2.32%
idle, partial load                   9.6%, 39.7%         9.6%, 39.7%
verdict                              stopped, then FAIL  SIGNOFF PASS
===================================  ==================  ==================

The first sign-off was stopped after 24 checks when the clock check failed,
and a later one on the block with the first mend failed on routing and DRC.
Both sign-offs took about 20 minutes, and the project's checks about
30 minutes beside them. ``make sdc-compare`` on the signed-off block found every figure of the
per-corner views within 0.5 ps of its source at that corner
(``sdc_compare: every figure within 0.0005 ns in 7.1 min``).

Not checked in this run: the release run from a clean checkout, the
placement's repeatability across build folders (one mirrored cell differed
between the placements of runs g950-1 and g950-2), and the DEFs of 1.0 to
1.2 under the changed shared scripts.

Readers of the grade's constraints
----------------------------------

Every stage of the grade reads ``g950/func.sdc`` through the flow's ``SDC``
setting, and the swap, views and checks take it the same way. These log
lines of run g950-1 name the file or the period:

=========================  ====================================================================
reader                     log line
=========================  ====================================================================
placement report           ``0.0 1052.0 1052.0 clock clk (rise edge)`` (``3_report.log``)
final stage, swapped       ``1052.0 1052.0 clock clk (rise edge)`` (``swap/logs/6_final.log``)
view writer                ``sdc_view: func from g950/func.sdc at ss``
constraint comparison      ``sdc_compare: FF func source on build/g950/swap with g950/func.sdc``
power script               ``power: constraints g950/func.sdc``, ``power: bench at seed 1, clk 1.052 ns``
clock check                ``clock_check: SS func started with g950/func.sdc``
sign-off modes             ``set ::so::sdc [list "/work/main/g950/func.sdc"]`` (crossings script)
=========================  ====================================================================

The logs of placement, the tree, global route, the timing ECO, the swap and
the timing models name neither the file nor the period. Those stages take
the file from the same setting, which ``make -n GRADE=g950`` shows, but no
line of theirs showed it in this run. Commit 61a205f makes each of them
print a ``constraints:`` line with the file and both periods, and run
signoff-7 (``runs/signoff-7.rst``, Readers of the grade's constraints)
shows those lines.
