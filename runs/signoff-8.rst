Sign-off 8: second release run of the 950 MHz grade, stopped at detailed route
==============================================================================

Run signoff-8 is the second release run of version 1.3: ``make
signoff-g950 RECORD=1`` on a fresh clone of commit 90c76ee, which holds the
views of run signoff-7, with an empty home folder and an empty ``build/``,
at 12 threads, with nothing else running on the machine. It ran on the
machine of run signoff-7 (AMD EPYC, 15 cores, 47 GB, not restarted between
the two runs), from 13:17 to 13:50 UTC, and was stopped in its first
minutes of detailed routing. It has no verdict, and version 1.3 is not
released by it.

It decided the following:

* The grade's flow does not repeat on one machine either. From the same
  commit's flow and the same inputs, this run's global route printed the
  lines of run g950-1 (earlier machine), not those of run signoff-7 (this
  machine). The difference between the machines that run signoff-7
  reported is a difference between runs.
* The first difference is in placement, in the tool's cell mirroring: this
  run mirrored 13,358 cells, run signoff-7 13,360, and two cells differ in
  orientation. Every other figure of placement is equal.
* The tool's mirroring takes nets in an order that follows memory
  addresses. The flow of the grade now mirrors in an order set by the
  design (commit 5da9acd, see Fix).

The run was stopped once placement had shown the difference, because its
block could not give the committed views: it was the block of run g950-1,
whose models run signoff-7 had already found unequal to its own.

Where the runs part
-------------------

The synthesized netlist (``1_synth.v``), the scan netlist (``1_scan.v``)
and the floorplan database (``2_floorplan.odb``) of this run and of run
signoff-7 have equal digests. The placed databases (``3_place.odb``)
differ. Their logs differ in three lines, all of the last step of
placement, the tool's ``optimize_mirroring``:

=====================================  ===================  ===================
line of ``3_place.log``                run signoff-7        this run
=====================================  ===================  ===================
``HPWL before`` (``DPL-0021``)         261,030.6 um         261,030.6 um
``Mirrored ... instances`` (DPL-0020)  13,360               13,358
``HPWL after`` (``DPL-0022``)          258,363.5 um         258,363.6 um
=====================================  ===================  ===================

A dump of every instance's name, place, orientation and master from the
two placed databases (``read_db`` and ``getInsts`` in OpenROAD, one
thread) gives 47,702 instances in each, with equal places and masters;
two orientations differ:

=========================================  =========  ============  =========
instance                                   master     signoff-7     this run
=========================================  =========  ============  =========
``_76982_``                                OAI22x1    R180          MX
``u_history.checkpoint[3225]``             SDFHx1     R180          MX
=========================================  =========  ============  =========

The tree stage mirrors again after its repair (15,602 cells in run
signoff-7, 15,603 here), and global route then reads another block:

=============================================  ==================  ==================
line                                           run signoff-7       this run
=============================================  ==================  ==================
``groute: before repair``, setup, hold         -24.5, -4.0 ps      -23.1, -2.4 ps
worst clock-pin slew before leaf repair        61.6 ps             56.7 ps
global route, usage                            711,803 (26.72%)    712,438 (26.75%)
``groute: slow clk`` setup, hold               -26.5, +28.7 ps     +0.5, +30.2 ps
``groute: fast clk`` setup, hold               +183.6, +10.0 ps    +181.3, +10.0 ps
=============================================  ==================  ==================

Every ``groute:`` line of this run equals run g950-1's. Two orientations
in placement thus move the global-route estimate of setup at SS by 27 ps.

Cause
-----

The tool's source for this step (``OptMirror.cpp`` and ``OptMirror.h`` of
OpenROAD's detailed placer, read in the public repository, not in the
build installed here) keeps the box of each net in a
``std::unordered_map`` keyed by the net's address, copies the boxes into a
list in that map's order, and sorts the list by half-perimeter with
``std::ranges::sort``, which has no tie-break and does not keep the order
of equal keys. It then mirrors the cells on the box edges one after
another, each against the boxes that the cells before it left. Nets of
equal length are common (two-pin nets between neighbouring cells), so the
order of the cells, and with it a few of the outcomes, follows where the
allocator placed the nets.

What makes the addresses differ between two runs of the same stage was not
found. Placement runs several threads before this step, and the nets that
buffering and repair add are allocated after them. Run signoff-7's
probe with other C-library paths (run record signoff-7, The block) repeated run
signoff-7's lines, and this run repeated run g950-1's. A test in a fresh
process, ``optimize_mirroring`` on this run's placed database at one
thread, with the default allocator and with
``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=4096``, gave equal results
(2,435 cells mirrored, equal orientations), so that perturbation did not
change the order in a fresh process.

1.0's placement uses the same step and has given one result so far: its
placed database of this run, of run signoff-7 and of run signoff-9 have
equal MD5 digests (``04eeee14cf54f7b611426cb957ca3336``, 13,480 cells mirrored), and its DEF
was rebuilt with release 1.0's digest in run signoff-7's clone.

Fix
---

Commit 5da9acd adds ``flow/mirror.tcl``: ``ordered_mirroring`` applies the
tool's rule with the order fixed by the design. Nets are sorted by
half-perimeter, longest first, with equal lengths in net-name order (Tcl's
``lsort`` is a merge sort and keeps the order of equal keys); the cells
with a pin on a net's box edge are taken in the net's pin order; a cell is
mirrored when the summed half-perimeter of its nets does not grow. Supply,
special and nets of more than 100 pins are left out, as in the tool.

``MIRROR = ordered`` in ``g950/config.mk`` selects it for the grade's
placement and tree stages; ``flow/config.mk`` keeps ``MIRROR = tool`` for
1.0 to 1.2, so their flow and released blocks are unchanged. The setting
and the script are in both stages' stamps.

On this run's placed database, in a fresh process at one thread,
``ordered_mirroring`` gave the tool's result to the last orientation (2,435
cells mirrored, equal orientation dumps, with the default allocator and
with the perturbed one), in 10 s against the tool's 1.7 s. The grade's
placement in run signoff-9 with it mirrored 13,361 cells.

This fixes the one difference found. Whether any later stage of the grade
takes an order from memory addresses is not known; runs g950-1 and
signoff-8 printed equal lines through global route, and run g950-1 and the
interrupted start of run signoff-7 on the earlier machine equal lines
through the timing ECO.

Open after the run
------------------

* Version 1.3 was not released by this run. The next release run, signoff-9
  on commit 5da9acd with the ordered mirroring, rebuilt run signoff-7's
  block and views exactly and released it (run record signoff-9).
* The statements of run signoff-7 that the grade's flow differs between
  machine kinds and that committed views are bound to the machine kind are
  withdrawn: the difference is between runs.
* 1.0 to 1.2 keep the tool's mirroring. Their flow has repeated so far, but
  the same step could part two of their runs.
