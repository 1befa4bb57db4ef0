==============================
GimbalRing-SSW Design Review
==============================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it, and the plan was corrected where a case failed. Each finding is
given in the following table with its failing case, its severity, the fix and
the test or run that covers it. Testbench runs are named by their ``+test``
name.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four joints of the macro row had no gap, so the met3 port-0 control
       pins on the west edge of ``u_terr0``, ``u_rerr0``, ``u_terr1`` and
       ``u_sched1`` could not be reached, and four macros' port 1 could not be
       tied. The macros block met1 to met4.
     - Serious
     - Orientations alternate R0 and MY. Port-0 edges share 70 um channels,
       port-1 edges share 30 um tie gaps, with 40 um end channels and a
       180 um centre channel.
     - Floorplan check of every pin edge against its gap, global route with no
       overflow at any macro
   * - R2
     - A reset of ``rst_rclkN_n`` alone moved the write pointer from Gray 0111
       to 0000, three bits at once, so the core side read 11 stale words and
       logged a false overflow. The error toggle gave a false event the same
       way.
     - Serious
     - Both sides of each lane's buffer, its pointer synchronizers and its
       toggle synchronizer are reset by ``rst_rclkN_n`` AND ``rst_core_n``,
       asserted asynchronously and released per domain.
     - ``lane_reset``, ``core_reset``
   * - R3
     - A missed or false mark on one lane made the pair combiner add lane 0's
       wedge k to lane 1's wedge k+1, and all later wedges stayed one off.
     - Serious
     - Results carry their wedge stamp. A result waits ``DESKEW_DEPTH`` + 2
       cycles for its partner and is then dropped with ``PAIR_LONE``, and the
       sequencer coasts over the wedge.
     - ``sync_marks``
   * - R4
     - A core reset 0.3 ns after a rising edge of axi_clk cleared the divider
       asynchronously and left a 0.3 ns high phase that only some branches of
       the tree passed.
     - Serious
     - The divider starts and stops synchronously, axi_clk stays low during a
       core reset, and the outcome of a transfer that meets it is specified.
     - ``core_reset``, four-state reset simulation
   * - R5
     - Two wedges with identical pin timing could be stamped 12.5 ns (3.9
       samples) apart by the crossing, and that noise entered the timing
       error, the filter and the next track.
     - Serious
     - Each lane locates the mark in its own sample count, and the timing
       error uses the counts and the burst phase. The core stamp is used only
       for pairing and write-gate timing.
     - ``phase_invariance``
   * - R6
     - With the result FIFO full, ``res_ready`` held low delayed the next
       phase code without bound.
     - Serious
     - The link drops whole packets and counts them, and never stalls the
       datapath. The turnaround bound has no exclusion.
     - ``backpressure``
   * - R7
     - The unit sizes summed to 33,900 cells at depth 16, and the deskew range
       moves only about 3,500, so the planned 38,000 cells could not be
       reached.
     - Serious
     - Unit sizes are synthesized cells, placement growth of about 12% is
       budgeted, and an off-size design corrects the planned size without
       added logic.
     - First synthesis and first placement, cell counts in the run table.
       The first synthesis gave 99,162 cells at depth 16, far above the plan,
       so ``DESKEW_DEPTH`` is 8 and the specification's planned size is
       corrected to about 96,000 synthesized cells (specification, section
       7.8).
   * - R8
     - The outline left out the taps (about 44,000 um2), which gave 47.0%
       utilization instead of 46%.
     - Minor
     - The core is sized with taps, about 4,150 x 1,040 um.
     - Utilization check on the placed design
   * - R9
     - The turnaround budget gave the elastic buffer 5 cycles against a worst
       case of 6 to 7 at 70 MHz and left out the pair wait of about 2 cycles.
     - Minor
     - The budget is 63 cycles at depth 16 and 71 at depth 24, from the
       earlier lane of a pair at 70 MHz.
     - ``workload`` (``turnaround_cycles``)
   * - R10
     - A wedge missed by both readers of a pair gives no result and starts no
       pair timeout, so the sequencer would not learn of it and the wedge
       index would slip by one for the rest of the track.
     - Serious
     - The write sequencer raises a miss when no measurement is accepted
       within ``TIMEOUT`` of the expected stamp E, once per wedge slot.
     - ``sync_marks``
   * - R11
     - A missed wedge left its current-track history entry unwritten, so it
       still held the error from two tracks earlier, and the filter used it on
       the next track.
     - Serious
     - A coasting wedge writes 0 to both of its current-track history
       entries.
     - ``track_wrap``
   * - R12
     - A lane reset alone cleared the core-side read logic asynchronously while
       other core logic sampled it.
     - Serious
     - The lane reset's assertion is synchronized into core_clk, and every
       rclk-to-core crossing of the lane has a third synchronizer stage, so
       the core side is in reset before a changed value is used.
     - ``lane_reset`` for function. Zero-delay simulation cannot show the
       metastable case, so the structure is checked by the sign-off crossing
       check.
   * - R13
     - A lane reset restarts that lane's sample count, so a timing-error
       reference taken before it gives a meaningless timing error on the next
       wedge, which then enters the filter history. In release 1.3's RTL a
       measurement made before a reset and accepted after it became the
       reference, so the next wedge had ``te_valid`` 1 and te -32768, and a
       wedge whose results had left the demodulator was missed while
       ``lane_rst_n`` was low.
     - Serious
     - Results carry whether their samples came before a lane reset of the
       pair. The reset marks the reference invalid when it reaches the core
       side. A wedge whose results had left the lane's demodulator by then
       is measured and accepted. A measurement from before the reset that
       the sequencer accepts after that has te = 0 and ``te_valid`` = 0 and
       does not become the reference. The first measurement made from
       samples after the reset also has ``te_valid`` = 0, and its acceptance
       makes the reference valid again.
     - ``lane_reset``, ``lane_reset_accept1`` and ``lane_reset_accept2``
       (reset while a measurement waits for acceptance),
       ``lane_reset_burst1`` and ``lane_reset_burst2`` (reset before the
       burst-A result reaches the error calculator), ``lane_reset_result1``
       to ``lane_reset_result3`` (reset after both results left the
       demodulators)
   * - R14
     - The CORDIC ran two iterations a cycle, each a variable shift and a 24-bit
       addition, so two dependent adders and two shifters fell in one cycle.
       Synthesized at ss_100C_1v60 with delay-driven mapping and ideal clocks it
       missed 12.5 ns by about 3 ns.
     - Serious
     - The 16 iterations are unrolled into 16 pipeline stages with fixed
       shifts, one vector a cycle. A request waits at most one cycle behind
       the other actuator, and the turnaround budget becomes 64 cycles at
       depth 16 and 72 at depth 24.
     - Placed timing at ss, and ``workload`` for the turnaround figure.
   * - R15
     - A lane reset pulse shorter than a core_clk period could fall between two
       core_clk edges, so the rclk side was reset and the core side was not.
       Released two rclkN edges after a short pulse, the rclk side's
       read-pointer synchronizer could also sample the read pointer before
       the core-side reset cleared it. With 4 ns on every crossing, 44 of
       200 pulses of 2 ns read the old pointer as a full buffer, raised
       ``EB_OVERFLOW`` and dropped a word.
     - Serious
     - The core-side lane reset samples the rclk side's own synchronized
       reset, which stays low for at least one rclk period. The Gray read
       pointer is cleared by the rclk-side reset itself, so the rclk side
       cannot sample the old pointer after a pulse shorter than the
       core-side synchronizer's delay.
     - ``lane_reset`` for function, and the lane reset pulse simulation
       (``scripts/lane_reset_pulse_sim.sh``), 375 pulses of 1 to 20 ns with
       2 and 4 ns on every crossing

