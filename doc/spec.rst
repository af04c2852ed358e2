Periclase-BPU specification
===========================

Periclase-BPU is the block-ahead branch prediction unit of one server core.
Every core clock cycle it predicts one fetch block of up to 32 bytes (eight
4-byte instructions) and sends the prediction north to the fetch unit.
Redirects and resolution updates arrive from the backend on the south edge.
A 32-bit AHB-Lite slave on the fabric clock holds the threshold, the enables
and the event counters.

The block is hardened as one flat block named ``bpu`` (top module ``bpu``) in
ASAP7 at 850 MHz, with about 47,000 standard cells and ten SRAM macros.

This document is the specification from which the RTL, the reference model
(``model/bpu_model.py``) and the testbench are written. The port-level
behaviour that a user of the block sees, including every case in which two
requests meet on one resource, is restated in the interface document.

Ports
-----

==================  =====  =======  ======  ======  ======================
port                dir    width    clock   edge    external delay
==================  =====  =======  ======  ======  ======================
``clk``             in     1                west
``hclk``            in     1                west
``rst_n``           in     1        async   west
``hresetn``         in     1        async   west
``fetch_valid``     out    1        clk     north   470 ps
``fetch_data``      out    112      clk     north   470 ps
``fetch_ready``     in     1        clk     north   470 ps
``redirect_valid``  in     1        clk     south   650 ps
``redirect_addr``   in     48       clk     south   650 ps
``redirect_tag``    in     4        clk     south   650 ps
``update_valid``    in     1        clk     south   650 ps
``update_data``     in     120      clk     south   650 ps
``update_ready``    out    1        clk     south   650 ps
``ahb_hsel``        in     1        hclk    west    1.0 ns
``ahb_haddr``       in     12       hclk    west    1.0 ns
``ahb_htrans``      in     2        hclk    west    1.0 ns
``ahb_hwrite``      in     1        hclk    west    1.0 ns
``ahb_hsize``       in     3        hclk    west    1.0 ns
``ahb_hwdata``      in     32       hclk    west    1.0 ns
``ahb_hready``      in     1        hclk    west    1.0 ns
``ahb_hrdata``      out    32       hclk    west    1.0 ns
``ahb_hreadyout``   out    1        hclk    west    1.0 ns
``ahb_hresp``       out    1        hclk    west    1.0 ns
``scan_en``         in     1        both    west    4.0 ns in shift
``scan_in``         in     8        both    west    4.0 ns in shift
``scan_out``        out    8        both    west    4.0 ns in shift
==================  =====  =======  ======  ======  ======================

Every data port is registered at the boundary. Every port is driven by
``BUFx2_ASAP7_75t_L`` and loaded with 4 fF.

Block sequence and notation
---------------------------

A *path* is the sequence of blocks that the unit has predicted since the last
core reset, with the blocks that a redirect removed taken out. Block ``n``
starts at the 48-bit byte address ``A[n]``. Its predicted exit gives the start
of the next block, ``A[n+1]``. Offsets within a block count 4-byte
instructions from ``A[n]``, so offset ``o`` is the instruction at
``A[n] + 4*o``. All additions are modulo 2^48.

After every core reset the path holds one *virtual block* ``v`` with
``A[v] = 0``. It is never sent to fetch and has no checkpoint. The first
redirect after the reset (the start redirect) appends the first real block.

Each block ``n`` has:

* ``taken[n]``: 1 when the block ends in a taken exit, 0 when it falls through;
* ``bank[n]``: the block-table and perceptron bank of the lookup made with
  ``A[n]``. ``bank[v] = 0`` and ``bank[n+1] = not bank[n]``, so the bank
  alternates along the path;
* ``GHB(n)``: the 64-bit global history before block ``n``;
* ``PHB(n)``: the 16-bit path history before block ``n``.

History
-------

The histories are shift registers that advance once per block:

.. code-block:: text

   GHB(n+1) = {GHB(n)[62:0], taken[n]}
   PHB(n+1) = {PHB(n)[13:0], A[n][6:5] ^ A[n][3:2]}

The virtual block adds nothing: ``GHB(v) = GHB(first) = 0`` and
``PHB(v) = PHB(first) = 0``, and any history "before ``v``" is zero too.

The loop sees the histories with a lag, because the exit of block ``n-1`` is
decided in the same cycle as the index of block ``n`` (see `Prediction
loop`_). The table below gives exactly which history each step uses.

=====================================  ==========================================
step, for the exit of block n          history used
=====================================  ==========================================
block-table and perceptron row hashes  ``GHB(n-2)``, ``PHB(n-2)``
perceptron sign bits (``h``)           ``GHB(n-1)[7:0]``
training of block n                    the same ``h``, stored in the checkpoint
=====================================  ==========================================

For the first real block ``b`` (``b-1 = v``) and the one after it, every
history in the table is zero.

Hashes
------

All hashes are fixed XOR functions. ``fold8`` and ``fold6`` cut a vector into
chunks from bit 0 upward (the last chunk padded with zeros above) and XOR the
chunks together.

