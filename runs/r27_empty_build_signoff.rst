=====================================================================
Run r27: Release 1.3, Sign-off from an Empty Build Folder
=====================================================================

1 Run
=====

Run r27 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``aac7f22`` beside the locked limits, with an empty build folder, in
one invocation on that one commit. Every stage ran in it: views, synthesis,
floorplan, power grid, placement, scan, clock trees, routing, the ECO,
fill, the sign-off command and the own checks. Against run r24 (commit
``00fe342``) the flow changes only the ECO, which routes the nets that its
repair changed and the clock trunk's nets instead of the whole block (run
r26, design review R47), and ``route_detours.py``, which measures a net
against its pins' spanning tree.

Stage times, at 8 threads (routing and the ECO at 12): synthesis 165 s,
floorplan 23 s, power grid 14 s, placement 3,708 s, scan 11 s, clock trees
440 s, routing 6,061 s, the ECO 3,035 s, fill 85 s, and the
sign-off command at 6 jobs about 4,550 s (its DRC check ended at
4,543 s); with the own checks the invocation took 18,636 s (5.2 hours). ``make -j3 handoff THREADS=1``,
``make lane-frequency NETLIST=build/flow/final.v``, ``make picture`` and
``route_detours.py`` ran beside the sign-off once fill had ended.

2 Stages up to Routing
======================

The stages' input hashes are those of run r23 (commit ``a37abce``), from
the views to routing, and their outputs repeat r23's: the synthesized
netlist and the placed database are the same files byte for byte, and the
placement's timing report is the same. The clock-tree and routed databases
are the same files as r23's too, and the route stage's SPEF at both corners
differs from r23's only in its date line.

