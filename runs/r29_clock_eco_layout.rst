=====================================================================
Run r29: Clock ECO on the Mended RTL's Layout
=====================================================================

1 Run
=====

Run r29 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``aa51881`` beside the locked limits. Against release 1.4 (run r28,
commit ``1895103``) the RTL, the constraints and every stage up to the ECO
are the same files. The ECO's placement and routing procedures are moved
into ``flow/eco_common.tcl``, and a clock ECO stage
(``flow/clock_eco.tcl``) runs between the ECO and fill (design review,
R52).

The build folder began with run r28's stage outputs from synthesis to
routing, copied from r28's build, which r28 had made from an empty build
folder at ``1895103``; make found their inputs unchanged by hash and did
not run them. The ECO ran in a first invocation at commit ``806e439``
(3,713 s), whose files of the ECO stage are those of ``aa51881``, and its
``eco.odb`` is byte-identical to run r28's. That invocation was stopped
when it reached the clock ECO, whose script had changed. The second
invocation, at ``aa51881``, found the ECO's inputs unchanged and ran the
clock ECO, fill, the sign-off command and the own checks.

Stage times, at 12 threads for the ECO and the clock ECO: the ECO 3,713 s
(four of its routing sessions stopped on DRT-1231, on the same pins as in
r28), the clock ECO 694 s, fill 53 s, and the sign-off command at 6 jobs
about 2,560 s (its DRC check ended at 2,558 s); with the own checks the
second invocation took 3,650 s. ``make -j3 handoff THREADS=1``, ``make
lane-frequency NETLIST=build/flow/final.v``, ``make picture`` and
``route_detours.py`` ran beside the sign-off once fill had ended, and
``signoff run --release`` after the own checks.

2 Clock ECO
===========

The stage reads the ECO's database and its slow-corner parasitics, and
measures the arrival of core_clk's rising edge at every leaf output at
ss. Each branch of a tap whose latest leaf is within 0.05 ns of a target
(here at or after 3.413 ns, since the earliest leaf is at 2.863 ns) moves
to the nearest tap that is at least 100 um nearer to it, has fewer than
four branches and a latest leaf at or before 3.313 ns. Its report::

    Before the clock ECO: core_clk leaf outputs at the slow corner from 2.863 to 3.504 ns, 0.641 ns apart

    Branches of the taps whose latest leaf is at or after 3.413 ns

      clock_branch_196   from clock_tap_8_north_54     (latest leaf 3.447 ns,  342 um) to clock_tap_7_north_42     (3.080 ns,  219 um)
      clock_branch_193   from clock_tap_8_north_54     (latest leaf 3.447 ns,  215 um) to clock_tap_7_north_40     (3.173 ns,   82 um)
      clock_branch_203   from clock_tap_8_south_56     (latest leaf 3.504 ns,  385 um) to clock_tap_7_south_48     (3.295 ns,  209 um)
      clock_branch_201   from clock_tap_8_south_56     (latest leaf 3.504 ns,  694 um) to clock_tap_6_south_38     (3.240 ns,  229 um)

    4 branches move

    clock, detailed routing: 487 nets without wires (0 on pins without an access point),
      0 nets routed again as a whole block, 0 antenna nets, 0 after 0 rounds, 0 router markers

    After the clock ECO: core_clk leaf outputs at the slow corner from 2.863 to 3.444 ns, 0.581 ns apart

    Latest leaf of each tap, before and after

      clock_tap_8_north_54     3.447 3.399 ns
      clock_tap_7_north_42     3.080 3.292 ns
      clock_tap_7_north_40     3.173 3.335 ns
      clock_tap_8_south_56     3.504 3.368 ns
      clock_tap_7_south_48     3.295 3.444 ns
      clock_tap_6_south_38     3.240 3.343 ns

(the routing line is wrapped here). ``clock_tap_8_south_56`` kept two
branches and ``clock_tap_8_north_54`` two. A tap that took a branch got
later by 0.10 to 0.21 ns, and ``clock_tap_7_south_48`` became the latest
tap, 0.031 ns past the limit that had selected the donors; the rule does
not estimate a receiving tap's new delay.

Only the tap nets change. The stage then routes the whole block globally,
and the detailed routing session routes the changed nets with every
non-default-rule net of the clock tree, as the ECO does. The stage's
``clock_eco.odb`` is byte-identical to that of the last trial below, run
on r28's ECO database at ``aa51881``'s script.