.. code-block:: text

   tag(A)        = A[13:2] ^ A[25:14] ^ A[37:26] ^ {2'b00, A[47:38]}      12 bits
   row(A,G,P)    = A[9:2] ^ A[17:10] ^ fold8(G[63:0]) ^ P[15:8] ^ P[7:0]   8 bits
   prow_s(A,G,P) = A[7:2] ^ A[13:8] ^ fold6(G[16*(s+1)-1:0]) ^ P[s+5:s]    6 bits

``prow_s`` is the perceptron row of exit slot ``s`` (0 to 3). Slot ``s`` folds
the newest 16, 32, 48 or 64 history bits.

Tables
------

Block table
~~~~~~~~~~~

Two banks of 256 entries of 128 bits, one ``fakeram_256x128`` each (512
entries). An entry is laid out as follows.

==========  ======  =========================================
bits        field   meaning
==========  ======  =========================================
11:0        tag     ``tag()`` of the block before the one
                    whose exit the entry describes
15:12       hyst    one hysteresis bit per slot (bit 12+s)
43:16       slot 0  28-bit slot, laid out as below
71:44       slot 1
99:72       slot 2
127:100     slot 3
==========  ======  =========================================

===========  ======  =====================================
slot bits    field   meaning
===========  ======  =====================================
2:0          offset  exit offset, 0 to 7
4:3          type    branch type
24:5         target  target address bits 19:0
27:25        region  region-table pointer
===========  ======  =====================================

=====  ====================================  ===================
type   branch                                predicted taken
=====  ====================================  ===================
00     empty slot                            never
01     conditional                           when its sum >= 0
10     unconditional direct (jump, call)     always
11     unconditional indirect                always
=====  ====================================  ===================

Perceptrons
~~~~~~~~~~~

Eight ``fakeregfile_64x64`` two-port macros with a byte mask, two banks per
exit slot. Row ``r`` of slot ``s``, bank ``b`` holds eight signed 8-bit
weights ``w[i]`` in bits ``8*i+7:8*i``. Weights stay within -127 to +127,
because every write saturates there and the clear writes zeros.

Region table
~~~~~~~~~~~~

Eight registers of 28 bits hold address bits 47:20 of targets. A slot's
target is ``{region[slot.region], slot.target}``. A 3-bit replacement pointer
chooses the entry that a new region takes. The table and pointer reset to
zero.

Prediction
----------

The exit of block ``n`` is predicted from the lookup made with the block
before it:

* entry ``E`` = block table bank ``bank[n-1]``, row
  ``row(A[n-1], GHB(n-2), PHB(n-2))``;
* weights of slot ``s`` = perceptron slot ``s``, bank ``bank[n-1]``, row
  ``prow_s(A[n-1], GHB(n-2), PHB(n-2))``;
* ``hit = (E.tag == tag(A[n-1]))``, forced to 0 while ``PREDICT_EN`` is 0.

The sum of slot ``s`` is

.. code-block:: text

   sum[s] = SUM over i=0..7 of ( h[i] ? w[i] : -w[i] ),   h = GHB(n-1)[7:0]

an 11-bit two's-complement number. A slot is *present* when ``hit`` is 1 and
its type is not 00. A present slot *takes* when its type is 10 or 11, or its
type is 01 and ``sum[s] >= 0``.

The exit is the taking slot with the smallest offset (the lowest slot index
if two share an offset). With an exit in slot ``s``:

* ``taken[n] = 1``, ``A[n+1] = {region[E.slot[s].region], E.slot[s].target}``.

With no taking slot (a miss, or nothing takes):

* ``taken[n] = 0``, ``A[n+1] = A[n] + 32``, exit offset 7, exit type 00 and
  exit slot 0.

The block's *low confidence* bit is 1 when some present conditional slot whose
offset is at most the exit offset has ``|sum[s]| < THRESHOLD``.

A prediction may read a block-table entry or a perceptron row while an update
of it is in progress. Each macro row that it reads then holds either the value
before or the value after that update (see `Update timing`_).

Prediction record
-----------------

Each block reaches fetch as one 112-bit record on ``fetch_data``, in path
order. Every bit is driven.

=========  ============  ===========================================================
bits       field         value
=========  ============  ===========================================================
47:0       start         ``A[n]``
95:48      next          ``A[n+1]``, the predicted start of the next block
99:96      tag           checkpoint tag of block ``n``
100        taken         ``taken[n]``
103:101    exit_offset   offset of the exit, 7 on fall-through
105:104    exit_type     type of the exit slot, 00 on fall-through
107:106    exit_slot     slot of the exit, 0 on fall-through
108        hit           the lookup hit
109        low_conf      low confidence bit
110        first         the first block after a redirect (including the start)
111        page_cross    ``A[n+1][47:12] != A[n][47:12]``
=========  ============  ===========================================================

``fetch_valid`` and ``fetch_ready`` follow the usual valid/ready rule: a
record is transferred on a rising edge with both high, and a valid record
stays unchanged until it is transferred. The one exception is a redirect,
which may remove records younger than the redirected block (see
`Redirect`_); ``fetch_valid`` can then fall without a transfer. A record
that a redirect removes can still be transferred at the redirect's sampling
edge and at the next edge (it is then counted in ``PREDICTIONS``), never
later. Fetch drops such records up to the one with ``first`` set.

Checkpoints and the in-flight window
------------------------------------

Every block gets a checkpoint tag when it is predicted. Tags are handed out in
ring order ``0, 1, ..., IN_FLIGHT-1, 0, ...``; the first block after a core
reset gets tag 0. A block is *in flight* from its prediction until it retires
(see `Retirement`_) or a redirect on an older block removes it. The window runs
from the oldest block in flight to the newest, and blocks retire only from the
oldest end, so the count in flight is the span of the window.

The checkpoint of block ``n`` holds everything that a redirect on ``n`` or the
update of ``n`` needs:

=============================  ====================================================
field                          contents
=============================  ====================================================
start                          ``A[n]``
next                           ``A[n+1]`` as predicted
histories                      ``GHB(n-1)``, ``PHB(n-1)``, ``taken[n-1]`` and the
                               two path bits of ``A[n-1]``, from which ``GHB(n)``
                               and ``PHB(n)`` follow
location                       ``bank[n-1]``, the block-table row and the four
                               perceptron rows of the lookup that predicted ``n``
preceding tag                  ``tag(A[n-1])``, written by an allocation
prediction                     hit, the four slots' offsets and types, the four
                               full sums, ``taken[n]`` and the exit slot and offset
sign history                   ``h = GHB(n-1)[7:0]``
=============================  ====================================================

The loop does not start a new block while ``IN_FLIGHT - 1`` blocks are in
flight. The first block after a redirect may take the last free tag, so it
never waits while a tag is free.

Redirect
--------

A redirect names the block ``k`` that was mispredicted (``redirect_tag``) and
the address ``T`` at which the correct path continues (``redirect_addr``). The
redirect has no ready. It is *accepted* when:

* the core is out of reset and past the ignore window below, and
* tag ``k`` is in flight, or no block is in flight and the loop has not
  started since the reset (the start redirect, which may carry any tag).

Any other redirect is ignored and counted in ``REDIRECTS_IGNORED``, except
those at the edges after a core reset that `Clocks, resets and modes`_ lists
as not counted. An
accepted redirect on block ``k``:

#. removes every block after ``k`` from the path: their tags become free,
   their records leave the prediction queue and any update already accepted
   for them is dropped (counted in ``UPDATES_DROPPED``);
#. sets ``taken[k] = (T != A[k] + 32)`` and appends block ``T`` after ``k``,
   with tag ``k + 1`` in ring order and ``first = 1``;
#. continues prediction from ``T``.

Block ``k`` itself stays in flight until its update retires, and its record, if
it is still in the prediction queue, is sent unchanged.

The start redirect appends ``T`` after the virtual block: tag 0, zero
histories, the lookup made with ``A[v] = 0`` in bank 0.

The first prediction of the new path reaches ``fetch_valid`` at most 5 cycles
after the edge at which the redirect is sampled: counting that edge as edge 0,
``fetch_valid`` rises with block ``T`` at edge 5 at the latest (the RTL gives
4), so fetch can take it at edge 6. This holds whenever a tag is free. If ``IN_FLIGHT`` blocks
are in flight after the redirect (a redirect on the newest block, which had
taken the last tag), block ``T`` waits until the oldest block retires.

This bound assumes that fetch has taken every older record.

Two redirects are handled in the order in which they are sampled, one per
cycle. A redirect that names a block already removed by an earlier one is
ignored. Send no redirect on ``T`` before fetch has received ``T``'s record.

The backend sends the redirect for a block before that block's update. A
redirect that arrives after the update has retired names a free tag, or a
younger block that has since taken the tag, and acts on that. The backend sends
no update for a removed block and no second update for a block.

Update
------

An update reports how a block really ended. It is a 120-bit record on
``update_data``, transferred on a rising edge with ``update_valid`` and
``update_ready`` high. Every bit is read.

=========  ============  ============================================================
bits       field         value
=========  ============  ============================================================
3:0        tag           checkpoint tag of the block
51:4       start         start address of the block, compared with the checkpoint
99:52      next          start of the block that really followed
100        taken         the block ended in a taken branch
103:101    end           offset of the last instruction executed; on ``taken`` the
                         taken branch
119:104    types         two bits per offset (offset ``o`` in bits ``104+2*o+1:104+2*o``),
                         the branch type at each executed offset, coded as in the
                         block table; 00 for no branch
=========  ============  ============================================================

``update_ready`` is high whenever the core is out of reset and the table clear
has ended. The types of offsets after ``end`` are ignored. An update with
``taken`` 1 and ``types[end]`` 00 is legal: it is judged for mispredict and
training as usual, and it writes no exit into the block table. Each accepted update is checked in the cycle after it is accepted,
against the state at that time. It is dropped, and counted in
``UPDATES_DROPPED``, when:

* its tag is not in flight,
* its ``start`` differs from the checkpoint's ``start``, or
* an update for that tag is already waiting, or
* a redirect sampled at the same edge as the update, or earlier, frees its tag.

Otherwise it waits in the update queue, which has one place per tag, until its
block is the oldest in flight. The backend may send updates in any order.

Retirement
----------

The oldest block in flight retires once its update is waiting, at most one
block per cycle, so checkpoints are freed only in ring order. Retiring block
``n`` with checkpoint ``C`` and update ``U`` does the following, and an update
takes effect fully before the next one, as though the updates were applied one
by one in ring order.

**Mispredict.** The block was mispredicted when
``U.taken != C.taken``, or ``U.taken`` is 1 and ``U.end != C.exit_offset`` or
``U.next != C.next``. It is counted in ``MISPREDICTS``.

**Perceptron training** (only while ``TRAIN_EN`` is 1). Slot ``s`` is eligible
when ``C.hit`` is 1, its type in ``C`` is 01, its offset ``o`` is at most
``U.end`` and ``U.types[o]`` is 01. Its outcome is
``y = U.taken and (o == U.end)``. An eligible slot trains when
``(C.sum[s] >= 0) != y`` or ``|C.sum[s]| < THRESHOLD``. Training reads the row
of slot ``s`` at the checkpoint's location and writes, for each weight,

.. code-block:: text

   w'[i] = clamp(w[i] + (h[i] == y ? +1 : -1), -127, +127)

Bytes that do not change are masked off the write. An update that trains at
least one slot is counted in ``TRAININGS``.

**Block-table write** (only while ``ALLOC_EN`` is 1). The decision to write is
made from the checkpoint, which shows the entry as the prediction read it. A
write is needed when either holds:

* *exit*: ``U.taken`` is 1, ``U.types[U.end]`` is not 00, and no slot in
  ``C`` is known to hold this exit. A slot is known to hold it when ``C.hit``
  is 1 and the slot has offset ``U.end`` and type ``U.types[U.end]``, and, if
  it was the predicted exit (``C.taken`` and ``C.exit_slot`` is that slot),
  ``C.next == U.next``;
* *repair*: ``C.hit`` is 1 and some slot of type other than 00 in ``C`` has an
  offset ``o <= U.end`` with ``U.types[o]`` different from its type.

The written value is computed from the entry as it stands when it is written
(read, modify, write), at the checkpoint's bank and row:

#. If the entry's tag equals the checkpoint's preceding tag, every slot of
   type other than 00 with offset ``o <= U.end`` takes the type
   ``U.types[o]`` (00 empties it).
#. If the exit rule applies:

   * the entry's tag differs from the preceding tag: the entry becomes
     tag = preceding tag, hyst = 0001, slot 0 = the exit, slots 1 to 3 all
     zero, and slot 0's perceptron row at the checkpoint's location is cleared;
   * a non-empty slot has offset ``U.end``: its type, target and region are
     rewritten;
   * else the lowest empty slot takes the exit, or else the lowest slot with
     hyst 0. It gets hyst 1 and its perceptron row at the checkpoint's location
     is cleared. If every hyst bit is 1, all four are cleared instead and no
     slot is written.

   The exit written is offset ``U.end``, type ``U.types[U.end]``, target
   ``U.next[19:0]`` and a region pointer for ``U.next[47:20]``: the lowest
   region entry equal to it, or else the entry at the replacement pointer,
   which is overwritten, after which the pointer advances by one. When no
   slot is written, no region entry is taken.

A cleared perceptron row ends as zeros even when the same update also trains
that slot. An update that writes the block table is counted in
``TABLE_WRITES``.

The checkpoint is then freed.

Update timing
-------------

An update retires no earlier than the cycle after it is accepted. It
retires within 4 cycles of the later of the cycle in which it starts waiting
and the retirement of the block before it, or within 8 cycles of that later
cycle when that block wrote the block table. Each redirect sampled at the edge
after another can add one cycle. Training is pipelined, so updates that
only train retire one per cycle without end. Its writes to the macros are
complete 8 cycles after it retires.
A lookup made before the update was accepted sees none of its writes; a lookup
made after its writes are complete sees all of them; a lookup in between sees,
for each macro row, the value before or after. The region table follows the
same rule as a macro row.

Updates and predictions use the two banks of each table so that neither waits
for the other: the loop reads bank ``bank[n]`` for block ``n``, which
alternates every cycle while the loop runs, and training and allocation read
and write only a bank that the loop is not reading in that cycle.

Prediction loop
---------------

The table read for block ``N`` gives the start of block ``N+2``: the entry
read with ``A[N]`` describes the exit of block ``N+1``. The loop is two cycles
long and two sequences are interleaved in it, so one block is predicted each
cycle.

=====  ======================================================================
stage  work
=====  ======================================================================
R      macro outputs, bank select, tag compare, slot sums in carry-save form,
       six offset-order bits
S      sign of each sum by carry lookahead, exit choice, region table read,
       fall-through and target mux, history update, index hashes, address
       mux into the ten macros
=====  ======================================================================

The macros register the address at the end of S. The R/S register holds, for
each slot, the sum as a carry-save pair of 11-bit words, the hit bit, the four
slot fields and the six order bits. The full sums are added one cycle later,
off the loop, and stored in the checkpoint.

After a redirect on block ``k``, the first cycle restores the histories from
the checkpoint, appends ``taken[k]`` and issues the lookup with ``A[k]`` again
(which predicts the exit of ``T``). The lookup with ``T`` follows one cycle
later.

The loop stops issuing lookups when the prediction queue or the tags would not
have room for the blocks already in the loop, so a macro output is never held.
It restarts from its last two block addresses in the same way as after a
redirect. The checkpoint tag for the restart is latched once the loop has
drained, so the checkpoint read does not follow the loop while it runs. While
the loop is stopped and no update trains, the ten macros' clock is gated off.

Throughput
~~~~~~~~~~

With fetch ready every cycle, updates returned within the window and no
redirect, one block is predicted every cycle: 1,000 records in 1,000 cycles.
Training never costs a prediction cycle. Block-table writes are at least three
cycles apart, and no block retires while an update waits to write the table, so
the full rate needs at most one such update in three, and when every update
writes the table one block is predicted every three cycles.

Configuration registers
-----------------------

The AHB-Lite slave decodes ``ahb_haddr[11:0]`` (a 4 KB window). Only 32-bit
transfers (``ahb_hsize`` 010) at word-aligned addresses are supported.

========  =============  ======  ==========  ======================================
address   name           access  reset       fields
========  =============  ======  ==========  ======================================
0x000     CONTROL        RW      0x0000000F  [0] PREDICT_EN, [1] TRAIN_EN,
                                             [2] ALLOC_EN, [3] COUNT_EN
0x004     THRESHOLD      RW      0x0000001E  [7:0] training threshold
0x008     STATUS         RO      --          [0] CORE_RESET, [1] CONFIG_BUSY
0x00C     COUNTER_CLEAR  WO      --          [0] write 1 to clear all counters
0x010+4i  COUNTER i      RO      0           32-bit event counter, i = 0..7
========  =============  ======  ==========  ======================================

The response is ERROR (the usual two-cycle AHB-Lite error response) and the
transfer has no effect for: an address outside the map, a size other than 32
bits, an unaligned address, a write to a read-only register, a write with a
reserved bit set, and a counter read while the core is in reset. A read of
COUNTER_CLEAR returns 0. Reserved bits read 0. ``ahb_htrans`` IDLE and BUSY are answered OKAY with
no wait state.

``CORE_RESET`` is 1 while the core is in reset. ``CORE_RESET`` follows
``rst_n`` at the second ``hclk`` edge after each change.
``CONFIG_BUSY`` is 1 while a configuration transfer to the core is waiting or
outstanding.

=====  ===================  =====================================================
i      counter              counts
=====  ===================  =====================================================
0      PREDICTIONS          records transferred to fetch
1      REDIRECTS            accepted redirects
2      REDIRECTS_IGNORED    ignored redirects sampled while the core is out of reset
3      UPDATES_RETIRED      retired blocks
4      UPDATES_DROPPED      dropped updates
5      MISPREDICTS          retired blocks found mispredicted
6      TRAININGS            retired blocks that trained a slot
7      TABLE_WRITES         retired blocks that wrote the block table
=====  ===================  =====================================================

Counters count only while ``COUNT_EN`` is 1, wrap at 2^32, and reset to 0
with the core.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

CONTROL and THRESHOLD are held in the fabric clock domain and read back from
there with no wait state. Each write to CONTROL, THRESHOLD or COUNTER_CLEAR
starts a configuration transfer: the held values and a clear flag move to the
core clock domain behind a synchronized toggle, and an acknowledge toggle
returns. The core loads the values when the toggle arrives. A configuration
write holds ``ahb_hreadyout`` low in its data phase until the previous
transfer is acknowledged, so the held data never changes while the core loads
it.

A counter read sends a request toggle to the core, which returns a snapshot of
the counter behind an acknowledge toggle. The data phase holds
``ahb_hreadyout`` low until the snapshot arrives. A counter read first waits
for any outstanding configuration transfer to be acknowledged, so a read after
a COUNTER_CLEAR sees the cleared count. The data phase of a counter read,
and the wait of a configuration write, last at most 16 fabric clock cycles.

A counter event in the cycle in which the core loads a clear is lost (the
clear wins). A snapshot holds the count from before the event of its own
cycle, with all 32 bits from one cycle. Each step of the core uses the
configuration loaded when the step runs: a block's record and ``low_conf``
use the values at its prediction, its training the values at its retirement.

If the core reset asserts during the data phase of a configuration write, the
write completes OKAY and reaches the core after the reset. A counter read in
progress when the core reset asserts ends within its bound, with OKAY and a
snapshot or with ERROR.

Clocks, resets and modes
------------------------

===========  ====================  =================================
clock        SDC name              period
===========  ====================  =================================
core         ``clk``               1.176 ns (850 MHz)
fabric       ``hclk``              2.5 ns, asynchronous to ``clk``
scan shift   ``clk`` and ``hclk``  10 ns
===========  ====================  =================================

``rst_n`` resets the core clock domain and ``hresetn`` the fabric clock domain.
Both are asynchronous inputs, active low. Each passes through a two-flop
synchronizer into each clock domain that it resets, and the synchronized reset
resets every register of that domain synchronously, so a reset takes effect
and is released at the second rising edge of the domain's clock after the
input changes. The handshake flops at both ends of each crossing are reset by
either reset, each reset synchronized into the flop's own domain. The data
synchronizers are reset like the rest of their domain. The reset synchronizers
have no reset of their own, so every flop of the block is an ordinary D flop
and can be scanned.

A transfer at an edge before a reset takes effect may still complete, and
its effect is then lost in the reset. A counter read in the first cycles after
``rst_n`` rises is answered OKAY or ERROR, depending on when the fabric side
sees the core leave reset. ``CONFIG_BUSY`` reads 1 while a re-send after a
reset is pending, the core reset included.

Each reset must be held low for at least 10 ns (four ``hclk`` periods) with
both clocks running. That is long enough for both synchronizers and every
handshake flop to be reset by it.

**Core reset alone.** Every core register returns to reset: queues,
checkpoints, histories, region table, counters and the core's copy of the
configuration (which takes the reset values of CONTROL and THRESHOLD).
``fetch_valid`` and ``update_ready`` are low. After the release the block
clears its tables for 256 cycles (below). The fabric side keeps its registers
and, once both ends of the crossing are out of reset, sends the held
configuration again through the normal toggle and acknowledge, so the core
ends up with the values that software reads back. The re-sent values are in
force before the clear ends. The re-send after a reset carries no clear, so a
COUNTER_CLEAR written while the core is in reset has no effect beyond the
reset's own. Counter reads during the core reset are answered
ERROR at once. Configuration writes are accepted and
reach the core after it leaves reset.

**Fabric reset alone.** The AHB slave and the held configuration return to
their reset values. From the second ``hclk`` edge after ``hresetn`` falls
until the second edge after it rises, the slave is in reset and
``ahb_hreadyout`` is low. Address the slave no earlier than the third
``hclk`` edge after ``hresetn`` rises. (A transfer started
before the reset takes effect is cut short by it.) After the release
the reset values are sent to the core as a configuration transfer. The core
keeps predicting throughout; its counters are unchanged.

**Table clear.** For 256 cycles after the core reset is released, the block
writes zeros to every row of both block-table banks, and in the first 64 of
them to every row of the eight perceptron macros. ``fetch_valid`` and
``update_ready`` stay low. The loop then waits for the start redirect.

**Redirects after a core reset.** Count the rising ``clk`` edges after
``rst_n`` rises as edge 1, 2, and so on. A redirect sampled at edges 1 to 3 is
ignored and not counted, because the synchronizer's phase decides when the
core leaves reset. In simulation, and whenever ``rst_n`` meets the
synchronizer's setup time before edge 1, redirects from edge 4 on are taken;
with a late phase, one sampled at edge 4 can also be lost, so the backend sends
its start redirect at edge 5 or later. Redirects taken during the clear are
held, the last one replacing earlier ones, and the held redirect is acted on
as the start redirect when the clear ends. Edge 258 is the last edge of the
clear. From edge 259 ``update_ready`` is high, a held start redirect counts as
sampled at edge 258, and a redirect sampled at edge 259 comes after it. The
5-cycle bound of a held redirect runs from edge 258. Every redirect taken
during the clear counts in ``REDIRECTS``, including those replaced by a later
one, and the start redirect counts once. A redirect sampled while ``rst_n`` is low is ignored. The clear's 256 cycles count from the first edge at which
the core is out of reset (edge 3 in simulation).

Modes
~~~~~

``func`` is the functional mode. In ``shift`` both clocks run at 10 ns and
``scan_en`` is high. Scan is full: every flop becomes a scan flop after
synthesis, in eight chains (``scan_in[7:0]``, ``scan_out[7:0]``): chains 0 to 6
in the core clock domain and chain 7 in the fabric clock domain. No chain ends
on a synchronizer's first stage. Each ``scan_out`` bit is ANDed with
``scan_en``, so it is 0 in ``func``; before stitching, each chain is empty and
``scan_out[i] = scan_en & scan_in[i]``. While ``scan_en`` is high, every
macro's chip enable and write enable are held low and every clock gate passes
the clock.

Clock gating
------------

Clock gates are ``ICG`` cells behind ``bpu_clock_gate``, one level deep, with
their test enable on ``scan_en``. They sit on the prediction queue entries,
the checkpoints, the update queue entries, the training registers, the event
counters, the region table, the port registers and the AHB and configuration
registers. The loop registers and the clocks of the ten macros have a gate
each:

==================  ==========  ===============================================
gate                clocks      enabled for
==================  ==========  ===============================================
``u_loop_gate``     936 flops   lookup, restore, restart, redirect, table clear
``u_macro_gate``    18 pins     the same, and while the training engine is busy
==================  ==========  ===============================================

The training engine reads and writes only the macros, so the loop registers
stay stopped while it runs alone. Both enables are registered one cycle ahead
of the loop's stop decision, so neither gate is on the loop's timing path.
Operand isolation holds the inputs of the training adders while no update
trains.

In the idle window (no redirect, no update, no AHB transfer, fetch not ready
after the queue fills) only the enable logic of the two gates, the reset
synchronizers and the crossing flops see a clock.

Sizes and margins
-----------------

Timing budget
~~~~~~~~~~~~~

The period is 1,176 ps, so 1,141 ps remain after 35 ps of setup uncertainty.
The loop estimate at the slow corner, with the 5% derate on cells and wires
and 10% on the macros, whose views are typical only:

==============================  ====  ==============================  ====
R stage                         ps    S stage                         ps
==============================  ====  ==============================  ====
macro clock to output           240   flop clock to output            110
bank select                      30   sign by carry lookahead         150
negate                           40   exit choice                      80
carry-save tree, nine operands  340   slot target and region table    120
wire                             45   taken or fall-through            30
flop setup                       30   hash and address mux            100
\                                     wire to ten macros              100
\                                     macro setup                      55
total                           725   total                           745
==============================  ====  ==============================  ====

A full 11-bit carry-propagate add in R would bring R to about 1,000 ps, so only
the signs are resolved inside the loop.

Port paths are registered at both ends. A 470 ps fetch budget leaves about
650 ps inside the block, and a 650 ps redirect and update budget about 490 ps.

The 950 MHz grade runs ``clk`` at 1,052 ps, so 1,017 ps remain after the
uncertainty. The routed paths of the grade (run signoff-7, whose block and
views release run signoff-9 rebuilt exactly, after its timing ECO and
threshold swap, extracted,
SS, ``scripts/path_classes.tcl``) set the budget against the estimate
above:

===========================  ========  ===========================================
path                         routed    notes
===========================  ========  ===========================================
S stage into a macro         925 ps    ``s_carry_word[3]`` to ``u_bt_bank0``
                                       ``addr_in[7]``, 21 cells, 50 ps of wire,
                                       +7.5 ps
restore into a macro         931 ps    ``redirect_sampled`` to ``u_bt_bank1``
                                       ``addr_in[6]``, 20 cells, 89 ps of wire,
                                       +8.2 ps
R stage                      959 ps    ``r_bank`` to ``s_sum_word[26]``, 14 cells,
                                       76 ps of wire, +20.8 ps
macro read data              over 100  no path out of a macro within 100 ps of
                             ps spare  failing
===========================  ========  ===========================================

With the macro's derated setup of 55 ps, the S stage takes 980 ps against
the estimate's 745 ps (990 ps in run g950-1, on the S stage into
``u_px_s2_b0``). The difference lies in gates that synthesis chains as
AND-OR and OR-AND terms (six to eight of them before the hash), and the
macro's clock arrives 46 ps ahead of the launching register (303 against
257 ps), of which 16 ps come back as pessimism removal. A later macro clock
won back about 20 ps of the S-stage paths (run g950-2), but repair spent
the gain elsewhere, so it was not kept.

