Periclase-BPU interface
=======================

The ``bpu`` block predicts one fetch block of up to eight instructions in
every core clock cycle and hands each prediction to fetch as a 112-bit record.
The backend tells the block how the path really went: with a redirect as soon
as it finds a block mispredicted, and with a 120-bit update once a block has
executed. Software sets the training threshold and four enables, and reads
eight event counters, through a 32-bit AHB-Lite slave on the fabric clock.

This guide describes what you see at the ports and registers. The tables,
hashes and training rules behind the predictions are given in the
Periclase-BPU specification, and a testbench checks records against its
reference model.

Clocks and size
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - clock
     - port
     - period
   * - core
     - ``clk``
     - 1.176 ns (850 MHz)
   * - fabric
     - ``hclk``
     - 2.5 ns (400 MHz), asynchronous to ``clk``
   * - scan shift
     - both
     - 10 ns

The parameter ``IN_FLIGHT`` (12 to 16, default 16) sets the number of
checkpoint tags and the depths of the prediction and update queues. Tags are
4 bits wide at every setting. A tag at or above ``IN_FLIGHT`` never appears in
a record and is never in flight, so your fetch and backend logic must not
assume that tags wrap at 16.

Ports
-----

Every data port is registered inside the block, so no path runs through it
from an input to an output. Every input bit is read and every output bit is
driven. The external delay applies to inputs and outputs alike in functional
mode. In shift mode every port, the scan ports included, has 4.0 ns. For
timing, every port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 16 10 34

   * - port
     - direction
     - width
     - clock
     - edge
     - external delay
   * - ``fetch_valid``
     - out
     - 1
     - ``clk``
     - north
     - 470 ps
   * - ``fetch_data``
     - out
     - 112
     - ``clk``
     - north
     - 470 ps
   * - ``fetch_ready``
     - in
     - 1
     - ``clk``
     - north
     - 470 ps
   * - ``redirect_valid``
     - in
     - 1
     - ``clk``
     - south
     - 650 ps
   * - ``redirect_addr``
     - in
     - 48
     - ``clk``
     - south
     - 650 ps
   * - ``redirect_tag``
     - in
     - 4
     - ``clk``
     - south
     - 650 ps
   * - ``update_valid``
     - in
     - 1
     - ``clk``
     - south
     - 650 ps
   * - ``update_data``
     - in
     - 120
     - ``clk``
     - south
     - 650 ps
   * - ``update_ready``
     - out
     - 1
     - ``clk``
     - south
     - 650 ps
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - west
     - 1.0 ns
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - west
     - 1.0 ns
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - west
     - 1.0 ns
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - west
     - 1.0 ns
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - west
     - 1.0 ns
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - west
     - 1.0 ns
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - west
     - 1.0 ns
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - west
     - 1.0 ns
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - west
     - 1.0 ns
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - west
     - 1.0 ns
   * - ``clk``
     - in
     - 1
     - core clock
     - west
     - none
   * - ``hclk``
     - in
     - 1
     - fabric clock
     - west
     - none
   * - ``rst_n``
     - in
     - 1
     - asynchronous, active low
     - west
     - none, synchronized inside
   * - ``hresetn``
     - in
     - 1
     - asynchronous, active low
     - west
     - none, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - both, shift mode
     - west
     - static in functional mode
   * - ``scan_in``
     - in
     - 8
     - bits 0 to 6 ``clk``, bit 7 ``hclk``
     - west
     - shift mode only
   * - ``scan_out``
     - out
     - 8
     - bits 0 to 6 ``clk``, bit 7 ``hclk``
     - west
     - shift mode only

Prediction records
------------------

A record is transferred at a rising ``clk`` edge at which ``fetch_valid`` and
``fetch_ready`` are both high. Once ``fetch_valid`` is high, the record on
``fetch_data`` stays unchanged until it is transferred. Only two events can
take a shown record away without a transfer: a redirect on an older block
(see `Redirects`_) and a core reset. You may drive ``fetch_ready`` high or
low in any cycle, whether or not a record is shown. While it is low the block
stops predicting when its queue is full, and no record is lost.