2 Floorplan Round
=================

The first routed layout (run r07) showed that the macro row across the middle
of the strip is a wall for signals, since the macros block met1 to met4 and
signals may use no other layer. The row was moved to the south edge of the
core with port 0 facing north, core_clk was moved to the centre of the north
edge, and the divider became a clock gate. The changed floorplan and clock plan
were reviewed in the same way, against the macro LEFs and the figures of run
r07. The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The divider register's clock-to-output, its clock buffer and the
       shift-mode mux put about 1.46 ns at ss in front of the axi_clk tree. An
       axi_clk register 2.1 mm from the clock pin is then reached at about
       4.0 ns, beyond the 3.5 ns insertion limit and 1.46 ns after the
       core_clk registers beside it. Run r07 measured 9.385 ns of insertion
       and 2.228 ns of skew for axi_clk at ss.
     - Serious
     - The divider is a clock gate on core_clk whose enable toggles every
       core cycle and which ``scan_en`` holds open in shift mode. axi_clk is
       then a branch of the core_clk tree with one gate's delay, high for
       6.25 ns in every 25 ns.
     - Clock report at every corner on routed parasitics, four-state reset
       simulation, ``core_reset``
   * - R17
     - With the macros on the south edge the logic lies in the northern
       700 um of the core. From a clock pin at the centre of the south edge
       the farthest gated sinks (the deskew lines of lanes 0 and 3) are about
       2.9 to 3.2 mm away, which takes 3.1 to 3.3 ns of ideal tree before any
       branch, gate or leaf level. A wider trunk rule saves only about 25 ps,
       because each stage is limited by its buffer.
     - Serious
     - core_clk enters at the centre of the north edge, between the pin
       groups of lanes 1 and 2, so that the farthest sinks are about 2.6 mm
       away (about 3.3 ns with a branch, a gate and a leaf level). Clock gates
       stay one level deep, and the deskew lines of the end lanes are left
       ungated if their gates would take the worst sinks past 3.5 ns.
     - Clock report at every corner on routed parasitics
   * - R18
     - The floorplan check's pin facts did not match the macro LEFs. The
       256x32 macro's ``clk0`` is on its R0 south edge, not its west edge, and
       two ``addr1`` pins of each 512x32 macro and four of each 256x32 macro
       are on the south edge beside port 0's pins, so after the MX and R180
       turns they face the logic band and are tied from it. The power-grid
       script and the sign-off's supply feed points still followed the old
       outline.
     - Minor
     - The memory section of the specification states these pins. The
       floorplan check, the grid and the feed points follow the new outline.
     - Floorplan check and its fault case, grid check, global route with no
       overflow at any macro