Area and outline
~~~~~~~~~~~~~~~~

============================================  ============
item                                          estimate
============================================  ============
standard cells after scan, about 47,000       7,000 um2
two ``fakeram_256x128`` (16.72 x 84.0 um)     2,809 um2
eight ``fakeregfile_64x64`` (8.36 x 28.0 um)  1,873 um2
core at 54% utilization                       21,700 um2
============================================  ============

Utilization is the standard-cell area after scan plus the macro area, over
the core area. The core is a 3:2 rectangle, so for a core area ``C`` the width
is ``sqrt(1.5 C)`` and the height ``sqrt(C / 1.5)``: about 180 x 120 um at the
estimate. The outline was derived in this way from the scan netlist of the
frozen RTL and is now fixed:

==========================  ==========================  ===========
outline                     size                        area
==========================  ==========================  ===========
core                        182.574 x 122.040 um        22,281 um2
die (2.16 um margin)        186.894 x 126.360 um        23,616 um2
==========================  ==========================  ===========

The scan netlist has 45,227 cells of 7,313.0 um2, and with the macros'
4,681.6 um2 it fills 53.8% of the core. The floorplan script prints the
outline that 54% of a later netlist would give, but keeps the fixed one, and
fails when a macro group does not fit.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 46f02d2, the last change to ``rtl/``, which
gives the macros a clock gate of their own (design review DR20). On the
routed block of run signoff-2, standard-cell power at TT at partial load is
39.6% of full load and idle power 9.5%, against 45% and 15%. The limits
apply at SS, where idle power is 18.4% on 1.0 and 1.1, 15.15% on 1.2,
15.21% on the grade and 14.8% on 1.4 (runs power-ss-1, signoff-11 and signoff-12). The scan netlist has 44,650 cells of 7,266.4 um2, and
the outline above is fixed in ``flow/config.mk``. After the freeze, an RTL
change needs a reason from a report, a review or a failing test, and the
change and its reason are recorded in the design review.