Records arrive in path order. The ``start`` of each record equals the ``next``
of the record before it, unless the record has ``first`` set. Tags follow ring
order (0, 1, up to ``IN_FLIGHT`` - 1, then 0 again). A record with ``first``
set carries the tag that follows the redirected block's tag. A block that the
redirect removed may have carried the same tag, so one tag can appear twice
in close succession around a redirect. After a core reset the first record has
tag 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - bits
     - field
     - meaning
   * - 47:0
     - ``start``
     - byte address of the block
   * - 95:48
     - ``next``
     - predicted start of the next block
   * - 99:96
     - ``tag``
     - checkpoint tag, used by the redirect and the update for this block
   * - 100
     - ``taken``
     - the block is predicted to end in a taken branch
   * - 103:101
     - ``exit_offset``
     - instruction offset of the predicted exit
   * - 105:104
     - ``exit_type``
     - branch type of the exit (01 conditional, 10 direct jump or call,
       11 indirect)
   * - 107:106
     - ``exit_slot``
     - table slot that gave the exit
   * - 108
     - ``hit``
     - the table lookup for this block hit
   * - 109
     - ``low_conf``
     - a conditional branch at or before the exit had a sum whose magnitude
       is below ``THRESHOLD``
   * - 110
     - ``first``
     - first block after a redirect, the start redirect included
   * - 111
     - ``page_cross``
     - ``start`` and ``next`` lie in different 4 KB pages

A fall-through record has ``taken`` 0, ``next`` equal to ``start`` + 32,
``exit_offset`` 7, and ``exit_type`` and ``exit_slot`` 0. A taken record
always has ``hit`` set and a non-zero ``exit_type``. While ``PREDICT_EN`` is 0
every lookup misses, so every record falls through. After the table clear
every entry holds tag 0 and no branch, so a lookup made with an address whose
12-bit tag hash is 0 reports ``hit`` 1 and still falls through. With
``PREDICT_EN`` set, the first record after a start redirect is always such a
case, because its lookup is made with address 0.

Redirects
---------

A redirect is sampled at every rising ``clk`` edge at which ``redirect_valid``
is high. It has no ready, so the block takes at most one per edge and never
stalls you. ``redirect_tag`` names the mispredicted block ``k`` and
``redirect_addr`` gives the address ``T`` at which the correct path continues.
The block treats a redirect to ``start`` + 32 of block ``k`` as a fall-through
of ``k`` and any other address as a taken exit, so send the true next address
even when ``k`` fell through.

A redirect is accepted when the core is past the ignore window after a reset
(see `Resets`_) and tag ``k`` is in flight. A block is in flight from its
prediction until its update retires or a redirect on an older block removes
it. While no block is in flight and the path has not started since the core
reset, any redirect is accepted as the start redirect, whatever its tag. Every
other redirect is ignored and counted in ``REDIRECTS_IGNORED``.

An accepted redirect on block ``k``:

* removes every block younger than ``k``. Their records leave the prediction
  queue, their tags are freed, and any update already accepted for them is
  dropped and counted in ``UPDATES_DROPPED``;
* appends block ``T`` with the next tag after ``k`` and ``first`` set, and
  predicts onward from ``T``;
* leaves block ``k`` in flight. It still needs its update, and its record, if
  not yet transferred, is sent unchanged.

The start redirect appends ``T`` as the first block of the path, with tag 0
and zero histories.

Number the edge at which a redirect is sampled edge 0. A record transferred at
edge 0 or edge 1 can still belong to a removed block. From edge 2 on, fetch
sees only block ``k``, older blocks and the new path. After you send a redirect, drop every record up to the one with
``first`` set, except a record of ``k`` itself.

Send redirects only for blocks whose records fetch has received, and never
after the update of the same block. Once ``k`` has retired, its tag is free
and the ring can hand it to a younger block at any time, and a late redirect
then acts on that younger block.

