Tuskegee-CIIP design review
===========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later from the same two
documents. The implementation was reviewed a third time. Each finding below was worked through as a concrete case. The
table gives the case, its severity, the fix that the specification and RTL
carry, and the bench run or sign-off check that covers it. Bench runs are
named by their ``+test`` value and are described in the testbench's own
README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Scan flops have no reset pin, so the stream handshakes stay open for
       up to three edges after ``rst_n`` falls, and beats of an abandoned CU
       could leave on ``pred_data``.
     - High
     - The ready and valid outputs are registered and cleared by the
       synchronized reset within three edges. Beats taken in that window are
       dropped with the work in flight, and no further beat of an abandoned
       CU leaves. The first plan's AND with the ``rst_n`` pin was replaced by
       second-review case S3.
     - ``core_reset``
   * - R2
     - With ``hresetn`` synchronized, AHB transfers in the first two cycles
       after its release are lost with OKAY.
     - High
     - ``hresetn`` is the register block's synchronous reset with no
       synchronizer.
     - ``fabric_reset``
   * - R3
     - A unit whose clock gate is closed (``pred_ready`` low) gets no edge
       during a short ``rst_n`` pulse and keeps a stale beat.
     - High
     - The synchronized reset is ORed into every clock gate's enable.
     - ``core_reset`` with ``pred_ready`` held low, gate-level runs from
       random starts, the four-state run after reset
   * - R4
     - After ``rst_n`` alone the core's configuration returns to defaults
       while the registers keep the written value.
     - Medium
     - The core reports that it needs its configuration, the register block
       sends the whole register, and ``cmd_ready`` stays 0 until it lands.
     - ``core_reset`` (written configuration, reset, next CU checked)
   * - R5
     - A ``CU_DONE`` read sent to the core hangs AHB when the core enters
       reset.
     - Medium
     - A pending core request ends with ERROR when the core reports reset.
     - ``core_reset`` (reset during a ``CU_DONE`` read)
   * - R6
     - A one-mode command fuses with an empty second entry.
     - Medium
     - The second entry has a valid bit, set only by a second mode.
     - ``weights`` and ``random_a``
   * - R7
     - The tap window cannot feed planar, DC or long negative projections,
       and template planar and DC were undefined.
     - High
     - Projected lines are built per mode one mode ahead, planar corners
       come from broadcast registers, DC is summed while references load,
       and the specification defines planar and DC on the template.
     - ``intra``
   * - R8
     - The 8x8 reconstruction loop could not close in 72 cycles through the
       single-port reorder memories.
     - High
     - 8-wide CUs reorder in a two-tile register buffer, and a CU starts on
       the template part of its neighbor set.
     - ``workload`` (figures ``block_period_cycles`` and ``latency_cycles``)
   * - R9
     - The blend weight needed a second division and was late.
     - Low
     - ``w`` comes from six parallel compares in one cycle.
     - ``weights`` (each threshold, one below and one above)
   * - R10
     - Scan-shift hold is never repaired when the flow fixes ``scan_en``.
     - Medium
     - The flow's constraints leave ``scan_en`` free, and only the sign-off
       modes set it. Chains are ordered by clock gate.
     - Sign-off hold in ``shift`` at the fast corner, scan shift simulation
   * - R11
     - The 60 ps skew cap still lets port registers sit 75 ps from the mean
       arrival, against sign-off's 5% of the period.
     - Medium
     - Port registers sit on balanced branches within 25 ps of the mean.
     - Sign-off clocks check and the project's clock script
   * - R12
     - The plan implied that ``fakeram7_64x256`` has no views.
     - Low
     - The kit's LEF and Liberty are used, and the project writes only the
       simulation model.
     - Sign-off macros check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A ``rst_n`` pulse of 2 ns falls between two ``hclk`` edges. The core
       resets and waits for its configuration, but the register block never
       sees the reset and sends nothing, so ``cmd_ready`` stays 0 for good.
     - High
     - Core reset sets a configuration-needed level that holds until the
       configuration lands. The register block synchronizes the level, ends
       any pending core request with ERROR, and sends the configuration while
       it is set.
     - ``core_reset`` (three-cycle pulse)
   * - S2
     - Without wide-angle mapping, an 8x64 CU in mode 66 reads the above line
       up to index 72, but the line lengths were never given.
     - Medium
     - Each luma line carries ``W + H`` samples after its corner, each
       template line ``W + H + 4``, and a read past the end returns the last
       sample.
     - ``intra`` (mode 66 on 8x64, mode 2 on 64x8)
   * - S3
     - ANDing the ready outputs with the asynchronous ``rst_n`` pin lets them
       fall inside the partner's setup window.
     - Medium
     - The outputs are registered and cleared by the synchronized reset, so
       they fall at a clock edge.
     - ``core_reset``
   * - S4
     - After a core-only reset the streams can resume in the middle of a
       command or packet.
     - Medium
     - Partners restart at unit boundaries. The first command beat carries a
       marker bit, and a stray second beat is dropped.
     - ``core_reset`` (stray second beat, restart)