The macros form two mirrored groups. The west group holds block-table bank 0
and both banks of slots 0 and 1, the east group bank 1 and slots 2 and 3. Each
group has an outer column with the block-table bank, centered on the core
edge, and two inner columns of two perceptron macros, one slot to a column,
bank 0 above bank 1 (56 um tall). A stack of four perceptron macros (112 um)
would not fit if the cell area landed 11% under the estimate. Every macro
faces its pins toward the center (MY in the west, R0 in the east). A group is
about 53 um wide with its channels. The prediction queue lies under the north
edge, the update queue and redirect registers above the south edge, and the
register block in the west, with the AHB pins above and below the west
block-table bank.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative (version 1.4) sets ``IN_FLIGHT`` to 12 and keeps
every other parameter, port and period. Its outline is derived by the same
rule from its own scan netlist, with the planned spare cells counted as
standard cells:

============================================  ============
item                                          area
============================================  ============
standard cells after scan, 39,168 cells       6,237.7 um2
spare cells, 38 clusters of 700 cells         78.9 um2
macros                                        4,681.6 um2
core at 54% utilization                       20,367 um2
============================================  ============

For ``C`` = 20,367 um2 the 3:2 core is 174.79 x 116.52 um, which the
floorplan snaps up to the 0.054 um site and to pairs of 0.27 um rows:

==========================  ==========================  ===========
outline                     size                        area
==========================  ==========================  ===========
core                        174.798 x 116.640 um        20,388 um2
die (2.16 um margin)        179.118 x 120.960 um        21,666 um2
==========================  ==========================  ===========

The die is 1,950 um2 (8.3%) smaller than 1.0's and within the 22,000 um2
goal of the derivative's limits. Both macro groups keep their form: each
is 48.44 x 86.00 um with its halos, which leaves 15.3 um above and below it
and 77.92 um of logic between the groups. The outline is fixed in
``if12/config.mk``, and the floorplan prints the core that 54% of the
current netlist with its spares would give.

The routed paths of the derivative (run if12-2, after its timing ECO and
threshold swap, extracted, SS, ``scripts/path_classes.tcl``; release run
signoff-10 gave the same DEF) set its timing budget against the estimate
above:

===========================  ========  ===========================================
path                         routed    notes
===========================  ========  ===========================================
restore into a macro         1,028 ps  ``redirect_sampled`` to ``u_bt_bank0``
                                       ``addr_in[6]``, 18 cells, 162 ps of wire,
                                       +14.5 ps
S stage                      1,088 ps  ``s_carry_word[37]`` to ``r_tag[8]``, 21
                                       cells, 58 ps of wire, +22.3 ps