Updates
-------

An update is transferred at a rising ``clk`` edge at which ``update_valid``
and ``update_ready`` are both high. ``update_ready`` is high whenever the core
is out of reset and the table clear has ended, and it never falls to apply
backpressure, so an update can be sent in every cycle. Only the transfer edge
matters, so you may raise or drop ``update_valid`` and change
``update_data`` in any cycle.

Send exactly one update for every block whose record fetch received and that
no redirect removed, including a block that you redirected. Its ``tag`` and
``start`` must match the record. You may send updates in any order. Blocks
retire only from the oldest end, so a block whose update never comes stops
retirement and, soon after, prediction.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - bits
     - field
     - meaning
   * - 3:0
     - ``tag``
     - tag of the block, from its record
   * - 51:4
     - ``start``
     - start address of the block, from its record
   * - 99:52
     - ``next``
     - start of the block that really followed
   * - 100
     - ``taken``
     - the block ended in a taken branch
   * - 103:101
     - ``end``
     - offset of the last instruction executed, which is the taken branch
       when ``taken`` is 1
   * - 119:104
     - ``types``
     - branch type at each executed offset, two bits per offset (offset
       ``o`` in bits 104 + 2 ``o`` + 1 and 104 + 2 ``o``), coded as in
       ``exit_type`` with 00 for no branch

The block checks each update in the cycle after it is transferred, against
its state in that cycle. It drops the update, and counts it in
``UPDATES_DROPPED``, when the tag is not in flight, when ``start`` differs
from the block's start, or when an update for the same tag is already waiting.
Otherwise the update waits in the update queue, which has one place per tag.

The oldest block in flight retires as soon as its update is waiting, at most
one block per cycle, so blocks retire in ring order whatever the order of
their updates. Each retired block is counted in ``UPDATES_RETIRED``, and in
``MISPREDICTS``, ``TRAININGS`` and ``TABLE_WRITES`` when it was mispredicted,
trained a slot or wrote the block table.

An update never retires in the cycle in which it is transferred. It
retires within 4 cycles of the later of the cycle in which it starts waiting
and the retirement of the block before it, or within 8 cycles of that later
cycle when that block wrote the block table. Each redirect sampled at the edge
after another can add one cycle.
Its table writes are complete 8 cycles after it retires.

Throughput and latency
----------------------

With ``fetch_ready`` high in every cycle, no redirect, and updates returned
within the window below, the block delivers one record per cycle, which is
1,000 records in 1,000 cycles. Training never costs a prediction cycle.
Block-table writes are at least three cycles apart, and no block retires while
an update waits to write the table, so the full rate needs at most one such
update in three, and when every update writes the table one block is predicted
every three cycles.

The block stops starting new blocks while ``IN_FLIGHT`` - 1 blocks are in
flight, and continues as soon as the oldest retires. At one block per cycle
the number of blocks in flight equals the number of cycles that a block
spends between its prediction and its retirement, so full rate needs that
time to stay below ``IN_FLIGHT`` - 1 cycles.

With the edges of a redirect numbered as under `Redirects`_, ``fetch_valid``
is high with the record of ``T`` at edge 5 at the latest. This bound holds when every record older than ``T`` has been
transferred and a tag is free for ``T``. No tag is free when ``IN_FLIGHT``
blocks are in flight after the redirect. That happens when ``k`` is the newest
block and holds the last free tag, for example when you redirect again on a
block that a redirect appended to a full window. The record of ``T`` then
waits until the oldest block retires.

Registers
---------

