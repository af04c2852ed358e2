Periclase-BPU design review
===========================

The architecture plan was reviewed against the requirements by readers who
had no part in writing it. They worked concrete cases through the plan step
by step, recomputed its budgets, and reported only faults that they could
show with a failing case. The plan was then fixed, and the Periclase-BPU
specification carries every fix. DR14 to DR18 come from a second review of
the plan and are fixed in the specification from its first version. Where the
specification changed a fix of the first review, the table gives the fix as
specified.

High severity means that the plan as written misses a target or loses
function. Medium means that it fails in a corner case or leaves too little
margin. The last column names the test or check that covers each finding.
Bench runs are given by their plusargs, and scenarios are the files
``tests/cases/scn_*.txt`` that the testbench replays.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Each update had to read its bank again while the loop read one bank in
       every cycle, so updates drained at half the block rate and the window
       filled. Full load gave about 667 blocks per 1,000 cycles, and a
       one-block loop about 500.
     - high
     - The checkpoint keeps the sums, the hit bit, the exit slot and the
       location of the predicting entry, so only updates that train or
       allocate touch a macro, and only in the bank the loop is not reading.
       The alternating bank of DR17 replaces the plan's 4-cycle rule.
     - ``+test=workload`` (``FIGURE blocks_per_kcycle``), ``+test=loop``
   * - DR2
     - A block removed by a redirect never received an update, so its
       checkpoint was never freed. A few redirects used up every tag and the
       loop stopped for good.
     - high
     - Tags are handed out in ring order. A redirect frees every younger tag,
       removes those records from the prediction queue and drops their
       updates. A redirect or update on a tag that is not in flight is
       ignored and counted.
     - ``+test=redirects``
   * - DR3
     - The configuration toggle was reset only on the fabric side and its
       copy only on the core side. After a write and a core reset alone, the
       core ran on reset values while software read back the written ones. A
       counter read during a long core reset stalled the fabric.
     - high
     - Each handshake flop is reset by either reset. After either reset the
       held configuration is sent again through the toggle (DR16). A counter
       read during a core reset gets ERROR at once.
     - ``+test=config``, ``+test=resets``, ``+test=reset_transfer``
   * - DR4
     - Gate-level simulation starts the macros at random or all-ones contents.
       From all ones every entry carries tag 0xFFF and every weight -1, so the
       first predictions differ from the model, which starts empty.
     - high
     - After each core reset the block writes zeros to every block-table row
       for 256 cycles, and to every perceptron row in the first 64, with
       ``fetch_valid`` and ``update_ready`` low. The last redirect taken
       during the clear acts when it ends.
     - ``signoff`` gatesim from all ones, ``+test=clear``, the
       ``scn_clear_rows`` scenarios replayed twice
   * - DR5
     - With gates only on the queues, checkpoints, training registers and
       counters, about 1,260 flops and every macro clock pin still toggled in
       the idle window. Idle came to about 27% of full load and partial load
       to about 46%, against 15% and 45%.
     - high
     - Gates were added on the region table, the port registers and the AHB
       and configuration registers. The loop registers and the ten macro
       clocks share one gate, whose enable is registered a cycle ahead of the
       loop's stop decision.
     - power-ratio script on the ``+test=workload`` windows, synthesized and
       routed netlists; the testbench's check that no macro is clocked in
       the idle window
   * - DR6
     - A stack of four perceptron macros is 112 um tall. If the cell area
       lands at 5,100 um2, the outline at 54% is only 109.9 um high.
     - high
     - Each group has two inner columns of two perceptron macros (56 um). The
       floorplan script derives the outline from the synthesized area and
       fails when a group does not fit.
     - floorplan check in CI
   * - DR7
     - Keeping the slots sorted by offset put a new branch into a slot trained
       for another one, so it inherited strongly taken weights, while the old
       branch read unrelated weights.
     - medium
     - A branch keeps its slot. R computes six offset-order bits for the exit
       choice. A new exit takes an empty or victim slot, and that slot's
       weight row is cleared.
     - ``scn_slots``
   * - DR8
     - On the path A, B, C, a new branch in B must be learned in the entry
       read with A. The update recomputed the index from B and trained the
       entry that predicts C.
     - medium
     - Each checkpoint records the bank and rows of the lookup that predicted
       its block, and the update writes there.
     - ``scn_path``
   * - DR9
     - A second configuration write changed the held data while the core was
       loading the first, so the core could load a mixture, such as a
       threshold of 0xFF during a change from 0x7F to 0x80.
     - medium
     - An acknowledge returns to the fabric side, and a configuration write
       waits in its data phase until the previous transfer is acknowledged.
     - ``+test=config`` with back-to-back writes, and the RTL assertion that
       held data is stable during a transfer
   * - DR10
     - With every tag held and the oldest update late, a redirect on the
       newest block freed nothing, and the new path waited about 200 cycles
       for the oldest update.
     - medium
     - The loop stops at ``IN_FLIGHT`` - 1 blocks in flight, so the first
       block after a redirect always has a tag. A redirect on a newest block
       that already holds the last tag waits for the oldest block to retire,
       and the specification states that case.
     - ``+test=window`` (``FIGURE redirect_cycles``)
   * - DR11
     - The reset synchronizer releases the core two or three edges after
       ``rst_n`` rises, so an early redirect was taken or lost depending on
       the clock phase, with no ready to tell the backend.
     - medium
     - Redirects at edges 1 to 3 after ``rst_n`` rises are ignored and not
       counted. A late phase can lose edge 4, so the backend sends the start
       redirect at edge 5 or later. The last redirect taken during the clear
       acts when the clear ends.
     - ``+test=clear``, ``+test=resets``
   * - DR12
     - A gate driving a whole queue entry broke the clock-pin slew, so gated
       sinks sat one stage deeper than free ones. A hand-built tree gave
       84 ps of skew, and insertion delay rose to about 340 ps of 350 ps.
     - medium
     - Every sink sits behind the same number of stages. Each gate drives two
       or three leaf buffers, each free branch has a buffer in place of a
       gate, and each macro gets a leaf of its own.
     - clock-tree script (insertion delay, skew and clock-pin slew) on the
       clock tree run
   * - DR13
     - A carry-save level costs about 85 ps at the slow corner. The
       nine-operand tree plus an 11-bit carry-propagate add brought R to about
       1,000 ps of 1,141 ps with derates, and past it in RVT.
     - medium
     - Each slot sum crosses the R/S boundary as a carry-save pair, and S
       resolves only its sign by carry lookahead. The full sums are added a
       cycle later, off the loop.
     - placed timing at SS in CI (macro outputs to the R/S register, and the
       R/S register to the macro address pins)
   * - DR14
     - If checkpoints were released out of order, early updates freed tags
       around a late oldest block and the ring handed out that block's live
       tag. An update that waited for a tag which a later redirect freed then
       trained the new block with that tag.
     - high
     - Tags retire only in ring order, so the window spans the oldest to the
       newest block. A redirect drops the waiting updates of the tags that it
       frees.
     - ``scn_ooo``, redirect checks of ``+test=redirects``
   * - DR15
     - An allocation must write the tag of the block before the one being
       updated, and the plan had no source for it. The tag cannot be
       recovered from the hashed row.
     - high
     - Each checkpoint stores the 12-bit tag of the preceding block.
     - ``scn_alloc_tag``
   * - DR16
     - After a reset of one domain, loading the configuration straight into
       the core could miss a write or load a mixture. After a fabric reset
       alone the core kept the old values.
     - high
     - No direct load. After either reset the held configuration is sent
       again through the normal toggle and acknowledge.
     - ``+test=resets``, ``+test=config``, ``+test=reset_transfer``
   * - DR17
     - With the bank chosen by hash, a one-block loop reads one bank in every
       cycle. Training then waits and takes loop slots, and throughput falls
       below 1,000 blocks per 1,000 cycles.
     - high
     - The bank alternates along the path, so the bank that the loop is not
       reading is free in every cycle. The 4-cycle rule of the plan is
       dropped.
     - ``+test=loop`` (one-block loop at full load), ``FIGURE
       blocks_per_kcycle``
   * - DR18
     - After a core reset no block is in flight, so the first redirect named
       no block in flight and the plan could be read three ways.
     - medium
     - The loop waits for a start redirect, which may carry any tag. It starts
       with zero histories and preceding address 0, and the first block gets
       tag 0.
     - ``scn_basic``, ``+test=resets``
   * - DR19
     - The plan's horizontal M8 straps run parallel to the M1 and M2 rails, so
       each strap covers rails of both supplies and cuts the via stacks of the
       other supply beneath it, and over a macro the stacks from its M4 supply
       pins. ``check_power_grid`` then fails.
     - medium
     - The mesh is vertical M9 straps at 5.4 um reached from the rails and the
       macro pins by via stacks, with M8 only in the ring of the core margin.
     - ``check_power_grid`` in the floorplan stage; the static drop of the
       routed block (``signoff`` ir)
   * - DR20
     - In the partial-load window (fetch takes one record in four cycles)
       standard-cell power is 47.8% of full load, against 45%, on the routed
       netlist with its SPEF (46.5% on the global-routed trial netlist with
       estimated parasitics; idle 9.4%). The loop
       gate's enable includes the training engine's busy flag, so on about a
       third of the partial-load cycles all 936 loop registers are clocked
       for the engine alone, which needs only the macros. The loop gate
       pulses on 61% of the edges at partial load against the 25% that the
       record rate needs, and the clocked flops per edge fall only to 42% of
       full load. The checkpoint read for a restore also follows the next
       tag on every loop cycle after the first stop.
     - medium
     - Fixed in the RTL (commit 46f02d2, the last change before freeze).
       The macros have a clock gate of their own that keeps the engine's
       busy flag, the loop gate loses it, and the restart tag is latched
       once the loop has drained. The clock tree hangs the macro gate's
       leaves below a node chosen by measured delay. On the routed block of
       run signoff-2 partial load is 39.6% of full load (5.177 of 13.061
       mW) and idle 9.5%, and all sixteen bench items pass.
     - ``scripts/power_ratios.sh`` on the workload windows of the routed
       netlist
   * - DR21
     - The ECO stage's first run on the routed block found 446 hold endpoints
       at the fast corner (worst -4.2 ps, all on scan inputs) after
       extraction. The repair then inserted one buffer, using wire-load
       estimates for the new nets, and the incremental detailed route of
       the 891 changed nets reached 716,158 router markers a third of the way
       through its first pass, so the run was stopped.
     - high
     - Open. Two causes were found. Extraction in the ECO's own session
       rewrote every wire (patch rectangles fell from 92,930 to 411), so the
       reroute started from damaged wiring, and editing a net discarded its
       extracted parasitics, so the repair backed out its buffers (449 were
       tried, not one as printed). Extraction now runs in a session of its
       own (``flow/extract.tcl``), the repair reads Steiner estimates under
       the extracted SPEF, and endpoints left by ``repair_timing`` get a
       buffer at their own pin. On the routed block of run signoff-1 the
       repair then reached +7.1 ps (slow) and +3.0 ps (fast) of hold with
       estimated new nets and no setup loss, but the incremental route was
       stopped 20 minutes into its first pass at 18.5 GB, with no violation
       yet, because another route held the rest of the memory. On the block
       of run signoff-2 the repair took the fast corner from -2.9 to +3.1 ps
       with 31 buffers, but ``detailed_route`` then worked over the whole
       block: 32 minutes and 596 markers in its first pass, 562 markers
       28 minutes into the second, when it was ended (run eco-1). Run
       eco-2, at twelve threads, passed 596 and 549 markers, nearly all
       M1 and M2 spacing away from the changed nets, and stopped with
       DRT-1231 in the third pass. A routed block that had no marker reads
       back with hundreds: one router pass on signoff-4's block, with
       nothing changed and the stored access points kept, took 25 minutes
       and found 491 M1 and M2 spacing markers on unchanged wiring (run
       readback-1). Each round therefore costs about a full route, and no
       round has ended in three attempts. The stage is on
       (``ECO_ENABLE = 1``) and passes a block with no miss on unchanged,
       and global route repairs hold with 10 ps to spare so that none is
       left.
       Fixed by the ECO route (``flow/eco_route.tcl``). Every read-back
       marker sits on the tapered pin wiring of a clock net with the tree's
       non-default rule, which the database does not mark as tapered (run
       eco-3). The changed nets are now routed in a scratch session in
       which every other net far from them is special wiring, and their
       wires are spliced back. A synthetic ECO of 40 buffers routed to no
       marker in 12.5 minutes with every other wire unchanged (run eco-4),
       and ECO 1.1 routed its 206 changed nets to no marker in 25.5
       minutes, with a check of the spliced block by the router's checker
       after each route (run eco-7). The release run of 1.1 repeated that
       route from a clean checkout with the same result in 28.6 minutes
       (run signoff-5).
     - ECO stage log, sign-off slack at the fast corner; runs eco-4 to
       eco-7 and signoff-5
   * - DR22
     - Scan stitching by location put neighbours behind different clock
       gates. In the first full run with the tree of DR20, 9,290 of the
       10,982 QN to SI links joined two clock nets, whose arrivals spread
       over 45 ps, so hold repair inserted 4,101 buffers at the clock tree
       and 4,421 at global route (margin 10 ps). About 7,100 of these chains
       end on SI pins, and they made up 16% of the 53,187 cells after
       global route.
     - medium
     - Fixed (commit ba0d0bf, run signoff-3). Hold repair inserted 422
       buffers at the clock tree and 270 at global route, 45,582 cells were
       placed against 53,187, and hold was met at every corner in both modes
       (+6.0 ps at FF). The scan simulation shifted through all eight chains
       of the final netlist.
       ``flow/stitch.tcl`` stitches each clock domain by itself, with
       ``scan_in[0]`` to ``scan_in[6]`` on ``clk`` and ``scan_in[7]`` on
       ``hclk``, and swaps a synchronizer's first stage off a chain's end.
       Flops are stitched by the net at their clock pin, in the
       order in which the tree builder sorts that net's sinks into leaf
       clusters, and the branches follow the same curve by their centres.
       On the same placement, 9,201 links share a leaf buffer, hold repair
       inserts 410 buffers at the clock tree (44 on scan paths) and 241 at
       global route, and the block has 45,066 cells after the tree against
       48,761, for 35% more scan wire. Global route met setup with 1.6 ps
       and hold with 10.0 ps to spare at the fast corner. After detailed
       routing, the flow's extraction found +20.6 ps of setup at SS and
       +3.0 ps of hold at FF with ``scan_en`` released (run stitch-1, a
       clone of the change before it was brought to main).
     - ``RSZ-0032`` line of the clock-tree and global-route logs;
       ``scripts/scan_sim.sh`` on the final netlist