R stage                      1,078 ps  ``r_bank`` to ``s_sum_word[36]``, 17 cells,
                                       78 ps of wire, +39.9 ps
macro write                  1,050 ps  ``u_update.head`` to ``u_px_s2_b1``
                                       ``wdata_in[35]``, 20 cells, 59 ps of
                                       wire, +20.2 ps
===========================  ========  ===========================================

The restore path into the bank's address carries the most wire (162 ps),
because the redirect registers lie in the middle column and the bank on
the west edge. Its 1,028 ps of data, the macro's 55 ps of setup and a
capture clock 43 ps ahead of the launch (after 9 ps of pessimism removal)
leave 14.5 ps of the 1,141 ps that remain after uncertainty. Only three
endpoints come within 20 ps, all on block-table address pins.

Pins
~~~~

Fetch pins are on the north edge; redirect and update pins on the south edge;
AHB, clocks, resets and scan on the west edge. Signals use M1 to M7; M8 and M9
carry the supply mesh.

Clock tree and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~

The core clock enters in the middle of the west edge. The tree above the
clock gates is balanced against the trees below them, gates whose sinks come
early get a delay buffer at their clock input, and each macro's clock pins get
a leaf of their own below the macro gate, which is fed from a node of the tree
above the gates. Insertion delay must be at most 350 ps and skew at most 80 ps at
the slow corner. The fabric clock has a small tree of its own in the west.