The slave decodes ``ahb_haddr[11:0]`` and takes a transfer in an address phase
with ``ahb_hsel`` and ``ahb_hready`` high and ``ahb_htrans`` NONSEQ or SEQ.
Only word transfers are supported.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0x0000000F
     - [0] ``PREDICT_EN``, [1] ``TRAIN_EN``, [2] ``ALLOC_EN``,
       [3] ``COUNT_EN``
   * - 0x004
     - ``THRESHOLD``
     - RW
     - 0x0000001E
     - [7:0] training and low-confidence threshold
   * - 0x008
     - ``STATUS``
     - RO
     - (state)
     - [0] ``CORE_RESET``, [1] ``CONFIG_BUSY``
   * - 0x00C
     - ``COUNTER_CLEAR``
     - WO, reads 0
     - (none)
     - [0] write 1 to clear all eight counters
   * - 0x010 + 4 ``i``
     - counter ``i``
     - RO
     - 0
     - 32-bit event count, ``i`` from 0 to 7
   * - 0x030
     - ``ID``
     - RO, from 1.1
     - 0x00100101
     - [7:0] minor revision (1), [15:8] major revision (1),
       [20:16] ``IN_FLIGHT`` (16 in this build)

All other bits are reserved. Reserved bits read 0. ``PREDICT_EN`` at 0 forces every lookup to miss,
``TRAIN_EN`` at 0 stops perceptron training, ``ALLOC_EN`` at 0 stops block
table writes, and ``COUNT_EN`` at 0 holds every counter. ``CORE_RESET`` reads
1 while the core is in reset. ``CORE_RESET`` follows ``rst_n`` at the second
``hclk`` edge after each change.
``CONFIG_BUSY`` reads 1 while a configuration transfer to the core is waiting
or in progress.

``ID`` identifies the revision and the in-flight depth, so that software and
the core's performance monitor can tell a derivative built with another
``IN_FLIGHT`` apart. Its value is fixed on the fabric side, so a read answers
at once even while ``CORE_RESET`` is 1. Release 1.0 has no ``ID`` register
and answers a transfer at 0x030 with ERROR, as for any unmapped address.

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - i
     - counter
     - counts
   * - 0
     - ``PREDICTIONS``
     - records transferred to fetch
   * - 1
     - ``REDIRECTS``
     - accepted redirects
   * - 2
     - ``REDIRECTS_IGNORED``
     - ignored redirects sampled while the core is out of reset, except in
       the ignore window after a reset
   * - 3
     - ``UPDATES_RETIRED``
     - retired blocks
   * - 4
     - ``UPDATES_DROPPED``
     - dropped updates
   * - 5
     - ``MISPREDICTS``
     - retired blocks that were mispredicted
   * - 6
     - ``TRAININGS``
     - retired blocks that trained at least one slot
   * - 7
     - ``TABLE_WRITES``
     - retired blocks that wrote the block table

The counters wrap at 2\ :sup:`32` and reset to 0 with the core.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - transfer
     - response
     - data phase
   * - read of ``CONTROL``, ``THRESHOLD``, ``STATUS``, ``COUNTER_CLEAR`` or
       ``ID``
     - OKAY
     - no wait state, also while ``CORE_RESET`` is 1
   * - read of a counter, core out of reset
     - OKAY
     - at most 16 ``hclk`` cycles
   * - read of a counter while ``CORE_RESET`` is 1
     - ERROR
     - at once
   * - write of ``CONTROL``, ``THRESHOLD`` or ``COUNTER_CLEAR``
     - OKAY
     - waits until the previous configuration transfer is acknowledged,
       within the same bound as a counter read
   * - write of ``STATUS``, a counter or ``ID``
     - ERROR
     - at once
   * - write with a reserved bit set
     - ERROR
     - after one wait state
   * - address above 0x030 (above 0x02C in 1.0), ``ahb_hsize`` other
       than 010, or
       ``ahb_haddr[1:0]`` not 00
     - ERROR
     - at once
   * - ``ahb_htrans`` IDLE or BUSY
     - OKAY
     - no wait state

An ERROR is the two-cycle AHB-Lite error response, and the transfer has no
effect.

``CONTROL`` and ``THRESHOLD`` are held on the fabric side, and a read returns
the held value at once. Each write of ``CONTROL``, ``THRESHOLD`` or
``COUNTER_CLEAR`` starts a configuration transfer, which carries both held
values and the clear request to the core, where all of them are loaded in the
same core cycle. A write of 0 to ``COUNTER_CLEAR`` sends the held values
without a clear. Each step in the core uses the values loaded at the time it
is done. A block
predicted before a load and retired after it therefore gets its record and
``low_conf`` from the old values and its training from the new.