Third review
------------

The implementation at commit 76209bc, layout r11, was reviewed against the same two
documents and the project's own. The table gives its findings F2 to F8, which concern
the hand-off views, the documents and the bench; none changed the RTL. The whole
sign-off runs that followed are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F2
     - The abstract merges the grid's M7 via pads into full-width M7 bars, which
       would block the chip's M7 routes over the array.
     - High
     - The view script writes each pad as its own small shape (4,997 pads).
     - ``make check-views`` (abstract rules)
   * - F3
     - The timing models were compared with the block at one input slew and
       4 fF only.
     - Medium
     - Every port arc is compared at nine points of the models' own ranges at
       SS, TT and FF. The first such run found the output arcs up to 52 ps off,
       since the port buffers stood up to 48 um from their pins; they now stand
       at their pins (layout r13), and the output tables end at 32 fF.
     - ``make check-views``, ``make check-views-fault``
   * - F4
     - The README's clock and scan figures came from an older layout.
     - Low
     - Every figure of the README and the floorplan and clocking guide names
       the layout or run it comes from.
     - Documents
   * - F5
     - The README's picture showed an older layout.
     - Low
     - ``make routed-image`` draws the current layout with the macros named.
     - Documents
   * - F6
     - Both mode constraints said that ``rst_n`` gates the stream handshakes
       from its pin, which is no longer true.
     - Low
     - The comments say that ``rst_n`` reaches only the reset synchronizer, and
       the specification states that a core reset needs ``clk`` running.
     - ``core_reset`` (``rst_n`` with ``clk`` stopped), ``make sim-reset-fault``
   * - F7
     - Mutant ``copy_ok[1]`` stuck at 1 in the scheduler survives, and no run
       checks it.
     - Medium
     - The stimulus that would reach it was worked through; at 16 lanes the
       mutant changes only when beats leave, which no check from the
       specification can see. Listed as a known weakness.
     - The testbench's README, section Known weaknesses
   * - F8
     - The README gave the starting utilization as both 61% and 62%.
     - Low
     - The floorplan and clocking guide defines it once, as 62%.
     - Documents

Review of release 1.0
---------------------

Release 1.0 (commit 4084c07, layout r13) was reviewed as delivered. The table gives its
findings F10 and F11, which concern the hand-off constraints and the run table; neither
changed the RTL or the layout. Both are closed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F10
     - The hand-off constraints that ``make views`` writes were copies of the
       project's, which source a file of the sign-off install to find the
       reference pin of every port delay, so a chip team without that install
       cannot read them.
     - High
     - ``make views`` writes stand-alone constraints with each reference pin
       written out, found on the routed block as the sign-off command finds
       it.
     - ``make check-handoff-sdc`` (port slacks against the sign-off run
       within 1 ps), ``make check-handoff-sdc-fault``
   * - F11
     - The run table lacked run r9 and the whole sign-off runs s1 to s6.
     - Low
     - Each has its row, with the figures of its record.
     - ``runs/runs.csv``

Review of the 1.6 GHz speed grade plan
--------------------------------------

The plan for the 1.6 GHz speed grade (the floorplan and clocking guide, section
The 1.6 GHz speed grade) was reviewed against the requirements before its
layout was made. The table gives its findings G1 to G5 and their cover in
release 1.2. How the grade was then built is in the records of runs a1 and g1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The reconstruction loop ties the block period to the latency one for
       one (53 and 72.0 cycles in the bench's ``workload`` run, 8x8 CUs with
       eight modes that all fuse), so an RTL change that adds a cycle
       between the command and the first blended sample takes the period
       past 72.
     - High
     - An RTL change may only move logic between existing stages or add a
       stage off that path; the bench on any patched copy must still measure
       at most 56 and 72 cycles. The grade needed no RTL change.
     - The grade's bench figures ``bench_latency_cycles`` and
       ``bench_block_period_cycles`` under its goals
       (``signoff/ciip_1g6.toml``)
   * - G2
     - The M8 and M9 straps are the block's supply pins and M7 holds only their
       via pads under the chip's routes; a grid change there breaks the
       drop-in fit.
     - High
     - The grid from M7 up is r13's and the grade's frozen table keeps it, with
       the pins, pin order and outline. The grade keeps the whole grid of
       release 1.1.
     - The grade's ``frozen`` check against r13's final DEF (layers M7, M8,
       M9, V6, V7, V8)
   * - G3
     - r13 has 106,863 synthesized cells against the 110,000 that sign-off fits
       on these machines; a synthesis at 625 ps would use the headroom and
       raise utilization in the fixed die.
     - High
     - r13 was timed at 625 ps first; synthesis is tightened only where it
       pays. The trial at 625 ps gave 110,119 cells and was not needed, so the
       grade keeps release 1.1's synthesis.
     - Runs a1 and t1; the grade's sign-off ``size`` check; the utilization in
       run g1
   * - G4
     - The SLVT share was not derived from the drop margin.
     - Low
     - The plan derives it from r13's power at TT (1.44 mW of leakage in
       99.5 mW): the drop is estimated near 2.6% at 20% SLVT. The grade uses
       10.44%.
     - The grade's sign-off ``power`` and ``ir`` checks
   * - G5
     - The timing gap was misstated; the plan spent SLVT first on paths that
       were thought to be SLVT already.
     - Medium
     - The plan sizes the gap both ways and chooses levers per class from the
       analysis of r13 at 625 ps. That analysis found -25.05 ps with r13's
       cells and -66.6 ps in LVT, but 55 of the 65 worst paths with no SLVT
       cell, so SLVT on those paths closed every class.
     - Run a1; the grade's placed-and-routed slack at SS (runs g1 and the
       grade's whole sign-off)