The grid has M1 and M2 rails under vertical M9 straps (0.8 um wide, 5.4 um
pitch), joined by via stacks, with an M8 and M9 ring in the core margin that
ties the strap ends together. M3 to M7 carry no supply straps. The plan's
horizontal M8 straps are left out: running parallel to the rails, every M8
strap covers rails of both supplies and would cut the via stacks of the other
supply beneath it, and over a macro the stacks from its M4 supply pins. For static drop, the supply enters at points
on the M9 straps at the pitch given in the integration notes, and each SRAM
adds its stated power (4 mW per ``fakeram_256x128`` and 1.5 mW per
``fakeregfile_64x64``). The drop must be at most 3% per rail.

Power
~~~~~

Standard-cell power in the idle window must be at most 15% of the full-load
window's, and in the partial-load window (fetch accepts one record in four
cycles) at most 45%.

Sizing parameter
----------------

``IN_FLIGHT`` (12 to 16, default 16) sets the number of tags, the prediction
queue depth and the update queue depth together. Tags are 4 bits wide for
every value; a tag at or above ``IN_FLIGHT`` is never in flight.

Verification
------------

The testbench (``tb/bpu_tb.sv``) drives the ports only and checks every
record, every update handshake and every AHB response against this
specification. Sign-off runs it once for each run and seed below, and
repeats the runs for coverage, mutants and the netlists.

A run from a random start also carries ``+random_start +verilator+rand+reset+2
+verilator+seed+N``, where N is the run's own seed. Verilator then gives every
register, macro word and uninitialized variable a random value at power-up,
and the testbench fails the run if ``fetch_data`` reads all zeros before the
first clock edge. The other runs start from zeros.

==================================  ==================================================
run                                 checks
==================================  ==================================================
``+test=workload +seed=1``          a trained program at full, partial and idle load;
                                    ``FIGURE blocks_per_kcycle`` and the power windows
``+test=scenarios``                 vectors and scenario files from the reference
                                    model, record by record
``+test=loop +seed=2``              one-block loop at full load, held updates
``+test=redirects +seed=3``         a redirect every 40 blocks for 20,000 cycles
``+test=window +seed=4``            the in-flight window, redirects at its edge,
                                    dropped updates
``+test=config +seed=5``            configuration, each reset alone after one and two
                                    writes, counters, register map
``+test=clear +seed=6``             the table clear and redirects after a core reset
``+test=resets +seed=7, 12``        resets in mid-traffic, accesses after a reset,
                                    minimum-length resets; seed 12 from a random
                                    start
``+test=reset_transfer +seed=8``    resets at each cycle of a transfer between the
                                    clocks, at three ``hclk`` phases, from a random
                                    start
``+test=random +seed=9, 11``        random traffic with the counters checked at the
                                    end
==================================  ==================================================

From release 1.1 the testbench patch of ECO 1.1 (``eco/eco1_tb.patch``)
extends two of these runs with the ``ID`` register. ``+test=config`` reads
``ID`` with the core running and held in reset, writes it five times and
checks that every write answers ERROR and changes no register or counter,
reads 0x02C, and expects ERROR at 0x034, 0x038, the aliases of ``ID`` at
0x070, 0x430 and 0x830, a byte read and an unaligned read.
``+test=resets`` reads ``ID`` after the power-up resets, in the first
transfer after ``hresetn`` rises with the core still in reset, and after
both resets. Every ``ID`` read must answer OKAY with no wait state and
0x00100101 (0x000C0101 in the compact derivative), and its ``IN_FLIGHT``
field must match the tag wrap seen in the records.

Macro accesses
~~~~~~~~~~~~~~

The macro models log each clocked access, and the testbench judges every
``clk`` edge from that log. The log is built for Verilator only, so it is
present in the RTL runs and in gate-level simulation of the netlists, but
not in the Icarus benches. Three rules are checked:

* A table is read in both banks at one edge only when one of the banks
  carries a lookup, which reads the block table and all four slots in that
  bank. Training and allocation use only the bank that the loop is not
  reading, and one update at a time.
* While nothing can train or allocate (empty tables and updates without
  branch types), every read belongs to a lookup and nothing is written
  after the clear.
* In the idle window of ``+test=workload`` no macro sees a clock edge.

Resets
~~~~~~

Unless the table says otherwise, a reset in these tests is held low for
10 ns, its minimum length.

==================================  ===================================  ==========================================
case                                run                                  how it is checked
==================================  ===================================  ==========================================
core reset alone, mid-traffic       ``resets``, ``config``               reset during random traffic; registers
                                                                         keep the written values, counters read 0,
                                                                         prediction follows the written
                                                                         ``PREDICT_EN``
fabric reset alone, mid-traffic     ``config``, ``resets``               records keep flowing through the reset;
                                                                         registers return to reset values and the
                                                                         core follows them, counters do not fall
access in the first cycle after     ``resets``, ``clear``                a redirect and an update at edge 1 are
the core reset                                                           ignored and dropped, a counter read just
                                                                         after the release completes; after resets
                                                                         of 10 to 30 ns, redirects at edges 1 to 3
                                                                         are ignored at random phases
access in the first cycle after     ``resets``                           a ``CONTROL`` read starts in the first
the fabric reset                                                         ``hclk`` cycle after the release
minimum length, each alone          ``resets`` (seeds 7 and 12)          three core and three fabric resets each,
                                                                         after random traffic and a random
                                                                         configuration
minimum length, both together       ``resets`` (seeds 7 and 12)          three dual resets after random traffic,
                                                                         and dual resets from power-up, released in
                                                                         random order
random start, resets released       ``resets`` (seed 12)                 both resets are released at power-up and
                                                                         the design runs from its random state for
                                                                         20 to 60 cycles; minimum resets of both
                                                                         domains then give reset values in
                                                                         ``CONTROL`` and ``THRESHOLD``, 0 in every
                                                                         counter, and the rest of the run passes
