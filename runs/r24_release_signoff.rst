==========================================================
Run r24: Release 1.2, ECO Parasitics Source and Antennas
==========================================================

1 Run
=====

Run r24 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``00fe342`` beside the locked limits, in one invocation on that one
commit. Against run r23 (commit ``a37abce``) the flow changes only the ECO
script: placement as the parasitics source in the shift-mode session too
(``15df938``) and up to six antenna rounds after the ECO's routing
(``8381f9e``, design review R46). The sign-off configuration drops the
pending rows of structure, slack and electrical, which r23's sign-off
passed.

The build folder was not empty. It began with run r23's stage outputs from
the views up to routing, with their hashes, and nothing from the ECO on.
Every stage up to routing has the same input content at ``00fe342`` as at
``a37abce`` (the ECO script, the sign-off configuration and the records are
not among their inputs), so make printed ``inputs unchanged`` for views,
synthesis, floorplan, power grid, placement, scan, clock trees and routing,
and ran the ECO, fill, the sign-off command and the own checks. Those
reused stages are r23's, made in a fresh clone of ``a37abce`` from an empty
build folder, and r23 repeated run r21's stage figures to the printed digit
(``runs/r23_eco_trials.rst``, section 2). On this machine a whole run
from an empty build folder takes about 6.5 hours, which is why the stages
were reused.

Stage times (r23's up to routing, at 8 threads; routing and the ECO at 12):
synthesis 164 s, floorplan 26 s, power grid 17 s, placement 3,904 s, scan
10 s, clock trees 365 s, routing 6,068 s; then in r24 the ECO 7,622 s, fill
93 s and the sign-off command at 6 jobs about 4,700 s (its DRC check ended at
4,688 s), with
``make -j3 handoff THREADS=1``, ``make lane-frequency
NETLIST=build/flow/final.v``, ``make picture`` and ``route_detours.py``
beside it.

2 ECO
=====

The functional-mode session made r23's repair again (``func: 110 cells new
or changed, 53 nets lose their wires``), and the shift-mode session, now
with placement as its parasitics source, printed no ``EST-0027`` (r23's
printed it once) and made 32 cells new or changed, as r23's did. The whole-block routing
then gave::

    shift, detailed routing: 105150 nets routed from their guides, 66 antenna nets, 0 after 5 rounds, 0 router markers

The antenna rounds went from 66 nets to 9, 2, 1, 1 and 0, inserting 173,
33, 15, 1 and 1 diodes; r23 stopped at 1 after its third round. The
extraction of that routing found no slew, capacitance or setup miss, so the
second and third rounds had nothing to repair. The ECO's report on its
final database::

    After the ECO, functional mode, extracted parasitics
    corner clock      setup_wns  setup_tns  fails  hold_wns   hold_tns  fails
    slow   axi_clk        0.386      0.000      0    -1.413   -148.121    224
    slow   core_clk       0.250      0.000      0     0.091      0.000      0
    fast   axi_clk        2.864      0.000      0    -1.951   -836.585    747
    fast   core_clk       3.335      0.000      0     0.104      0.000      0
    After the ECO: 0 slew, 0 capacitance, 0 antenna violations

The axi_clk hold figures are the two-corner latency mixing of run r19, which
the sign-off's single-corner timing does not show. Fill placed 258,860 fill
and decap cells (113,890 cells, 7,759 buffers, 45,630 taps).

3 Sign-off
==========