Review of the low-power grade plan
----------------------------------

The plan for the low-power grade (the floorplan and clocking guide, section The
low-power grade) was reviewed against the requirements, the released documents
and the sign-off command's help before its layout was made, and the power goal
was tightened from 90.0 to 80.0 mW with it. The table gives its findings P1 to P5 and their cover in
release 1.3, and the two faults F12 and F13 that a reading of release 1.2 found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The kit's SRAM views charge 1.345 pJ on each clock edge whatever the
       chip enable, so each macro draws 4.04 mW while its clock runs, and
       trimming accesses saves about 1.5 mW, not the 41.9 mW first counted.
       The idle reorder pair alone draws 8.1 mW.
     - High
     - Each wrapper gates its macro's clock with the access that the macro
       samples at the next edge (``read | write``). The breakdown counts the
       accesses of each macro per CU and estimates 34.1 mW.
     - Run p1 (breakdown of release 1.1) and the grade's power by macro in its
       sign-off run; sign-off's ``power`` check with the ``power_mw`` goal
       (``signoff/ciip_lp.toml``)
   * - P2
     - A gate inferred below each unit gate adds an ICG in series, about
       50 ps, so insertion nears 356 ps with SLVT clock cells and 418 ps with
       LVT ones, and ungated sinks need the same padding or skew nears 89 ps.
     - High
     - One gate level between the root and any register or macro. The SRAM
       gates and the read-register gates sit on the root clock, as their
       wrappers did, and the SRAM gates take the place of r13's SRAM clock
       buffers. The tree keeps r13's buffer list and SLVT clock cells, and
       downsizing leaves the clock cells alone.
     - The grade's clock figures at SS, TT and FF (``make lp-own-checks``:
       insertion at most 380 ps, skew at most 60 ps, port registers within
       25 ps) and sign-off's ``clocks`` check
   * - P3
     - Enables fed by stream valids lose a gate delay below a second gate, and
       a port valid can be neither computed early nor registered.
     - Medium
     - The gates of ports' enables (command queue, inter writer, neighbor
       writer) keep release 1.1's unit gates and terms. Every enable is timed
       at its placed gate's clock arrival.
     - ``make lp-gate-enables`` (enable slack of every gate at SS on the
       routed layout, with the ports in its cone), ``make
       lp-gate-enables-fault``, and sign-off's ``slack`` check
   * - P4
     - The cycle rule protected the latency but not the block period, which
       has no margin on the reconstruction loop: 8x8 CUs with eight modes
       that all fuse run at 72.0 cycles.
     - High
     - No patch adds a cycle on the loop (neighbor port, writer, template
       resident, CU start, first and fourth luma beats, decoder delay) or
       from command to first sample. The SRAM gates open on the access's own
       cycle and the read gates on the read's next cycle, as the read
       registers loaded before.
     - The bench's ``workload`` run on the grade's copy (53 and 72.0 cycles)
       under its goals; the grade's ``bench`` check
   * - P5
     - A threshold swap for power gains about 0.04 mW and spends setup
       margin.
     - Low
     - No cell changes flavor for power, and only the swap for setup gives
       cells SLVT twins. Downsizing after routing keeps each cell's flavor and
       leaves the clock tree's cells alone (run l2).
     - The grade's SLVT share (``make lp-own-checks``) and setup at SS in
       its sign-off run
   * - F12
     - The make files grepped the synthesis tool's own message id, and two
       run records quoted its log lines and the layout tool's command line.
     - Low
     - The summary grep is a make function and the log lines an excerpt in
       ``tools/``. The records give make targets and speak of the synthesis
       log.
     - ``tools/README.rst``, runs t1 and a1
   * - F13
     - The review of the 1.6 GHz grade cited a document that is not in the
       repository.
     - Low
     - It cites the floorplan and clocking guide's section on the grade, and
       the low-power grade's plan has a section of its own in that guide.
     - The floorplan and clocking guide, sections The 1.6 GHz speed grade and
       The low-power grade
