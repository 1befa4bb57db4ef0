=================================================
Run r18: Release 1.1, Clock Tree by Level Budget
=================================================

1 Run
=====

Run r18 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` in a fresh
clone of commit ``f6d3bb4`` beside the locked limits, with an empty build
folder. It carries the register port's phase gates (review R35), the tied
``clk1`` pins (R37), the core_clk tree built to the level budget (run r16),
the soft blockage over the centre gap and the SRAM read buffers (run r17),
and the ECO's second repair round. Synthesis, floorplan, placement, scan, the
clock trees and routing ran in that invocation (104 minutes). The ECO stage
then stopped in its first legalization::

    [WARNING DPL-0011] Padding check failed (3).
     clock_leaf_tie_1088
     clock_leaf_tie_1207
     clock_leaf_tie_1274
    [ERROR DPL-0033] detailed placement checks failed.

The route stage's antenna diodes abut these three tie cells of free clock
leaves (``ANTENNA_8628``, ``ANTENNA_8587``, ``ANTENNA_8550``), which only the
tie padding counts. Commit ``a02fb27`` checks the ECO's placement without that
padding, as the route stage does, and leaves every hold check into axi_clk
to single-corner timing in the ECO's functional-mode session (run r19). It
changes only ``flow/eco.tcl``, so ``make signoff`` at that commit in the same
clone found every stage up to routing unchanged and ran the ECO, fill, the
sign-off command and the own checks. The run is therefore not one invocation
on one commit.

Stage times at 8 threads (routing and the ECO at 12) were: synthesis 71 s,
floorplan 9 s, power grid 7 s, placement 2,352 s, scan 6 s, clock trees
268 s, routing 3,409 s, ECO 6,063 s (both rounds of routing) and fill 49 s.
The second ``make signoff`` took 9,106 s in all. The sign-off command ran at
12 jobs, with ``make -j3 handoff THREADS=1`` and
``make lane-frequency NETLIST=build/flow/final.v`` beside it.

2 Stages
========

Placement put no logic other than the result link's output stage, port
buffers, repair buffers and taps in the centre gap, and every used ``dout0``
pin drives a fixed buf_4 within 12.6 um (unit check on ``place.odb``). Setup
at placement was -1.633 ns at ss on ``res_ready`` into the result link's
output registers, which stand at the foot of the gap.

The clock-tree stage built the core_clk tree to the level budget (121 gates
copied 865 times, 1,836 free leaves, 2,822 leaves in all, 112 taps and 411
branch buffers). Its two-corner table after repair showed axi_clk -2.761 ns,
core_clk -1.720 ns and rclk1 -3.020 ns at ss. Run r19 found the two causes on
this stage's database: hold repair chasing false hold misses into axi_clk at
the fast corner, which padded shared logic with delay cells, and the scan
path into rclk1 (section 3).

Global routing had no overflow, and detailed routing ended with no markers;
two antenna rounds took 162 nets to 0. On the route stage's extracted
parasitics setup was -1.567 ns at ss on ``u_regs/cfg_burst_b_offset[6]_reg``
to ``u_sync3/dist_b[14]_reg``, a path that passed three delay cells of the
false hold repair.

The ECO's functional-mode session changed 224 cells, and the shift-mode
session 22; the whole block was routed again with no markers and three
antenna rounds (90 nets to 0). Extraction of that routing gave 57 slew
misses, so the second round repaired (54 cells changed), routed the block
again (no markers, one antenna round, 69 nets to 0) and ended with 57 slew
misses still. The ECO's own report::

    After the ECO, functional mode, extracted parasitics
    corner clock      setup_wns  setup_tns  fails  hold_wns   hold_tns  fails
    slow   axi_clk       -0.005     -0.005      1     0.246      0.000      0
    slow   core_clk       0.024      0.000      0     0.105      0.000      0
    slow   rclk1         -3.133     -3.133      1     0.054      0.000      0
    fast   axi_clk        2.235      0.000      0    -1.921    -88.689     80
    After the ECO: 57 slew, 0 capacitance, 0 antenna violations

The fast axi_clk hold in this two-corner table is the latency mixing of run
r19; the sign-off, one corner at a time, passes hold.

3 Sign-off
==========

The sign-off's lines for the checks that did not pass::

    OPEN  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 57 pins over; worst u_regs/u_request_gate/u_icg_2/SCE 1.751 ns (at most 1.5)
    FAIL  slack        39 of 42 items passed
          fail setup/func/ss_100C_1v60: -3.1327 ns (at least 0), scan_lockup_1_22/Q to u_lane1/wr_gray[0]_reg/SCD; 1 of 24312 endpoints miss
          fail setup/func/tt_025C_1v80: -1.8502 ns (at least 0), scan_lockup_1_22/Q to u_lane1/wr_gray[0]_reg/SCD
          fail setup/func/ff_n40C_1v95: -1.3439 ns (at least 0), scan_lockup_1_22/Q to u_lane1/wr_gray[0]_reg/SCD

The slack miss is the scan path of run r19: stitching by place put an
axi_clk register and its lockup latch ahead of ``u_lane1/wr_gray[0]_reg``,
and the SDC bounded only the crossings between core_clk and each rclk. Every
other endpoint meets setup, +0.060 ns at ss, +3.003 ns at tt and +4.058 ns at
ff. Hold in functional mode is +0.450, +0.191 and +0.093 ns at ss, tt and
ff, and in shift mode +0.446, +0.191 and +0.093 ns.

The slew misses are the ``SCE`` pins of copied clock gates and the diodes of
two nets. Each copy of a gate keeps the original's scan-enable net, so that
net runs to every copy's cluster (18 copies of ``u_regs/u_request_gate``,
about 20 of the divider's gate). Neither ECO round repaired them. The fix,
not yet tried, is a scan-enable buffer for each copy or a repair of those
nets in the tree stage.

With the slack and electrical rows in ``signoff/pending``, ``signoff run
--only slack,electrical`` on the same layout ends ``OPEN`` for both.

Passed: lock (with the locked limits beside the clone), design, size, bench,
structure, crossings, equiv, antenna, coverage, mutants (the survivors are
``u_pes1.a_strong`` and two in the CORDIC's queue-full logic), grid,
parasitics, gatesim, corners, macros, placement, power, clocks, constrained,
exceptions, sdc, routing, ir, rtl and lvs.

4 Own Checks, Hand-off and Lane Frequency
=========================================

The own checks on the sign-off's parasitics gave::

    PASS  utilization
    PASS  floorplan
    FAIL  unit_placement
    FAIL  clock_trees
    PASS  gray_buses
    PASS  scan_shift
    PASS  reset_rtl
    FAIL  reset_netlist

The clock report on the sign-off's parasitics::

    verdict clock     corner  sinks   mean_ns    max_ns   skew_ns max<= skew<=
    FAIL  core_clk  slow   10321     3.219     3.555     0.831   3.5   0.6
    PASS  axi_clk   slow     334     3.203     3.411     0.493   3.5   0.6
    PASS  core_clk  fast   10321     1.202     1.333     0.323   3.5   0.6
    PASS  axi_clk   fast     334     1.193     1.273     0.185   3.5   0.6
    INFO  levels of core_clk free sinks (levels:sinks) 8:7904
    INFO  levels of core_clk gated sinks (levels:sinks) 8:2417
    INFO  levels of axi_clk gated sinks (levels:sinks) 8:334

Every rclk passes (worst 0.265 ns of skew and 2.369 ns of insertion, rclk2
at ss). The unit check fails on seven of ten units and on the centre gap,
where the tree stage put 44 leaf clock gates and tie cells beside the output
stage; the 192 SRAM read buffers pass. In the reset simulation of the final
netlist ``scan_out`` is unknown from cycle 0, because every chain ends on a
register without reset; the other control outputs are known in all 400
cycles. ``route_detours.py`` on the final layout finds 10 nets over 2.5 times
their span plus 200 um, 10,078 um over in all (r15: 4 nets, 4.6 mm).
The area in the run table, 925,347 um2, counts the final layout's standard
cells without taps, fill, decap and macros.

``make -j3 handoff THREADS=1`` wrote every view in 289 s, with the Gray-bus
report passing (worst 2.360 ns of delay and 0.324 ns of skew, ``u_lane3``
read pointer at ss). ``make lane-frequency NETLIST=build/flow/final.v`` with
the lanes at 70.00, 78.00, 70.05 and 74.00 MHz passed (turnaround 54 cycles,
``eb_errors`` 0, build 155 s, run 55 s).

5 Against Run r15
=================

The main figures of both runs are compared in the following table.

=========================================  ========================  ========================
Figure                                     r15                       r18
=========================================  ========================  ========================
core_clk skew and insertion at ss          2.528, 6.230 ns           0.831, 3.555 ns
axi_clk skew and insertion at ss           1.326, 5.453 ns           0.493, 3.411 ns
core_clk skew at ff                        0.799 ns                  0.323 ns
Setup at ss                                +0.331 ns                 -3.133 ns (one scan path),
                                                                     +0.060 ns elsewhere
Hold at ff, functional and shift           +0.097 ns                 +0.093 ns
Slew pins over at ss                       12                        57 (scan-enable pins)
Capacitance pins over at ss                3                         0
Detoured nets on the final layout          4, 4.6 mm over            10, 10.1 mm over
ECO stage                                  49 min                    101 min (two rounds)
=========================================  ========================  ========================

Not run: the next full run with the fixes of runs r19 and r20, which are
committed after the release.