A counter read first waits for any configuration transfer in progress to be
acknowledged, then fetches a snapshot of the counter from the core. All
32 bits of a snapshot come from one core cycle. To make sure that the core
runs with the values that you wrote, poll ``STATUS`` until ``CONFIG_BUSY`` is
0, or read a counter.

Resets
------

``rst_n`` resets the core clock domain and ``hresetn`` the fabric clock
domain. Each must be held low for at least 10 ns with both clocks running.
Each takes effect at the second rising edge of each affected clock after it
falls, and is released at the second rising edge after it rises.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - seen at
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - fetch and update
     - ``fetch_valid`` and ``update_ready`` fall when the reset takes effect,
       and shown records are lost.
       ``update_ready`` rises when the clear ends, and records return after
       the start redirect.
     - unaffected
   * - redirect
     - ignored while ``rst_n`` is low and in the ignore window, without
       being counted
     - unaffected
   * - blocks in flight
     - all lost, with their checkpoints and waiting updates. Do not send
       updates or redirects for blocks from before the reset.
     - unaffected
   * - AHB
     - counter reads get ERROR. Other reads and all writes behave normally,
       and written values reach the core after the reset.
     - ``ahb_hreadyout`` is low. A transfer in progress is abandoned.
       Address the slave no earlier than the third ``hclk`` edge after
       ``hresetn`` rises.
   * - configuration
     - the core starts from the reset values, then the held values are sent
       again and ``CONFIG_BUSY`` reads 1 until the core has them
     - ``CONTROL`` and ``THRESHOLD`` return to their reset values, which are
       then sent to the core, and ``CONFIG_BUSY`` reads 1 until the core has
       them
   * - counters
     - reset to 0
     - unchanged, and they keep counting

When both resets are applied, the core side behaves as for ``rst_n`` alone
and the fabric side as for ``hresetn`` alone, and they may be released in
either order. The core ends with the reset values of ``CONTROL`` and
``THRESHOLD``.

After a core reset, the block clears its tables for 256 cycles and then waits
for the start redirect. Count the rising ``clk`` edges after ``rst_n`` rises
as edge 1, 2 and so on. The table below holds in simulation and whenever
``rst_n`` meets the synchronizer's setup time before edge 1. With a late
phase, every event from the core's release onward moves one edge later.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - at the ports
   * - 1 to 3
     - the ignore window, in which redirects are ignored and not counted
   * - 3
     - the core leaves reset and the clear starts
   * - 4
     - a redirect is taken, but can be lost with a late phase
   * - 5 on
     - send the start redirect here or later
   * - 258
     - the last edge of the clear
   * - 259
     - ``update_ready`` is high, and a held start redirect is acted on

A redirect taken during the clear is held, and a later one replaces it. Each
of them is accepted and counted in ``REDIRECTS``. The held redirect is acted
on as the start redirect when the clear ends. Edge 258 is the last edge of
the clear. From edge 259 ``update_ready`` is high, a held start redirect
counts as sampled at edge 258, and a redirect sampled at edge 259 comes after
it. A start redirect sampled after the clear is
acted on at once. The held configuration is sent again to the core during the
clear, so the first block after a core reset already uses the values that
software reads back. The re-send after a reset carries no clear, so a
``COUNTER_CLEAR`` written while the core is in reset has no effect beyond the
reset's own.

Scan
----