ECO 1.1
-------

The plan for ECO 1.1, which adds the ``ID`` register to the routed block of
release 1.0, was reviewed in the same way. Its five faults and their fixes
follow.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``ahb_hrdata`` is combinational from ``state`` and ``word_select``, so
       the ``ID`` value changes only logic in front of output ports. A copy
       of register cones alone reads 0x00000000 at 0x030 and fails
       equivalence on ``ahb_hrdata``.
     - high
     - ``scripts/eco_patch.py`` compares 1.0's synthesized netlist with the
       patched one at every register, output port, clock-gate enable and
       macro input (23,785 points), and finds five changed: ``D`` of
       ``state[0]`` and ``state[3]``, and ``ahb_hrdata`` bits 0, 8 and 20.
       The cones of the output bits are connected at the input of the port
       buffers that the flow inserted.
     - ``eco1_compare`` and ``eco1_place`` logs, sign-off ``equiv`` of the
       ECO configuration, ``+test=config`` on the patched bench
   * - E2
     - A stopped ECO route would take 1.0's verdict with it, because both
       blocks came out of one ``make signoff``.
     - high
     - ``make signoff`` signs off 1.0 (``signoff-base``) before and apart
       from the ECO (``signoff-eco1``). The ECO's route stage writes its
       best block even with markers left and prints their count, so that
       fill, GDS and views follow and only the routing and DRC checks of the
       ECO configuration fail.
     - ``Makefile`` targets ``signoff-base`` and ``signoff-eco1``; run
       signoff-5 gave both verdicts from one ``make signoff``
   * - E3
     - ECO views written under ``views/`` would match 1.0's ``rebuilt``
       patterns and break its comparison.
     - medium
     - The ECO's LEF and Liberty models are committed under
       ``views/eco1/``, which ``views/*.lef`` and ``views/*.lib`` do not
       reach, and its own configuration compares them.
     - ``rebuilt`` of both configurations (run signoff-5)
   * - E4
     - The routed block is filled, so no site is free for a new cell.
     - high
     - The ECO removes the fillers before it places the new cells with
       every other cell locked, and fills again after the route.
     - ``eco1_place`` log, sign-off ``placement`` and ``frozen`` (run
       eco-7)
   * - E5
     - With 1.0's RTL locked, mutants and coverage run in CI on RTL that can
       no longer change, while the patched RTL goes unchecked.
     - medium
     - CI applies the patches and runs lock, design, bench, coverage and
       mutants on the ECO configuration, and only lock, design and bench on
       1.0, whose testbench can still change.
     - ``scripts/ci.sh``

Leakage recovery 1.2
--------------------

The plan for the threshold swap 1.2 on the routed block of release 1.1 was
reviewed in the same way. Its five faults and their fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A leakage target on sign-off's ``leakage_power_mw`` cannot be met by
       any swap, because 1.289 mW of its 1.423 mW are the ten macros'
       typical views, which no swap changes.
     - high
     - The target is set on the logic (standard cells outside the clock
       tree) at TT, from sign-off's power instance table: at most half of
       1.1's 67.00 uW. The goal on ``leakage_power_mw`` is derived from it
       in ``signoff/bpu_eco2.toml``: 1.42276 mW less 0.03350 mW.
     - ``goals`` of ``signoff/bpu_eco2.toml``; ``make leakage`` tables on
       sign-off's instance table
   * - L2
     - Goals on figures that sign-off does not measure (endpoint counts,
       TNS) fail as not run, and a WNS goal of exactly 1.1's figure fails
       on a path that no swap touches.
     - medium
     - Goals name sign-off figures only. The WNS goal is 1.1's +3.494 ps
       less 0.5 ps of room (+3.0 ps). Endpoint counts and slack bins are
       given by the stage's report (``eco2.rpt``) and the run record.
     - ``goals`` of ``signoff/bpu_eco2.toml``; ``eco2.rpt``
   * - L3
     - An SDC with the clock latencies resolved to numbers is right at one
       corner only, by about 75 ps on ``clk``.
     - high
     - ``flow/sdc_view.tcl`` writes each view SDC with ``write_sdc`` after
       reading ``constraints/`` with SS, TT and FF loaded, and keeps every
       budget's reference clock pin. ``make sdc-compare`` times the block
       under the view and under its source at every corner in both modes.
     - ``make sdc-compare``, which fails on a view with ``clk``'s latency
       resolved to a number (run sdc-views-1). The views themselves still
       differ from ``constraints/`` by up to 1.6 ps on port paths (runs
       sdc-views-1 and eco2-2), because the constraints choose another
       reference register at each corner when read at one corner alone.
   * - L4
     - Checking every swap in every mode and corner one at a time, and a
       third block behind two in one ``make signoff``, make the release
       run longer than a working session.
     - high
     - Swaps go in batches, each verified in both modes at once in two
       timer sessions side by side. ``make signoff`` signs off each block
       beside the next block's build, and ``make signoff-eco2`` builds 1.0
       and 1.1, checks their DEFs against the releases' digests
       (``runs/release.sha256``) and signs off 1.2 alone.
     - ``eco2_swap`` log (stage time); the trial of ``make signoff`` in run
       eco2-2 (three sign-offs in 75.5 minutes); release run signoff-6
       (the whole ``make signoff`` from a clean checkout in 3 hours and
       10 minutes, the stage in 27.9 minutes beside 1.1's sign-off)
   * - L5
     - Leakage at SS and FF mixes the cells' corners with the macros'
       typical views, and the flow's leakage weighs each cell's states by
       default activity, not by the workload.
     - medium
     - Leakage at SS and FF is given by part from the flow's power report
       and called an estimate. Sign-off's TT figure is the one that the
       target uses.
     - ``make leakage`` (``leakage.rpt``)

Speed grade 950 MHz, release 1.3
--------------------------------

A review of the plan for the 950 MHz grade, a new implementation of 1.1's
function at ``clk`` 1.052 ns in 1.0's outline, found five faults. Their fixes
follow.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - 1.0 places its pins again after the cells, so a grade placed afresh
       gets its own pin order, and a frozen start taken from 1.0's
       floorplan holds pins that 1.0 never shipped.
     - high
     - The grade's floorplan copies every signal pin's layer and rectangle
       from 1.0's abstract (``views/bpu.lef``) and never runs the pin
       placer. The frozen start of ``signoff/bpu_g950.toml`` is 1.0's
       placed database, whose pins are the shipped ones, and it keeps
       ports, pins, pin order and outline.
     - ``frozen`` of ``signoff/bpu_g950.toml`` (4 of 4 items in run
       g950-1); the floorplan stage, which stops on a port without exactly
       one pin shape in the abstract
   * - G2
     - ``constraints/func.sdc`` holds one core period in four places, and
       the view writer, models, comparison and swap read ``constraints/``
       directly, so the grade's views, models and swap would be timed at
       850 MHz.
     - high
     - ``g950/func.sdc`` is generated from ``constraints/func.sdc`` by
       ``scripts/grade_sdc.py``, which changes the period, the reset bound
       and both crossing bounds and stops if any other value of the old
       period is left. Every reader takes the mode's SDC from the flow's
       settings (``SDC`` and ``SHIFT_SDC``).
     - ``make g950-sdc-check`` in CI; the log line of each reader that
       names its SDC
   * - G3
     - The power script runs the bench at its default 1.176 ns with
       ``constraints/func.sdc``, so the grade's power would be 850 MHz
       figures.
     - medium
     - ``scripts/power_ratios.sh`` takes the period (``POWER_PERIOD_NS``)
       and the SDC (``POWER_SDC``), passes the period to the bench and
       logs both.
     - the power check's log of the grade (``power: bench at ... clk
       1.052 ns``)
   * - G4
     - Entering detailed routing within 2% of the period lets in a block
       that routes at about -18 ps and depends on a timing ECO stage that
       has not run on a block with a miss.
     - high
     - Detailed routing starts only with no overflow, hold closed at every
       corner, and ``clk`` setup at SS of at least 0 at global route with
       the clock tree built.
     - run g950-1: +0.5 ps at global route with the tree built, no
       overflow; the extracted block read -9.3 ps and the timing ECO stage
       repaired it to +6.7 ps, so that stage has now run on a block with a
       miss; release runs signoff-7 and signoff-9 read -26.5 ps at global
       route and went on to detailed routing, because the release target
       has no gate there (routed +7.2 ps), so the rule binds development
       runs only (the other reading, +0.5 ps in runs g950-1 and
       signoff-8, came from another cell mirroring, run signoff-8)
   * - G5
     - Development routes, the swap, a sign-off and a clean release run
       take 5.5 to 7 hours, more than a session can land.
     - high
     - The grade is first signed off on the working build with
       ``RECORD=1``, and its rows of ``runs/signoff.csv`` are committed.
       The release run ``make signoff-g950`` starts alone at the beginning
       of a session.
     - run g950-1 (working-build sign-off with ``RECORD=1``, SIGNOFF
       PASS); release run signoff-7 started alone at a session's start and
       took 2 hours 54 minutes, and gave SIGNOFF FAIL on ``rebuilt`` alone
       against the working build's models; its views were committed;
       release run signoff-8 was stopped at detailed routing when its
       placement had mirrored two cells otherwise; release run signoff-9
       (commit 5da9acd, ordered mirroring) started 35 minutes into a
       session, ran for 2 hours 14 minutes with nothing beside it but
       three one-minute database dumps on one thread, and released 1.3

Compact derivative 1.4
----------------------

A review of the plan for the compact derivative, 1.1's function with
``IN_FLIGHT`` at 12 in an outline of its own with spare cells, found four
faults. Their fixes follow.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A spare flip-flop with a tied clock stops the stitch stage, which
       follows every scan flop's clock back to a port. One hung on the tree
       only after stitching has an open clock there, and a ``dont_touch``
       flop stops the tree builder (ODB-0370).
     - high
     - The spare flops are clocked when they are created, from the
       nearest clock gate on ``clk`` that is off in the idle window (never
       the macro gate). ``SCAN_SKIP = spare_*`` keeps them off the chains,
       and ``dont_touch`` goes on the spare gates and tie cells only.
     - run spares-1 (stitching leaves 72 spare flops off the chains, the
       tree takes them without ODB-0370); run if12-1 (the same on the
       derivative, ``clk`` spread 43.0 ps); run if12-2 (scan shift through
       all eight chains with the spare flops off them, idle power 9.7%)
   * - C2
     - The testbench opens its case files by a fixed path, so the
       derivative would replay the depth-16 files, whose redirects to tags
       12 to 15 are ignored at a depth of 12.
     - high
     - The case files at depth 12 are generated into ``tests/cases/if12/``
       by ``model/gen_cases.py``, and that folder is one of the values that
       the derivative's testbench patch changes.
     - run if12-bench-1 (bench 16 of 16, 12 of 16 without the patch);
       ``make if12-cases-check`` in CI
   * - C3
     - No cluster outside a block-table bank's channel reaches the
       channel's taps and repair buffers within 25 um.
     - medium
     - Each of the two block-table channels gets one small cluster at
       mid-height, and the 25 um rule is measured over every standard
       cell.
     - ``make spare-coverage`` (run spares-1: fails with the west
       channel's cluster removed, worst 37.95 um); run if12-2 (44,398 cells
       of the swapped block, the farthest 19.79 um from its cluster)
   * - C4
     - 1.0's west pins spread evenly over the shorter edge put AHB pins
       beside block-table bank 0 and move ``clk`` off the middle.
     - medium
     - ``flow/pins_map.tcl`` keeps 1.0's groups, pitch and order, and moves
       each west group with the bank end, die middle or corner that it
       faces.
     - ``make check`` on the derivative (AHB pins clear of bank 0, ``clk``
       at y 62.41 against the middle at 60.48, run if12-1); sign-off's
       ``frozen``, ports and pin order against 1.0's placed database (2 of
       2 items, runs if12-1 and if12-2)