The sign-off command printed (checks in the order printed, times from its
start; notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  bench        19 of 19 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  crossings    9 of 9 items passed, 333 s
    PASS  antenna      1 of 1 items passed, 364 s
    PASS  coverage     3 of 3 items passed, 440 s
    PASS  grid         7 of 7 items passed, 792 s
    PASS  parasitics   3 of 3 items passed, 859 s
    PASS  electrical   19 of 19 items passed, 861 s
    PASS  slack        42 of 42 items passed, 935 s
    PASS  corners      12 of 12 items passed, 975 s
    PASS  gatesim      24 of 24 items passed, 1012 s
    PASS  macros       11 of 11 items passed, 1026 s
    PASS  power        7 of 7 items passed, 1036 s
    PASS  placement    4 of 4 items passed, 1110 s
    PASS  exceptions   3 of 3 items passed, 1256 s
    PASS  clocks       25 of 25 items passed, 1256 s
    PASS  constrained  19 of 19 items passed, 1256 s
    PASS  sdc          26 of 26 items passed, 1257 s
    PASS  routing      6 of 6 items passed, 1286 s
    PASS  ir           2 of 2 items passed, 1343 s
    PASS  mutants      2 of 2 items passed, 1529 s
    PASS  rtl          7 of 7 items passed, 1630 s
    PASS  lvs          11 of 11 items passed, 2183 s
    PASS  drc          3 of 3 items passed, 4688 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gimbalring: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record. Figures from its report:

- Setup in functional mode +0.231 ns at ss (``res_ready`` to
  ``u_result/res_data[28]_reg/D``), +3.008 ns at tt and +4.067 ns at ff;
  hold +0.542, +0.216 and +0.104 ns; removal +0.127 ns at ff; in shift mode
  hold +0.089 ns at ff (``s_axi_awaddr[8]`` to ``u_regs/aw_addr[6]_reg/D``).
  The path through the SRAM read net that failed r21 is no longer the worst.
- No pin over its slew, capacitance or fanout limit at any corner in either
  mode (worst slew 0.863 ns at ``u_terr0/u_macro/addr0[4]``, at ss).
- Clock slew at tt 143 ps (limit 150); port registers within their bounds
  (axi_clk 0.301 ns of 0.75, core_clk 0.235 ns of 0.5, at ss).
- Power 142.4 mW at tt on the workload; static drop 0.84% on VSS (15.1 mV)
  and 0.84% on VDD.
- Coverage 98.3% of lines and 95.6% of branches; mutants 28 of 30 caught and
  19 of 20 control (survivors ``u_pes1.a_strong`` and two in the CORDIC's
  queue logic, as in r18).
- 96,481 synthesized cells (92,518 counted by the size check); 113,890
  placed cells, 886,175 um2 of standard cells; 4.886 m of wire, 0 router
  violations, 0 opens and shorts; 0 DRC markers from the kit's deck, with
  the SRAMs' insides and the density rules not checked; LVS with the SRAMs
  as black boxes.

The exceptions check notes that the multicycle paths at lines 40 and 41 of
``constraints/func.sdc`` (the phase gates' enables) are not proved by it;
the comment beside them in that file names the testbench's check that
stands for them (``axi_phase`` alternates while axi_clk runs and stays low
in the core reset, checked at every core_clk edge of every run).

A second run of the sign-off command on the same build, ``signoff run
signoff/gimbalring.toml --release -j 6`` to a folder of its own, started
beside the own checks and took 5,226 s. It ended::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS gimbalring: 30 passed; not applicable: frozen, rebuilt, levels, faults

with every check passing at the release bars, and the record check
comparing its figures with those that the first run wrote to
``runs/signoff.csv``.

4 Own Checks, Hand-off and Lane Frequency
=========================================

The own checks on the sign-off's parasitics gave::

    PASS  utilization
    PASS  floorplan
    FAIL  unit_placement
    PASS  clock_trees
    PASS  gray_buses
    PASS  scan_shift
    PASS  reset_rtl
    PASS  reset_netlist
    FAIL

So ``make signoff`` ended with exit status 2 after 13,180 s (the ECO, fill,
the sign-off command and the own checks), the sign-off having passed. Every
chain shifts its pattern out after exactly its length (1,427 or 1,428
cycles, 172 lockup latches), and in the reset simulation of the final
netlist every control output, ``scan_out`` too, is known in all 400 cycles.

The clock report on the sign-off's parasitics::

    verdict clock     corner  sinks   mean_ns    max_ns   skew_ns max<= skew<=
    PASS  core_clk  slow   10321     3.191     3.403     0.550   3.5   0.6
    PASS  axi_clk   slow     334     3.164     3.373     0.533   3.5   0.6
    PASS  rclk0     slow     236     1.599     1.632     0.141   3.0   0.5
    PASS  rclk1     slow     238     2.151     2.240     0.216   3.0   0.5
    PASS  rclk2     slow     238     2.176     2.301     0.252   3.0   0.5
    PASS  rclk3     slow     236     1.618     1.640     0.071   3.0   0.5
    PASS  core_clk  fast   10321     1.189     1.267     0.199   3.5   0.6
    PASS  axi_clk   fast     334     1.175     1.249     0.193   3.5   0.6
    PASS  rclk0     fast     236     0.592     0.605     0.060   3.0   0.5
    PASS  rclk1     fast     238     0.783     0.815     0.085   3.0   0.5
    PASS  rclk2     fast     238     0.802     0.847     0.099   3.0   0.5
    PASS  rclk3     fast     236     0.598     0.606     0.032   3.0   0.5
    INFO  levels of axi_clk gated sinks (levels:sinks) 8:334
    INFO  levels of core_clk free sinks (levels:sinks) 8:7904
    INFO  levels of core_clk gated sinks (levels:sinks) 8:2417

The unit check, as in r18, fails on seven of ten units and on the centre
gap::

    FAIL  u_wseq0        4327     213    426    4346    855     1764    605       80    445     570    700   1194
    FAIL  u_regs         2962      15    426    3091   1049     1542    661       80    730     570    900    975
    FAIL  u_pes0         2130    1485    589    2656   1106     1932    933      900    730    1600    830    348
    FAIL  u_cordic      14433    1662    450    4375   1013     3806    666     1925    615    2580   1050   1226
    FAIL  u_timebase      401    1635    630    2445   1078     2008    881     2050   1065    2455   1125    189
    FAIL  u_pes1         2107    1987    733    3244   1043     2631    919     2905    730    3605    830    288
    FAIL  u_wseq1        4361    1623    428    4295   1030     2408    657     3935    445    4425    700   1527
    FAIL  centre gap               34 output stage, 72 port buffers, 17703 buffers and taps, 4 macro ties, 61 other logic (first: clock_leaf_1058)
    PASS  SRAM read buffers        192 of 192 used dout0 pins drive one fixed, kept buffer within 20 um, longest 12.6 um at u_rerr0/u_macro/dout0[20]

(columns: cells, bounding box, centroid, target box and distance in um;
``u_filter0``, ``u_filter1`` and ``u_result`` pass). It stands in
``signoff/pending`` as ``unit-placement``.

``make -j3 handoff THREADS=1`` wrote every view in 541 s, beside the
sign-off, with the Gray-bus report passing (worst 2.344 ns of delay on
``u_lane3``'s read pointer and 0.292 ns of skew on the read pointers of
``u_lane2`` and ``u_lane3``, at ss). In the timing models the core_clk
pin's clock tree path on a rising edge runs from 2.637 to 3.171 ns at ss,
1.478 to 1.779 ns at tt and 0.986 to 1.182 ns at ff. ``make lane-frequency
NETLIST=build/flow/final.v`` with the lanes at 70.00, 78.00, 70.05 and
74.00 MHz passed (turnaround 54 cycles, ``eb_errors`` 0, build 322 s, run
100 s).

``route_detours.py`` on the final layout counts 2 nets over 2.5 times their
span plus 200 um, 1,517 um over in all (r18: 10 nets, 10,078 um)::

    net                                        length    span  ratio  pins x, y (um)
    u_filter0/net14025                           1330     380    3.5  933-1114, 654-853
    u_lane3/net16100                              786     219    3.6  3908-4035, 1034-1127

Both are high-fanout nets, not detours: ``u_filter0/net14025`` has 58 pins
in its 181 x 199 um box and ``u_lane3/net16100`` 73 pins in its 127 x 93 um
box, so a tree that reaches every pin is well over the box's half
perimeter. The first has the same length in the global router's guides
(1,159 um on ``route_global.odb``), and both have it on the route stage's
layout, before the ECO. The report then counted by the half perimeter
alone, not by a tree's length, so it flagged such nets.

The report now takes as a net's span the rectilinear minimum spanning tree
of its pins. On the same final layout it counts 0 nets. The two nets above
measure 1,330 um of wire against a 1,293 um tree and 786 um against
775 um, within 3% of the tree.

``runs/layout.png`` is the final layout (``make picture``).

5 Against Runs r21 and r18
==========================

The main figures are compared in the following table.

=========================================  ====================  ====================  ====================
Figure                                     r18 (release 1.1)     r21                   r24
=========================================  ====================  ====================  ====================
Verdict                                    FAIL                  FAIL                  PASS
Setup at ss (sign-off)                     -3.133 ns             -2.208 ns             +0.231 ns
Slew and capacitance pins over             57 and 0              3 and 1               0 and 0
Antenna nets                               0                     0                     0
core_clk skew and insertion at ss          0.831, 3.555 ns       0.551, 3.403 ns       0.550, 3.403 ns
Detoured nets on the final layout          10, 10.1 mm over      not run               2, 1.5 mm (fanout)
ECO stage                                  101 min               not read              127 min (one routing)
=========================================  ====================  ====================  ====================
