=====================================================================
Run r28: Layout and Sign-off of the Mended RTL
=====================================================================

1 Run
=====

Run r28 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``1895103`` beside the locked limits, with an empty build folder, in
one invocation on that commit. Against release 1.3 (run r27, commit
``aac7f22``) only the RTL, its tests and the sign-off configuration's
crossing entries change; the flow scripts and constraints are the same
files. The RTL mends the write gate, the actuator disable, the lane-reset
reference, the AXI ready outputs at a core reset, the lane's read pointer
after a short reset pulse and the configuration crossing from the axi reset
(design review, R13, R15 and R48 to R51).

Stage times, at 8 threads (routing and the ECO at 12): synthesis 74 s,
floorplan 12 s, power grid 7 s, placement 2,355 s, scan 6 s, clock trees
220 s, routing 3,345 s, the ECO 3,208 s, fill 48 s, and the sign-off
command at 6 jobs about 2,540 s (its DRC check ended at 2,530 s); with the
own checks the invocation took 12,198 s (3.4 hours), against r27's 18,636
s on a machine of the same kind. ``make -j3 handoff THREADS=1``, ``make
lane-frequency NETLIST=build/flow/final.v``, ``make picture`` and
``route_detours.py`` ran beside the sign-off once fill had ended, and
``signoff run --release`` after it.

2 Synthesis to Routing
======================

Synthesis gave 97,406 cells (748,201 um2 without the SRAMs), 925 more than
r27's 96,481: the armed gate's own start time in each write sequencer, the
core_clk copies of the 18 configuration fields (181 flops), the read
pointer's reset synchronizer in each lane and the stale flags of the pairs
and error calculators.

Placement ended at -1.384 ns at ss on placement parasitics, on
``res_ready`` into ``u_result/res_data[11]_reg`` (28 endpoints), the path
that every run's placement shows before the clock trees (r18 read -1.633
ns). The tree stage's repair left +0.053 ns of setup at ss and inserted 443
hold buffers, most of them on the new paths from the AXI-side configuration
registers into their core_clk copies, which its two-corner table read at
-1.354 ns of hold before repair (239 endpoints at ss). Those paths run from
an axi_clk register into a core_clk register, whose latencies the
two-corner sessions mix (run r19); the sign-off's single-corner timing
judges them.

Global routing had no overflow (27.4% of the routing resources used, met1
38.5%). Detailed routing reached 0 violations, and three antenna rounds
(375, 72 and 15 diodes) left one antenna net for the ECO. The route
stage's table on extracted parasitics::

    Detailed routing, extracted parasitics

    corner clock      setup_wns  setup_tns  fails  hold_wns   hold_tns  fails
    slow   axi_clk        1.666      0.000      0         -          -      -
    slow   core_clk       0.252      0.000      0     0.123      0.000      0
    fast   axi_clk        2.930      0.000      0         -          -      -
    fast   core_clk       3.373      0.000      0     0.089      0.000      0

(rclk rows left out, each with over 4 ns of setup and at least 0.111 ns
of hold). Routing took 3,345 s against r27's 6,061 s on a machine of the same
kind.

3 ECO
=====

The functional-mode repair made 253 cells new or changed (69 nets lose
their wires) and the shift-mode repair 36 (54 nets). The routing step
stopped four times on DRT-1231, on one more reset pin each time, and routed
in its fifth session::

    eco: DRT-1231, 5 pins without an access point, routing again in a new session
    shift, detailed routing: 615 nets without wires (5 on pins without an access point),
      0 nets routed again as a whole block, 1 antenna nets, 0 after 4 rounds, 0 router markers

The second and third rounds found nothing over. The ECO's report on its
final database, two corners in one session (rclk rows left out)::

    After the ECO, functional mode, extracted parasitics
    corner clock      setup_wns  setup_tns  fails  hold_wns   hold_tns  fails
    slow   axi_clk        1.665      0.000      0    -1.310   -186.649    311
    slow   core_clk       0.242      0.000      0     0.123      0.000      0
    fast   axi_clk        2.936      0.000      0    -2.003   -955.255    779
    fast   core_clk       3.381      0.000      0     0.086      0.000      0
    After the ECO: 0 slew, 0 capacitance, 0 antenna violations