3 Cases Found in the Floorplan Trials
=====================================

Trials of the new floorplan through placement, the clock tree and global
routing (run r10) raised the cases in the following table. They were fixed in
the flow, not in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The row cut's halo was taken from the planned 5 um, but the 512x32
       macros stand 8.08 um above the core edge to meet the top-edge rule. A
       row 5.36 um below them survived, with 199 taps under the macros and
       four in the tie gaps, and legalization stopped (DPL-0004).
     - Minor
     - The halo is the deepest macro's real height above the core edge, and
       each tie gap is blocked up to its higher neighbour's top.
     - Floorplan check (south strip, tie gaps)
   * - R20
     - With level balancing, the tree builder strung twelve delay buffers
       ahead of the divider gate and six behind it. axi_clk registers were
       reached at 6.4 to 14.3 ns at ss, and core_clk setup was -2.19 ns
       before repair.
     - Serious
     - Level balancing is off, the divider gate hangs on a tap buffer of the
       core_clk root, and early gates are trimmed by the flow.
     - Clock report at every corner on routed parasitics
   * - R21
     - ``u_sched0`` and ``u_sched1`` lie 325 and 564 um from the nearest
       leaf of the core_clk tree, since no registers stand above the east
       end of the row. A leaf driving that stub gives a slow clock edge at
       the macro.
     - Minor
     - Every SRAM clock pin gets a clkbuf_16 of its own beside the pin, fed
       from the net above its nearest leaf.
     - Clock report, sign-off clock slew
   * - R22
     - Port 1's clock follows port 0's so that no macro pin is unclocked in
       timing. After the MX and R180 turns, ``clk1`` faces the strip between
       the macro and the south edge, where no cell can stand, so the clock
       route runs round the macro into the strip.
     - Minor
     - The strip has no rows and is kept free for port 1's ties and clock.
       Replaced by R37, which ties ``clk1`` high.
     - Global route with no overflow, detailed routing with no markers