random start, resets held from      ``reset_transfer``                   both resets are low from power-up for at
power-up                                                                 least 20 ns, and every check of the run
                                                                         follows
each cycle of a transfer            ``reset_transfer``                   core reset at each of 24 ``clk`` offsets
between the clocks                                                       and fabric reset at each of 10 ``hclk``
                                                                         offsets, during a configuration write and
                                                                         during a counter read. Both resets at each
                                                                         of 24 ``clk`` offsets of a configuration
                                                                         write and of a counter read. A read that
                                                                         both resets meet is abandoned, answers
                                                                         ERROR after the core reset has fallen, or
                                                                         answers OKAY with a count that the counter
                                                                         held during the read. After both
                                                                         resets during a read, all eight counters
                                                                         read 0, and ``PREDICTIONS`` then matches
                                                                         the records taken since the reset.
                                                                         Every offset is repeated at three
                                                                         ``hclk`` phases.
perceptron rows after a core        ``scenarios``                        each ``scn_clear_rows`` file is replayed
reset                                                                    twice, and a byte that the clear leaves
                                                                         in any slot changes a record of the
                                                                         second replay (see Mutants)
==================================  ===================================  ==========================================

The ``hclk`` phase is the time from a ``clk`` rise to the next ``hclk``
rise. Before each offset the testbench stretches one low phase of ``hclk``
so that a rise lands at the phase asked for, and it fails the run if the rise
is more than 2 ps away. The three phases are a third of a ``clk`` period
apart, from a base between 0.05 ns and 0.34 ns that the seed sets. Between
the three points the phase is not swept.

The design's assertions are switched off from power-up until both resets
have been low at three edges of their clocks. The reset synchronizers have
no reset, so from a random start they can come up released for the first one
or two edges while every other register is random. Without this, 12 of 30
random starts of ``resets`` fail ``oldest_select_matches`` at the first
``clk`` edge.

These cases are not covered:

* When both resets meet a counter read, the testbench knows the exact count
  only for ``PREDICTIONS``. The other counters are held between 0 and the
  redirects or updates sampled since the core reset, and ``TRAININGS`` and
  ``TABLE_WRITES`` at 0 while nothing can train or allocate. No read in
  these runs answers ERROR. The two resets fall within about one ``hclk``
  period of each other, and a read counts as abandoned from the first
  ``hclk`` edge at which ``hresetn`` is low, which comes before the core
  reset can reach the response through its synchronizer.
* A counter snapshot left unchanged by the core reset cannot be seen at the
  ports, because a read answered OKAY loads a new snapshot before it
  captures one.
* The RTL is started from a random state in two runs, with one seed each.
  The other random starts and the all-ones start come from gate-level
  simulation, which repeats every run from three random starts and from all
  ones.

Mutants
~~~~~~~

The mutants check draws the same mutants while the RTL is unchanged. The
macro access rules catch its two survivors that read a bank without need:
block-table bank 0 enabled at every edge, and slot 1 bank 0 read beside a
training read of bank 1. With them the check caught 28 of 30 mutants over
all modules and 19 of 20 in control logic on commit 8a4fb54, against 27 and
18 before. ``scn_clear_rows_slot3`` then caught bit 3 of the clear mask
inverted for slot 3, which leaves byte 3 of every slot 3 row uncleared
after a core reset, for 29 of 30 and 19 of 20 on commit 9014d2d
(``signoff run --only bench,coverage,mutants``). The random starts, the
``hclk`` phases of ``reset_transfer`` and ``scn_clear_rows_slot0`` leave
these figures unchanged, because no drawn mutant touches the slot 0 clear,
and take branch coverage from 97.4% to 97.7%. All twelve runs then take
3.5 s of simulation together, against 2.6 s before.

The perceptron clear after a core reset is checked by replaying each
``scn_clear_rows`` file twice. Each file takes a conditional branch through
a detour that reaches the branch's block-table entry with another
perceptron row of the slot under test, which no allocation clears. Each
detour trains all eight weights of that row towards not taken, so any byte
that the clear leaves behind turns the sum negative in the second replay and
moves the exit.

In ``scn_clear_rows`` and the slot 2 and slot 3 files the detour replaces
the third block before the branch. It sets two taken bits and flips the
path bits of one block, all among the newest six bits of each history. Both
the table row and the slot 0 row take those bits unfolded, so the change
cancels in the slot 0 row as it does in the table row. ``scn_clear_rows_slot0``
therefore leaves the straight route nine blocks before the branch, through
three detour blocks that jump just as the straight ones do. Its one taken
bit lands on bit 6 of the table row, where the low path bit of the last
detour block cancels it. The slot 0 row folds the global history into six
bits, so the taken bit lands on its bit 0 instead. The branch holds slot 0
from its first pass, and it reads row 32 of bank 1 on the detour and row 33
on the straight route.

The model tests replay each file through the reference model with one byte
of its own trained rows kept, and every one of the 32 bytes of slots 0 to 3
gives a mismatch. The scenarios run fails for each of the 32 faults that
hold one byte of the clear mask low. The slot 0 pair is replayed first,
while the macros still hold their power-up zeros. Later in the list, bytes
that a faulty clear keeps from earlier files (-5 in byte 0, for example)
cancel what the first replay trains, and bytes 0, 1 and 3 pass. Before
``scn_clear_rows_slot0``, bytes 0, 1, 3, 4 and 5 of slot 0 were missed,
and ``scn_threshold`` caught bytes 2, 6 and 7 through rows left by earlier
files.

The other survivors reach no port or macro pin:

* ``~leave`` stuck at 1 in ``engine_busy_next`` opens the macro clock for
  one more cycle after a retirement that needs no macro, with every macro
  enable low. The unmutated design already clocks the macros for a cycle
  around such retirements, and the specification does not fix those cycles,
  so no rule taken from it separates the two. The cost is power only, and
  the power-ratio script measures it.
* The clock of the gate of counter 6 (``TRAININGS``) inverted clocks the
  counter on the falling edge, half a cycle early. Counts, clears and
  ``COUNT_EN`` keep their order, and a snapshot can include an event of one
  cycle later. The snapshot cycle follows the synchronizer phase, so no port
  check can tell. In shift mode those flops would take the wrong edge, which
  the scan shift simulation of the netlist finds; the RTL has no chains.