The route stage's own timing report does not repeat r23's all the same. On
the same database and SPEF, its two-corner table of hold after detailed
routing reads +0.104 ns for core_clk at ss and +0.079 ns at ff, where r23's
read -0.044 and +0.025 ns (an axi_clk register into ``u_sync0``, which
r27's table leaves to single-corner timing). The ECO's report of run r26 on
r23's routed database read +0.104 and +0.079 ns, as r27's does. The cause
was not looked into. It touches only that report's hold figures in a
two-corner session, which no stage repairs from and the sign-off does not
read; its single-corner timing follows.

3 ECO
=====

The ECO repeated run r26's, which had run on r23's routed database with
an ECO script that differs from this commit's only in a comment: its report is the same line for line, and
its database (``eco.odb``), the filled layout (``final.odb``) and the final
netlist are the same files as r26's. The functional-mode repair made 110
cells new or changed (53 nets lose their wires) and the shift-mode repair
32 (48 nets). The routing step stopped twice on DRT-1231, on the same pins
as in runs r25 and r26, and routed in its third session::

    eco: 605 nets without wires, 3 of them on pins without an access point
    shift, detailed routing: 605 nets without wires (3 on pins without an access point),
      0 nets routed again as a whole block, 1 antenna nets, 0 after 1 rounds, 0 router markers

The ECO's report on its final database, two corners in one session::

    After the ECO, functional mode, extracted parasitics
    corner clock      setup_wns  setup_tns  fails  hold_wns   hold_tns  fails
    slow   axi_clk        0.421      0.000      0    -1.399   -146.811    226
    slow   core_clk       0.248      0.000      0     0.103      0.000      0
    fast   axi_clk        2.871      0.000      0    -1.948   -833.613    747
    fast   core_clk       3.340      0.000      0     0.106      0.000      0
    After the ECO: 0 slew, 0 capacitance, 0 antenna violations

The axi_clk hold figures are the two-corner latency mixing of run r19,
which the sign-off's single-corner timing does not show. The ECO took
3,035 s against r26's 4,071 s on the same work; the two sessions that
stopped on DRT-1231 are in both. Fill placed 258,891 fill and decap cells
(113,678 cells, 7,759 buffers, 45,630 taps).

4 Sign-off
==========

The sign-off command printed (checks in the order printed, times from its
start; notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  bench        19 of 19 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  crossings    9 of 9 items passed, 248 s
    PASS  coverage     3 of 3 items passed, 311 s
    PASS  grid         7 of 7 items passed, 445 s
    PASS  antenna      1 of 1 items passed, 505 s
    PASS  placement    4 of 4 items passed, 598 s
    PASS  parasitics   3 of 3 items passed, 621 s
    PASS  electrical   19 of 19 items passed, 622 s
    PASS  slack        42 of 42 items passed, 627 s
    PASS  corners      12 of 12 items passed, 752 s
    PASS  macros       11 of 11 items passed, 904 s
    PASS  exceptions   3 of 3 items passed, 970 s
    PASS  constrained  19 of 19 items passed, 970 s
    PASS  clocks       25 of 25 items passed, 970 s
    PASS  sdc          26 of 26 items passed, 970 s
    PASS  power        7 of 7 items passed, 997 s
    PASS  routing      6 of 6 items passed, 1135 s
    PASS  gatesim      24 of 24 items passed, 1167 s
    PASS  ir           2 of 2 items passed, 1307 s
    PASS  mutants      2 of 2 items passed, 1485 s
    PASS  rtl          7 of 7 items passed, 1566 s
    PASS  lvs          11 of 11 items passed, 2273 s
    PASS  drc          3 of 3 items passed, 4543 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gimbalring: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record. Figures from its report:

- Setup in functional mode +0.219 ns at ss (``res_ready`` to
  ``u_result/res_data[30]_reg/D``), +2.984 ns at tt and +4.049 ns at ff;
  hold +0.546, +0.220 and +0.106 ns; removal +0.123 ns at ff; in shift mode
  hold +0.099 ns at ff (``lane1_data[6]`` to ``u_lane1/in_data[6]_reg/D``).
  These are run r26's figures from the same layout.
- No pin over its slew, capacitance or fanout limit at any corner in either
  mode (worst slew 0.856 ns at ``u_terr0/u_macro/addr0[4]``, at ss).
- Clock slew at tt 138.5 ps (limit 150); port registers within their bounds
  (axi_clk 0.310 ns of 0.75, core_clk 0.236 ns of 0.5, at ss).
- Power 142.4 mW at tt on the workload; static drop 0.84% on VSS (15.1 mV)
  and 0.84% on VDD (15.0 mV).
- Coverage 98.3% of lines and 95.6% of branches; mutants 28 of 30 caught and
  19 of 20 control (survivors ``u_pes1.a_strong`` and two in the CORDIC's
  queue logic, as in r24).
- 96,481 synthesized cells (92,518 counted by the size check); 113,678
  placed cells, 885,644 um2 of standard cells; 4.889 m of wire, 800,468
  vias, 0 router violations, 0 opens and shorts; 0 DRC markers from the
  kit's deck, with the SRAMs' insides and the density rules not checked;
  LVS with the SRAMs as black boxes (418,205 instances, 105,558 nets and
  303 ports compared).

The sign-off with ``--release`` was not run on this build: it takes about
87 minutes on this machine (r24's took 5,226 s) and was not started,
for lack of time after this run.

5 Own Checks, Hand-off and Lane Frequency
=========================================

The own checks on the sign-off's parasitics gave::

    PASS  utilization
    PASS  floorplan
    FAIL  unit_placement (see build/own_checks/unit_placement.log)
    PASS  clock_trees
    PASS  gray_buses
    PASS  scan_shift
    PASS  reset_rtl
    PASS  reset_netlist
    FAIL

So ``make signoff`` ended with exit status 2 after 18,636 s, the sign-off
having passed. Every chain shifts its pattern out after exactly its length
(1,427 or 1,428 cycles), and in the reset simulation of the final netlist
every control output is known.

The clock report on the sign-off's parasitics::

    verdict clock     corner  sinks   mean_ns    max_ns   skew_ns max<= skew<=
    PASS  core_clk  slow   10321     3.191     3.408     0.555   3.5   0.6
    PASS  axi_clk   slow     334     3.159     3.372     0.548   3.5   0.6
    PASS  rclk0     slow     236     1.597     1.634     0.145   3.0   0.5
    PASS  rclk1     slow     238     2.163     2.251     0.213   3.0   0.5
    PASS  rclk2     slow     238     2.177     2.296     0.246   3.0   0.5
    PASS  rclk3     slow     236     1.623     1.647     0.073   3.0   0.5
    PASS  core_clk  fast   10321     1.189     1.269     0.203   3.5   0.6
    PASS  axi_clk   fast     334     1.173     1.248     0.198   3.5   0.6
    PASS  rclk0     fast     236     0.591     0.607     0.062   3.0   0.5
    PASS  rclk1     fast     238     0.787     0.818     0.084   3.0   0.5
    PASS  rclk2     fast     238     0.802     0.845     0.098   3.0   0.5
    PASS  rclk3     fast     236     0.600     0.610     0.033   3.0   0.5
    INFO  levels of axi_clk gated sinks (levels:sinks) 8:334
    INFO  levels of core_clk free sinks (levels:sinks) 8:7904
    INFO  levels of core_clk gated sinks (levels:sinks) 8:2417

The clock trunk's nets, routed again by the ECO, move core_clk at ss from
r24's 0.550 ns of skew and 3.403 ns of insertion to 0.555 and 3.408 ns.

The unit check fails on the same seven of ten units as in r24, with the
same figures, and on the centre gap::

    FAIL  u_wseq0        4327     213    426    4346    855     1764    605       80    445     570    700   1194
    FAIL  u_regs         2962      15    426    3091   1049     1542    661       80    730     570    900    975
    FAIL  u_cordic      14433    1662    450    4375   1013     3806    666     1925    615    2580   1050   1226
    FAIL  u_wseq1        4361    1623    428    4295   1030     2408    657     3935    445    4425    700   1527
    FAIL  centre gap               34 output stage, 72 port buffers, 17703 buffers and taps, 4 macro ties, 61 other logic (first: clock_leaf_1058)
    PASS  SRAM read buffers        192 of 192 used dout0 pins drive one fixed, kept buffer within 20 um, longest 12.6 um at u_rerr0/u_macro/dout0[20]

(columns as in run r24's record; ``u_pes0``, ``u_pes1`` and ``u_timebase``
fail too, 348, 288 and 189 um from their boxes). It stands in
``signoff/pending`` as ``unit-placement``.

``make -j3 handoff THREADS=1`` wrote every view in 417 s, beside the
sign-off, with the Gray-bus report passing (worst 2.342 ns of delay on
``u_lane3``'s read pointer and 0.294 ns of skew on ``u_lane2``'s, at ss).
In the timing models the core_clk pin's clock tree path on a rising edge
runs from 2.636 to 3.175 ns at ss, 1.475 to 1.782 ns at tt and 0.984 to
1.184 ns at ff. ``make lane-frequency NETLIST=build/flow/final.v`` with the
lanes at 70.00, 78.00, 70.05 and 74.00 MHz passed (turnaround 54 cycles,
``eb_errors`` 0, 120 packets, build 259 s, run 84 s). ``route_detours.py``
on the final layout::

    build/flow/final.odb: detailed wires of 102651 signal nets, 4599838 um
    detoured nets (over 2.5 x span + 200 um, span = spanning tree of the pins): 0, 0 um over their spans

``runs/layout.png`` is the final layout (``make picture``).

6 Against Runs r24 and r26
==========================

The main figures are compared in the following table.

=======================================  =======================  =======================  =======================
Figure                                   r24 (release 1.2)        r26 (partial)            r27
=======================================  =======================  =======================  =======================
Build folder at the start                r23's stages up to       r24's stages up to       empty
                                         routing                  routing
Verdict                                  PASS, 29 checks          PARTIAL, 5 checks        PASS, 29 checks
Setup at ss (sign-off)                   +0.231 ns                +0.219 ns                +0.219 ns
Hold at ff, shift mode                   +0.089 ns                +0.099 ns                +0.099 ns
core_clk skew and insertion at ss        0.550, 3.403 ns          not run                  0.555, 3.408 ns
Signal wire                              4,886,235 um             4,888,577 um             4,888,577 um
Vias                                     799,962                  800,468                  800,468
ECO stage                                7,622 s                  4,071 s                  3,035 s
Whole invocation                         13,180 s (from the ECO)  not run                  18,636 s
=======================================  =======================  =======================  =======================