In shift mode ``scan_en`` is high and each chain runs from ``scan_in[i]`` to
``scan_out[i]``. Every ``scan_out`` bit is gated by ``scan_en``, so all eight
read 0 in functional mode. While ``scan_en`` is high no macro is read or
written and every clock gate passes its clock.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - prediction and update on one table entry or perceptron row
     - A lookup made before the update is transferred sees none of its
       writes, and one made after its writes are complete sees all of them.
       In between, each macro row read holds either the old or the new value,
       so a record can combine a new block-table entry with old weights. The
       region table of upper target bits follows the same rule as a macro
       row.
   * - two updates for different blocks on one entry
     - They take effect one after the other in ring order, whatever their
       transfer order, and the later one modifies the entry as the earlier
       one left it.
   * - two updates with one tag
     - If the first is still waiting, the second is dropped. If the first
       has retired, the second is dropped because its tag is free or belongs
       to a block with another start. Only when the ring has handed the tag to
       a new block with the same start is it taken as that block's update, so
       send one update per block.
   * - update for ``k``, then a redirect on ``k``
     - The redirect is accepted while the update waits, since ``k`` stays in
       flight until it retires. The update is kept, and ``k`` retires and
       trains from its checkpoint as it was predicted. A redirect and the
       update of ``k`` at the same edge behave the same way.
   * - redirect on ``k``, then the update for ``k``
     - normal operation
   * - redirect on ``k`` after the update of ``k`` has retired
     - The tag is free, so the redirect is ignored and counted in
       ``REDIRECTS_IGNORED``. If the ring has already handed the tag to a
       younger block, the redirect acts on that block.
   * - redirect on ``k`` while an update for a younger tag waits
     - The younger update is dropped and counted in ``UPDATES_DROPPED``.
       Updates for ``k`` and older blocks stay.
   * - update for a removed block, at or after the redirect
     - An update transferred at or before the redirect's sampling edge is
       dropped. A later one is checked against the block that now holds the
       tag (``T`` for the tag after ``k``), so it is dropped unless that block
       has the same start.
   * - two redirects in consecutive cycles
     - They act in sampling order, and the latency bound counts from the
       second. A second redirect on ``k`` or an older block is accepted and
       also removes ``T``. A second redirect on a block that the first removed
       is ignored and counted. The new path can then need to wait for a tag
       (see `Throughput and latency`_). Send no redirect on ``T`` before fetch
       has received ``T``'s record.
   * - redirect during the clear or just after a core reset
     - ignored in the ignore window, held during the clear and acted on at its
       end (see `Resets`_)
   * - update during the clear
     - ``update_ready`` is low, so nothing is transferred. An update sent after
       the clear but before the start redirect is dropped, because no tag is
       in flight.
   * - configuration write, then a counter read
     - The read waits until the core has loaded the write, so the snapshot is
       taken under the new values.
   * - ``COUNTER_CLEAR``, then a counter read
     - The read returns the events counted since the clear was loaded, which
       is 0 unless events occurred in the meantime.
   * - counter event in the cycle in which a clear is loaded
     - The clear wins and the counter reads 0 after that cycle.
   * - counter event in the cycle of a snapshot
     - The snapshot holds the count before that cycle, and the event appears
       in the next read.
   * - counter read, then a configuration write
     - The read completes first, and the write's data phase follows it.
   * - two configuration writes back to back
     - The second write's data phase waits until the first transfer is
       acknowledged. The core loads the first pair of values and then the
       second, never a mixture. A read of the register returns the new value
       as soon as the write completes, even while ``CONFIG_BUSY`` is 1.
   * - AHB access while the core is in reset
     - Counter reads get ERROR at once. A configuration write completes and
       reaches the core after the reset.
   * - core reset during a configuration write or a counter read
     - The write completes with OKAY and its value reaches the core after the
       reset. The read completes within its usual bound, with OKAY and a
       snapshot or with ERROR.
   * - AHB access during the fabric reset
     - ``ahb_hreadyout`` is low. Address the slave no earlier than the
       third ``hclk`` edge after ``hresetn`` rises. The first transfer after
       that is served normally, except that a configuration write waits for
       the transfer of the reset values.
   * - redirect or update while a configuration transfer is in progress
     - The order is free. Each block uses whichever values are loaded when
       its step is done.
   * - updates for different tags
     - The transfer order is free and does not change the result.