Before this form, two trials on run r28's ECO database, in a scratch
build folder, gave each late tap a second clkbuf_16 beside it
on the same input and output nets (commit ``806e439``). Eight taps got one.
With an incremental global route, the router dropped the non-default rule
of the column net ``core_clk_trunk_8_9`` and of one tap net for congestion
(GRT-0273), and the latest leaf came out at 3.657 ns. With a global route
of the whole block, no rule was dropped, but the column net still took
103 um of met1 and 86 um of met2 (56 and 48 um before) and the tap net of
``clock_tap_8_south_56`` 1,452 um of met3 and met4 (915 um before), and the
latest leaf came out at 3.583 ns. In both the column's taps received the
clock about 0.04 ns later, and the second driver gained less than its
longer net lost.

The functional-mode table of the stage's own extraction, two corners in
one session (rclk rows left out)::

    After the clock ECO, functional mode, extracted parasitics
    corner clock      setup_wns  setup_tns  fails  hold_wns   hold_tns  fails
    slow   axi_clk        1.665      0.000      0    -1.310   -187.240    311
    slow   core_clk       0.242      0.000      0     0.122      0.000      0
    fast   axi_clk        2.937      0.000      0    -2.003   -959.412    779
    fast   core_clk       3.381      0.000      0     0.070      0.000      0

The axi_clk hold figures are the two-corner latency mixing of run r19, as
in the ECO's own report. The final layout holds 115,049 cells, 8,169
buffers, 45,630 taps and 258,720 fill and decap cells, r28's counts.

3 Sign-off
==========