4 Cases Found in the Release Run
================================

The release run r11 and the trials on its databases (run r12) raised the
cases in the following table. They were fixed in the flow and the RTL, and
run r13 is the first to carry every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - The flow estimated wires with the technology LEF's RC of met2 and
       met4, which is about 0.08 fF/um against 0.19 fF/um in the kit's
       maximum-RC extraction. Placement, the tree and repair were sized on
       it: r11's global-route estimate was -0.09 ns, extracted -2.85 ns.
     - Serious
     - Per-layer and per-net-kind RC fitted to r11's extraction at each
       corner (scripts/rc_fit.py) is used by every stage.
     - r11's layout estimated with the fit: -2.84 ns; run r13
   * - R24
     - Each rclk mux's shift-mode tap buffer stood at the mux and took its
       input from a trunk net up to 2 mm away, so the func-mode trunk net
       ``clknet_1_1_0_core_clk_regs`` carried 0.65 pF of wire to the lanes.
     - Serious
     - The tap is a chain of clkbuf_8 whose first buffer stands beside the
       trunk net's driver.
     - Clock report and sign-off clocks in run r13
   * - R25
     - Counting each clock gate's own tree as insertion delay, the tree
       builder balanced every branch to the latest gated one with 131 delay
       buffers, seven clkbuf_16 (1.7 ns) of them ahead of every free
       core_clk register.
     - Serious
     - Gates are plain sinks of the tree (``-no_insertion_delay``), and
       early gates are trimmed by the flow.
     - Clock report in run r13
   * - R26
     - One clock gate clocked a lane's whole deskew line (205 registers), so
       the builder put three buffer levels under it, and the end lanes' lines
       were the latest core_clk sinks (5.64 ns against 3.51 ns for the
       earliest on r11's placement).
     - Serious
     - Each deskew stage has a gate of its own for its 25 registers.
     - Testbench (all runs, and the lane-lead pattern of ``sync_marks`` for
       the last stages of lanes 1 and 3), clock report in run r13
   * - R27
     - The result link's output register copied the head packet slot every
       cycle, and the slots are never reset, so ``res_data`` showed unwritten
       slot bits while ``res_valid`` was low. The sign-off's RTL comparison
       found 9 differences in cycle 1 of its random runs.
     - Minor
     - The packet slots are cleared by the core reset. Loading zero into
       ``res_data`` while no word is valid put ``res_ready`` one gate deeper
       into the output register's input and missed setup by 0.63 ns at
       placement in run r12.
     - Testbench (all runs), sign-off rtl check in run r13

5 Cases Found in Run r13
========================

Run r13 and the trials on its databases (run r14's record, section 1) raised
the cases in the following table. Run r14 is the first to carry their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - 6,019 of 11,612 clock pins had an edge over 150 ps at tt. Gates drove
       up to 30 registers straight (2,187 pins, sdlclkp_4 with 8 to 15
       registers at 236 ps median), clkbuf_16 leaves with 24 to 31
       registers sat at the limit (3,844 pins), and each SRAM's ``clk1``,
       in the strip beyond the macro, hung on a leaf with up to 32
       registers (0.55 ns).
     - Serious
     - Leaf clusters of at most 16 registers within 60 um, a level of
       clkbuf_16 leaves under each small gate, a buffer for every SRAM
       clock pin, and leaf buffers for clock pins still over 0.18 ns at ss.
     - Sign-off clocks check in run r14 (passes)
   * - R29
     - 139 nets broke an antenna rule on the routed wires, up to 18 times
       the ratio on met3, although the check on the global route had passed
       all but one. Diodes went in before detailed routing only.
     - Serious
     - Repair after detailed routing in the route stage's own session,
       in up to three rounds, with decap placed afterwards.
     - Sign-off antenna check in run r14 (1 net left)
   * - R30
     - The route stage's repair_design worked to the limits on the
       global-route estimate, and extraction came up to 21% over it (218
       slew pins at ss, 18 capacitance pins, SRAM ``dout0`` at tt).
     - Minor
     - Repair keeps 50% slew and 30% capacitance margin.
     - Sign-off electrical check in run r14

6 Cases Found in Run r14
========================

Run r14 and the trials on its databases (run r15's record, section 1) raised
the cases in the following table. Run r15 is the first to carry their fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - Small misses were left on the routed layout (setup -0.324 ns at ss on
       one SRAM read path, shift-mode hold -0.060 ns at ff, one antenna
       net), and the ECO stage that should repair them stopped in detailed
       routing: DRT-1231 on untouched reset pins, and once those nets lost
       their wires too, 2,419 markers that 64 iterations did not remove.
     - Serious
     - The ECO repairs the routed database in functional mode and then in
       shift mode, legalizes only new and resized cells, and routes the
       whole block again from its guides, followed by antenna rounds and
       decap. Fill, sign-off and hand-off take its database.
     - Sign-off slack and antenna checks in run r15
   * - R32
     - Shift-mode hold repair, which times the Gray pointers and their
       first synchronizer stage under one test clock, put a 1.26 ns delay
       cell on three bits of two write pointers and none on the fourth,
       giving 1.2 ns of bit-to-bit skew in functional mode.
     - Serious
     - After each shift-mode hold repair every bit of a pointer bus gets the
       delay cells of its slowest bit (``flow/gray_equalize.tcl``).
     - Gray-bus report in run r15

7 Clock Plan Revision after Run r15
===================================

The plan's clock tree was revised after run r15, whose core_clk tree missed
its targets by four patches of one construction, and the revision was
reviewed with the cases R33 to R37. The cases in the following table also
include those that this work raised. Run r17 is the first full run that
carries every fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R33
     - A copy of sdlclkp_4 with 16 registers (about 39 fF of clock pins
       and 20 to 30 fF of wire) takes about 0.55 ns at ss with an edge near
       0.2 ns at tt, against about 0.35 ns for a clkbuf_16 leaf, so gated
       registers arrived about 0.2 ns after free ones at equal depth.
     - Serious
     - Every leaf driver is an sdlclkp_4 with at most 8 registers within
       80 um. Gates of the RTL are copied beside each cluster and keep the
       original's GATE and SCE nets, and free clusters get the same cell
       with GATE tied high.
     - Own clock report with levels per sink, gated and free apart (r16
       trials: every sink at level 8, gated median 3.16 ns against 3.19 ns
       free at ss), sign-off clock slew at tt in run r17
   * - R34
     - The trunk stages and the tap fan-out were under-budgeted. One
       clkbuf_16 keeps a 150 ps edge at tt only up to about 0.13 pF, and a
       tap with about 20 leaf drivers carries 150 fF of inputs before any
       wire.
     - Serious
     - The level budget of the specification (section 7.5,
       ``scripts/clock_budget.py``) counts a branch level under each tap,
       drives each half of the trunk with two clkbuf_16 on one net, and
       gives the floor as 3.26 ns at ss for the farthest sink.
     - Budget against the own clock report (r16 trials: trunk within the
       budget at the sixteenths, taps and branches about 0.3 ns over, 3.642
       ns at ss), clock report in run r17
   * - R35
     - The register port's write-address, write-data, read-address and
       configuration groups were gated on axi_clk, so their registers passed
       the divider's gate and then their own, and arrived about 0.55 ns
       after the free core_clk registers (r15: these request registers were
       the latest core_clk sinks).
     - Serious
     - The 14 gates sit on core_clk, each with its group's enable ANDed
       with ``axi_phase`` in ``phase_clock_gate``, and axi_clk is generated
       on every copy of these gates and of the divider. Enables launched by
       axi_clk take a two-cycle setup into the gates, backed by the
       testbench's check that ``axi_phase`` alternates.
     - Testbench (all runs give the same logs as before the change), own
       clock report for axi_clk and hold between core_clk and axi_clk at ff
       in run r17
   * - R36
     - The CORDIC, timebase and result link sit where the trunk first
       divides, so neighbours there shared only the port buffer, and the 5%
       derates on about 3 ns of unshared insertion cost about 0.3 ns at ss
       and 0.14 ns of hold at ff.
     - Serious
     - At the first split every unit goes whole to the side that holds most
       of its leaves. At the quarter splits only the column next to the
       split follows its unit, because whole units there gave one tap
       0.33 pF and a 1.1 ns edge.
     - Setup at ss and hold at ff in run r17 (a check of paths within the
       centre units with the common path reported has not been run)
   * - R37
     - Port 1's ``clk1`` followed port 0's clock (R22) although ``csb1`` is
       tied high. The macro registers ``csb1`` on ``clk1`` and drives its
       word-line enable from the low phase of the clock, so a clock held low
       could leave a word line on from power-up.
     - Serious
     - ``clk1`` is tied high with ``csb1``, which holds ``wl_en1`` and
       ``s_en1`` off (specification, section 5, from the macro's netlist).
       The clock round the macro is gone.
     - Sign-off constrained and structure checks, ``make ci-flow``, run r17
   * - R38
     - With the phase gates in place, a mutant that inverts the phase AND of
       the read-address gate survived, because the bench master kept the
       address on the bus after the handshake.
     - Minor
     - The bench master drives the inverse of the address and data once
       they are taken, which the AXI protocol allows while valid is low.
     - Mutant check (caught in three runs)
   * - R39
     - Lanes 1 and 3 leading their pairs by 8 core cycles were driven only
       by an extra bench, which the sign-off does not count at a release, so
       the mutant that inverts lane 1's last deskew gate enable survived
       there.
     - Minor
     - The lane-lead pattern is part of the ``sync_marks`` run, within the
       twelve runs of the design's bench, and the extra bench is gone.
     - Mutant check (caught by ``sync_marks``)
   * - R40
     - With the divider copied at the leaves, a two-corner session gives the
       fast corner the slow latency up to each copy, and the tree stage's
       hold repair padded 138 core_clk-to-axi_clk endpoints for a 1.8 ns
       miss that single-corner timing does not show.
     - Minor
     - The tree and route sessions leave hold from core_clk into axi_clk to
       the sign-off's single-corner timing, as the ECO already did.
     - Sign-off hold at ff in run r17

8 Cases Raised by Run r18
=========================

Run r18's sign-off (runs/r18_release_signoff.rst) raised the cases in the
following table. Run r21 is the first full run that carries R41 to R43.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R41
     - A scan path from a lockup latch on axi_clk into lane 1's write
       pointer missed setup by 3.133 ns at ss, because the constraints
       bounded only core_clk to each rclk and left axi_clk's crossings into
       the lanes unbounded.
     - Serious
     - The functional-mode constraints bound axi_clk to and from each rclk
       like core_clk (8 ns of datapath, latency ignored, hold false): its
       only paths to and from rclkN are such idle scan paths.
     - Sign-off slack and crossings checks in run r21
   * - R42
     - The copies of each clock gate shared their original's scan-enable
       net, which then ran across the band: 57 SCE pins over the 1.5 ns
       slew limit at ss after extraction (up to 1.751 ns), while every
       repair round had estimated them under it.
     - Serious
     - The tree stage builds a scan-enable tree under each such net, a
       buf_4 for at most 8 SCE pins within 150 um and a level above at
       twice the diameter (specification, section 7.5).
     - Sign-off electrical check in run r21
   * - R43
     - Stitching by place ended chains on registers without reset, so
       ``scan_out`` was unknown from reset on in the final netlist's
       four-state run.
     - Minor
     - Each chain ends on the register with an asynchronous reset or set
       nearest its end (specification, section 2.2).
     - Reset simulation of run r21's final netlist

9 Cases Raised by Run r21
=========================

Run r21's sign-off (runs/r21_full_signoff.rst) raised the cases in the
following table. Run r23 carries R44 and R45, and was stopped in its
sign-off after the placement check, with structure, slack and electrical
passed (runs/r23_eco_trials.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R44
     - Balancing the core_clk leaves by load (run r20) gave twelve trunk
       column nets more than one clkbuf_16 with the same input, and the
       structure check found them as nets with several drivers, since only
       the two halves of the trunk were listed.
     - Minor
     - The allowed multiple drivers name every core_clk trunk net, with
       the rule from the specification, section 7.5: one clkbuf_16 for
       every 650 um of span and every four taps.
     - Sign-off structure check in the next full run
   * - R45
     - The ECO's repair sessions read the routed layout's SPEF and had no
       parasitics source of their own, so a net that repair made or split
       was timed with no wire (EST-0027). A clkbuf_1 put on an SRAM read
       net drove 0.327 pF once routed, and after the second round its last
       buffer still drove 262.5 fF, with setup 2.208 ns short at ss through
       it.
     - Serious
     - Each repair session takes placement as its parasitics source after
       reading SPEF: changed nets are estimated on their Steiner trees with
       the fitted wire RC, untouched nets keep their extracted parasitics.
       Every further round repairs setup as well, and a third round runs
       where the second leaves a miss.
     - Run r23's trial on global-route parasitics; sign-off slack and
       electrical checks in the next full run

10 Cases Raised by Run r23
==========================

Run r23's sign-off, stopped after its placement check
(runs/r23_eco_trials.rst), raised the case in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R46
     - The ECO's whole-block routing made 66 antenna nets, and its three
       rounds of diodes left 1: the third round's routing made a new
       violation on a net with no diode (u_regs/net13133, met1 side-area
       ratio 765.83 against 400), and the sign-off's antenna check failed
       on it.
     - Serious
     - The ECO runs up to six rounds of diodes after its routing, each
       only while a net violates and routing only the nets that its
       diodes changed. The setting is the ECO's own, so the stages before
       it keep their inputs.
     - ECO of run r24 (66 antenna nets, 0 after 5 rounds); sign-off
       antenna check of run r24 (passed, 0 nets)

11 Cases Raised by Runs r25 and r26
===================================

Runs r25 and r26 and the trials on run r24's databases before them
(runs/r25_incremental_eco.rst) raised the case in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R47
     - Read into a new session, the routed database gives the router
       DRT-1231 on three sdfrtp_1 RESET_B pins and about 1,070 met3
       spacing markers on the clock trunk's non-default-rule nets, with no
       change made. With the three nets' wires removed first, routing only
       the changed nets converged, but the router's write-back left 228
       clock nets short of wire, and hold missed by 0.068 ns at ff.
     - Serious
     - The ECO's routing session removes the wires of the clock trunk's
       nets as well and routes them with the changed nets. On DRT-1231 it
       records the named pins and exits, and the step runs again in a new
       session in which their nets lose their wires first.
     - Run r26 (sign-off parasitics, slack, electrical, antenna and
       routing checks, all passed); run r27 (the whole sign-off from an
       empty build folder, ``SIGNOFF PASS``, on the same layout)

12 Cases Found in Release 1.3's RTL
===================================

The cases in the following table were found in release 1.3's RTL (commit
``aac7f22``), together with the new failing cases of R13 and R15. Each is
fixed in the RTL and covered by a test that fails on release 1.3's RTL and
passes on the fixed RTL. The fixed RTL was laid out and signed off in run
r28.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R48
     - With even wedges writing after a gate delay of 600 and odd wedges not
       writing, at 200 cycles per wedge, the armed gate of wedge 2k was
       compared with wedge 2k+1's start once that wedge was decided, so
       ``wr_gate`` rose for 3 cycles before every odd wedge's ``wr_phase``
       change. A due gate of a writing wedge opened 3 cycles before its
       resolution.
     - Serious
     - An armed gate keeps its own start. A gate whose delay has not ended
       when the next wedge is resolved does not open, and a due gate opens
       as its wedge is resolved (specification, section 4.7).
     - ``gate_pending`` (no gate may open), ``gate_due`` (due gates open
       with their ``wr_phase`` change), ``gate_spacing`` (gates due on either
       side of the next resolution, and gates cut by it)
   * - R49
     - A CTRL write that cleared ``ACT_ENABLE[K]`` and reached the sequencer
       between a slot's decision and its resolution cleared the index, half
       and state on the edge that loaded ``wr_phase``, so a packet with
       index 0 and half 0 was sent. With ``res_ready`` low it could leave
       after the enable rose again and pass for wedge 0 of the new run.
     - Serious
     - Every use of the enable on one edge is keyed on the enable itself.
       A slot not resolved when the enable falls is abandoned, with no
       packet and ``wr_phase`` holding, and no wedge is decided while the
       enable is low (specification, section 4.7).
     - ``disable_accept`` and ``disable_miss`` (clears swept across the
       decision and resolution of a measured and of a missed slot),
       ``disable_accept_stalled`` and ``disable_miss_stalled`` (the same with
       ``res_ready`` low across each clear)
   * - R50
     - A core reset cleared the port enable asynchronously, so the AXI ready
       outputs fell between axi_clk edges. A master whose input path took
       part of the 11 ns budget saw ARREADY high on the edge while the slave
       did not, counted the read as accepted and never got a response. Only
       ``rst_axi_n`` freed the port.
     - Serious
     - The port enable is an axi_clk register of a core_clk sample of
       ``rst_core_n``, so the ready outputs change only after axi_clk edges.
       A handshake on the last axi_clk edge before axi_clk stops is held and
       completes after the reset (interface specification, section 3.1).
     - ``core_reset_edge`` (48 core resets 0.5 to 6.0 ns before the
       axi_clk edge of a presented transfer, every AXI output sampled
       between core_clk edges)
   * - R51
     - ``rst_axi_n`` cleared the lane and actuator enables and every other
       configuration field asynchronously, straight into core_clk logic.
       Asserted near a core_clk edge on which a lane's binary read pointer
       carries, it could leave the pointer's bits split between the old and
       the new value, so the lane re-read words or raised a false
       ``EB_UNDERFLOW`` when enabled again. The coefficient banks took the
       same reset.
     - Serious
     - Every configuration field is taken again by a core_clk register
       without reset, so an AXI reset reaches every core unit on one
       core_clk edge (interface specification, section 7.1). The
       coefficient banks are cleared through a two-flop core_clk
       synchronizer of the AXI reset.
     - Configuration crossing check
       (``scripts/config_crossing_check.py``), every register cleared by
       the AXI reset traced to core_clk logic

13 Cases Raised by Run r28
==========================

Run r28, the first layout of the mended RTL, raised the case in the
following table. Run r29 lays out the same RTL with the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R52
     - On run r28's layout the core_clk tree missed its targets at ss,
       3.506 ns of insertion and 0.643 ns of skew against 3.5 and 0.6 ns.
       The taps of a column side all sit at the centre of its leaves, and
       ``clock_tap_8_south_56`` drove a branch 694 um away. It took
       0.596 ns from input to output, against about 0.45 ns for its
       neighbours, and its leaves were the latest of the tree.
     - Serious
     - A clock ECO stage after the ECO takes the taps whose latest leaf
       is within 0.05 ns of a target. Each of their branches moves to the
       nearest tap that is at least 100 um nearer to it, has fewer than
       four branches and a latest leaf at least 0.1 ns before that
       margin. Only tap nets change, and the stage routes them as the ECO
       does, after a global route of the whole block.
     - Own clock report on run r29 (GimbalRing-SSW Own Checks, section 4)