The axi_clk hold figures are the two-corner latency mixing of run r19,
which the sign-off's single-corner timing does not show. Fill placed
258,720 fill and decap cells (115,049 cells, 8,169 buffers, 45,630 taps).

4 Sign-off
==========

The sign-off command printed (checks in the order printed, times from its
start; notes left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  bench        19 of 19 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 143 s
    PASS  crossings    10 of 10 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 197 s
    PASS  antenna      1 of 1 items passed, 223 s
    PASS  parasitics   3 of 3 items passed, 399 s
    PASS  electrical   19 of 19 items passed, 402 s
    PASS  grid         7 of 7 items passed, 408 s
    PASS  slack        42 of 42 items passed, 408 s
    PASS  corners      12 of 12 items passed, 477 s
    PASS  power        7 of 7 items passed, 544 s
    PASS  macros       11 of 11 items passed, 544 s
    PASS  placement    4 of 4 items passed, 552 s
    PASS  constrained  19 of 19 items passed, 620 s
    PASS  clocks       25 of 25 items passed, 620 s
    PASS  exceptions   3 of 3 items passed, 620 s
    PASS  sdc          26 of 26 items passed, 620 s
    PASS  routing      6 of 6 items passed, 677 s
    PASS  gatesim      24 of 24 items passed, 681 s
    PASS  ir           2 of 2 items passed, 756 s
    PASS  mutants      2 of 2 items passed, 946 s
    PASS  rtl          7 of 7 items passed, 994 s
    PASS  lvs          11 of 11 items passed, 1216 s
    PASS  drc          3 of 3 items passed, 2530 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gimbalring: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The crossings check now has ten items, with the read pointer's reset
synchronizer in each lane and the register port's sample of ``rst_core_n``.
``runs/signoff.csv`` is this run's record. Figures from its report:

- Setup in functional mode +0.178 ns at ss (``res_ready`` to
  ``u_result/res_data[24]_reg/D``), +2.940 ns at tt and +4.002 ns at ff;
  hold +0.344, +0.178 and +0.086 ns (at ff ``u_timebase/lane_copy3[1]_reg``
  to ``u_sync3/out_stamp[1]_reg/D``, the worst of shift mode too); removal
  +0.106 ns at ff.
- No pin over its slew, capacitance or fanout limit at any corner in either
  mode (worst slew 0.803 ns at ``u_sched1/u_macro/addr0[1]``, at ss).
- Clock slew at tt 140.3 ps (limit 150); port registers within their bounds
  (axi_clk 0.293 ns of 0.75, core_clk 0.292 ns of 0.5, at ss).
- Power 143.7 mW at tt on the workload; static drop 0.85% on VSS (15.3 mV)
  and 0.84% on VDD (15.1 mV).
- Coverage 98.3% of lines and 95.3% of branches; mutants 28 of 30 caught and
  19 of 20 control (survivors ``u_pes1.a_strong`` and two in the CORDIC's
  queue logic, as in r27).
- 97,400 synthesized cells (93,363 counted by the size check, 11,691
  registers); 115,049 placed cells, 897,894 um2 of standard cells; 4.968 m
  of wire, 810,283 vias, 0 router violations, 0 opens and shorts; 0 DRC
  markers from the kit's deck, with the SRAMs' insides and the density
  rules not checked; LVS with the SRAMs as black boxes (419,405 instances,
  107,002 nets and 303 ports compared).
- The RTL comparison rests 27 of 35,471 compare points on 20,000 random
  cycles (the demodulators' pipeline sums), as its note says.

``signoff run --release`` on the same build, with its own ``--out`` and
started once the sign-off had ended, took 3,035 s and ended ``SIGNOFF PASS``
with 30 checks: the 29 above, with the same items, and ``record`` (25 of 25
figures within their bounds of ``runs/signoff.csv``, which this run's
``--record`` had written).

5 Own Checks, Hand-off and Lane Frequency
=========================================

The own checks on the sign-off's parasitics gave::

    PASS  utilization
    PASS  floorplan
    FAIL  unit_placement (see build/own_checks/unit_placement.log)
    FAIL  clock_trees (see build/own_checks/clock_trees.log)
    PASS  gray_buses
    PASS  scan_shift
    PASS  reset_rtl
    PASS  reset_netlist
    FAIL

So ``make signoff`` ended with exit status 2 after 12,198 s, the sign-off
having passed. The clock report on the sign-off's parasitics::

    verdict clock     corner  sinks   mean_ns    max_ns   skew_ns max<= skew<=
    FAIL  core_clk  slow   10601     3.195     3.506     0.643   3.5   0.6
    PASS  axi_clk   slow     333     3.145     3.379     0.553   3.5   0.6
    PASS  rclk0     slow     236     1.620     1.631     0.090   3.0   0.5
    PASS  rclk1     slow     237     1.888     1.929     0.145   3.0   0.5
    PASS  rclk2     slow     238     2.211     2.444     0.410   3.0   0.5
    PASS  rclk3     slow     236     1.667     1.678     0.063   3.0   0.5
    PASS  core_clk  fast   10601     1.189     1.295     0.231   3.5   0.6
    PASS  axi_clk   fast     333     1.170     1.257     0.206   3.5   0.6

(the fast rclk rows pass with at most 0.160 ns of skew). core_clk at ss
misses both targets, by 6 ps of insertion and 43 ps of skew, where r27 had
0.555 and 3.408 ns. The sink latencies, read with the report's own
procedures on the same database and SPEF, put 8 sinks over 3.5 ns, all
registers of ``u_wseq1`` near the east end (``br_rdata``, 3.504 to
3.506 ns, and 47 of the 48 sinks over 3.45 ns are in that unit), and 6 under
2.906 ns: the ``clk0`` pins of ``u_sched0`` (2.863 ns) and CORDIC iteration
registers (from 2.894 ns). The mended RTL has 280 more core_clk sinks than
r27's, most of them the configuration copies in ``u_regs``; the tree was
built by the same scripts and was not balanced again for them. The miss
stands in ``signoff/pending`` as ``clock-trees``. It was not mended in this
run.

The unit check fails on the same seven of ten units as in r27, with
``u_regs`` 960 um from its box, the write sequencers 1,191 and 1,511 um,
the CORDIC 1,135 um, ``u_pes0`` and ``u_pes1`` 357 and 287 um and
``u_timebase`` 252 um, and on 61 other logic cells in the centre gap (first
``clock_leaf_1231``); the 192 SRAM read buffers pass (longest 12.6 um). It
stands in ``signoff/pending`` as ``unit-placement``.

``make -j3 handoff THREADS=1`` wrote every view in 261 s, beside the
sign-off, with the Gray-bus report passing (worst 2.332 ns of delay and
0.309 ns of skew, both on ``u_lane0``'s read pointer, at ss). In the timing
models the core_clk pin's clock tree path on a rising edge runs from 2.653
to 3.268 ns at ss, 1.481 to 1.832 ns at tt and 0.987 to 1.209 ns at ff.
``make lane-frequency NETLIST=build/flow/final.v`` with the lanes at 70.00,
78.00, 70.05 and 74.00 MHz passed (turnaround 54 cycles, ``eb_errors`` 0,
120 packets, build 163 s, run 63 s). ``route_detours.py`` on the final
layout counts no detoured net. ``runs/layout.png`` is the final layout
(``make picture``).

6 Against Run r27
=================

The main figures are compared in the following table.

=======================================  =======================  =======================
Figure                                   r27 (release 1.3)        r28
=======================================  =======================  =======================
RTL                                      ``aac7f22``              ``1895103`` (mended)
Verdict                                  PASS, 29 checks          PASS, 29 checks
Own checks failing                       unit places              unit places, core_clk
                                                                  tree at ss
Synthesized cells                        96,481                   97,400
Setup at ss (sign-off)                   +0.219 ns                +0.178 ns
Hold at ff, functional and shift mode    +0.106, +0.099 ns        +0.086, +0.086 ns
core_clk skew and insertion at ss        0.555, 3.408 ns          0.643, 3.506 ns
Signal wire                              4,888,577 um             4,968,210 um
Vias                                     800,468                  810,283
Power at tt                              142.4 mW                 143.7 mW
ECO stage                                3,035 s                  3,208 s
Whole invocation                         18,636 s                 12,198 s
=======================================  =======================  =======================

The lane-frequency run and the turnaround are the same in both.