The sign-off command printed (checks in the order printed, times from its
start; notes left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  bench        19 of 19 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  crossings    10 of 10 items passed, 159 s
    PASS  coverage     3 of 3 items passed, 187 s
    PASS  antenna      1 of 1 items passed, 315 s
    PASS  grid         7 of 7 items passed, 463 s
    PASS  parasitics   3 of 3 items passed, 487 s
    PASS  electrical   19 of 19 items passed, 491 s
    PASS  slack        42 of 42 items passed, 496 s
    PASS  corners      12 of 12 items passed, 511 s
    PASS  placement    4 of 4 items passed, 568 s
    PASS  power        7 of 7 items passed, 628 s
    PASS  constrained  19 of 19 items passed, 732 s
    PASS  clocks       25 of 25 items passed, 732 s
    PASS  exceptions   3 of 3 items passed, 732 s
    PASS  sdc          26 of 26 items passed, 732 s
    PASS  routing      6 of 6 items passed, 754 s
    PASS  gatesim      24 of 24 items passed, 759 s
    PASS  ir           2 of 2 items passed, 787 s
    PASS  macros       11 of 11 items passed, 791 s
    PASS  mutants      2 of 2 items passed, 913 s
    PASS  rtl          7 of 7 items passed, 1018 s
    PASS  lvs          11 of 11 items passed, 1439 s
    PASS  drc          3 of 3 items passed, 2558 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gimbalring: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record. Figures from its report:

- Setup in functional mode +0.177 ns at ss (``res_ready`` to
  ``u_result/res_data[24]_reg/D``), +2.940 ns at tt and +4.002 ns at ff;
  hold +0.343, +0.158 and +0.070 ns (at tt and ff
  ``u_wseq1/packet_word2[27]_reg`` to ``u_result/slot_word[213]_reg/SCD``,
  the worst of shift mode too, +0.128 ns at ff in r28; its capturing
  register hangs on ``clock_tap_7_south_48``); removal +0.106 ns at ff.
- No pin over its slew, capacitance or fanout limit at any corner in either
  mode (worst slew 0.803 ns at ``u_sched1/u_macro/addr0[1]``, at ss).
- Clock slew at tt 140.3 ps (limit 150); port registers within their bounds
  (axi_clk 0.298 ns of 0.75, core_clk 0.250 ns of 0.5, at ss).
- Power 143.7 mW at tt on the workload; static drop 0.85% on VSS (15.3 mV)
  and 0.84% on VDD (15.2 mV).
- Coverage 98.3% of lines and 95.3% of branches; mutants 28 of 30 caught and
  19 of 20 control (survivors ``u_pes1.a_strong`` and two in the CORDIC's
  queue logic, as in r28).
- 97,400 synthesized cells (93,363 counted by the size check, 11,691
  registers); 115,049 placed cells, 897,894 um2 of standard cells; 4.969 m
  of wire, 810,353 vias, 0 router violations, 0 opens and shorts; 0 DRC
  markers from the kit's deck, with the SRAMs' insides and the density
  rules not checked; LVS with the SRAMs as black boxes (419,405 instances,
  107,002 nets and 303 ports compared).
- The RTL comparison rests 27 of 35,471 compare points on 20,000 random
  cycles (the demodulators' pipeline sums), as its note says.

``signoff run --release`` on the same build, with its own ``--out`` and
started once the own checks had ended, took 2,545 s and ended ``SIGNOFF
PASS`` with 30 checks: the 29 above, with the same items, and ``record``
(25 of 25 figures within their bounds of ``runs/signoff.csv``, which this
run's ``--record`` had written).

4 Own Checks, Hand-off and Lane Frequency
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

So ``make signoff`` ended with exit status 2, the sign-off having passed
and the unit check alone failing. The clock report on the sign-off's
parasitics::

    verdict clock     corner  sinks   mean_ns    max_ns   skew_ns max<= skew<=
    PASS  core_clk  slow   10601     3.195     3.447     0.584   3.5   0.6
    PASS  axi_clk   slow     333     3.151     3.379     0.553   3.5   0.6
    PASS  rclk0     slow     236     1.620     1.631     0.090   3.0   0.5
    PASS  rclk1     slow     237     1.888     1.929     0.145   3.0   0.5
    PASS  rclk2     slow     238     2.211     2.444     0.410   3.0   0.5
    PASS  rclk3     slow     236     1.667     1.678     0.063   3.0   0.5
    PASS  core_clk  fast   10601     1.189     1.269     0.204   3.5   0.6
    PASS  axi_clk   fast     333     1.172     1.257     0.206   3.5   0.6

(the fast rclk rows pass with at most 0.160 ns of skew). core_clk meets
its targets at ss by 16 ps of skew and 53 ps of insertion, where r28 missed
them by 43 and 6 ps. The unit check fails on the same seven of ten units
as in r28, with the same figures (``u_regs`` 960 um from its box, the
write sequencers 1,191 and 1,511 um, the CORDIC 1,135 um, ``u_pes0`` and
``u_pes1`` 357 and 287 um, ``u_timebase`` 252 um), and on 61 other logic
cells in the centre gap (first ``clock_leaf_1231``); the 192 SRAM read
buffers pass. It stands in ``signoff/pending`` as ``unit-placement``.

``make -j3 handoff THREADS=1`` wrote every view in 273 s, beside the
sign-off, with the Gray-bus report passing with r28's figures (worst
2.332 ns of delay and 0.309 ns of skew, both on ``u_lane0``'s read
pointer, at ss). In the timing models the core_clk pin's clock tree path
on a rising edge runs from 2.653 to 3.211 ns at ss, 1.481 to 1.790 ns at
tt and 0.987 to 1.184 ns at ff. ``make lane-frequency
NETLIST=build/flow/final.v`` with the lanes at 70.00, 78.00, 70.05 and
74.00 MHz passed (turnaround 54 cycles, ``eb_errors`` 0, 120 packets, build
158 s, run 69 s). ``route_detours.py`` on the final layout counts no
detoured net. ``runs/layout.png`` is the final layout (``make picture``).

5 Against Run r28
=================

The main figures are compared in the following table.

=======================================  =======================  =======================
Figure                                   r28 (release 1.4)        r29
=======================================  =======================  =======================
Verdict                                  PASS, 29 checks          PASS, 29 checks
Own checks failing                       unit places, core_clk    unit places
                                         tree at ss
core_clk skew and insertion at ss        0.643, 3.506 ns          0.584, 3.447 ns
Setup at ss (sign-off)                   +0.178 ns                +0.177 ns
Hold at ff, functional and shift mode    +0.086, +0.086 ns        +0.070, +0.070 ns
Signal wire                              4,968,210 um             4,969,103 um
Vias                                     810,283                  810,353
Power at tt                              143.7 mW                 143.7 mW
=======================================  =======================  =======================

The lane-frequency run, the turnaround and the Gray buses are the same in
both.
