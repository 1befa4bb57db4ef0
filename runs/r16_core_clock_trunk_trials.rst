r16 Trials: core_clk Tree Built to the Level Budget
===================================================

Run r15 closed with a core_clk tree of 2.528 ns skew and 6.230 ns insertion
at ss, built by the tree builder and patched four times (trimmed early gates,
lifted late gates, leaf buffers under gates, own buffers for the SRAMs), each
patch adding a level. Run r16 replaces it with the shape of the
specification, section 7.5: a port buffer, an equal-length binary trunk to 16
columns, taps, one branch level and one leaf level of sdlclkp_4, gate copies
and free leaves alike. The trials ran the clock-tree stage alone on the
baseline's scan database of commit fa250b0, with 4 threads, about 220 s for
both modes. The figures below are placement estimates of the tree stage, not
routed results.

1 Trials
--------

Trial 1 left a copy of each register port gate unconnected (a bug in the
copy of the first cluster) and gave one tap a 1.1 ns edge: whole units moved
across the quarter splits put leaves up to 1 mm from their tap, at 0.33 pF.
The quarter splits now move only the leaves in the column next to the split,
each tap drives at most four branches, and each branch at most 10 leaves
within 200 um. Trial 4 added back a leaf buffer for the seven rclk clock
pins (four of them scan lockup latches) that the tree builder left on long
nets, which the old stage had done in its edge rounds.

The clock report (``SPEF_SLOW=placement``) on the stage's database gave the
following lines for trial 4 and for the baseline's own clock-tree stage.

::

    FAIL  core_clk  slow   10348     3.231     3.642     0.797   3.5   0.6
    FAIL  axi_clk   slow     329     3.444     3.804     0.879   3.5   0.6
    PASS  core_clk  fast   10348     1.222     1.387     0.325   3.5   0.6
    PASS  axi_clk   fast     329     1.277     1.414     0.319   3.5   0.6
    INFO  levels of core_clk free sinks (levels:sinks) 8:7904
    INFO  levels of core_clk gated sinks (levels:sinks) 8:2444
    INFO  levels of axi_clk gated sinks (levels:sinks) 8:66 9:263

    baseline
    FAIL  core_clk  slow   10360     4.090     5.359     1.656   3.5   0.6
    FAIL  axi_clk   slow     329     4.266     5.035     1.077   3.5   0.6
    INFO  levels of core_clk free sinks (levels:sinks) 7:7750 8:166
    INFO  levels of core_clk gated sinks (levels:sinks) 7:2037 8:375 9:32
    INFO  levels of axi_clk gated sinks (levels:sinks) 10:204 11:116 13:9

2 Results
---------

The figures before and after are given in the following table. Setup and
hold are single-corner sessions on the stage's database after repair.

======================================  =================  =================
Figure                                  Baseline           Trial 4
======================================  =================  =================
core_clk skew, insertion at ss          1.656, 5.359 ns    0.797, 3.642 ns
core_clk skew, insertion at ff          0.566, 1.953 ns    0.325, 1.387 ns
axi_clk skew, insertion at ss           1.077, 5.035 ns    0.879, 3.804 ns
axi_clk skew, insertion at ff           0.401, 1.815 ns    0.319, 1.414 ns
Setup, core_clk and axi_clk at ss       +1.753, +1.871 ns  +1.188, +1.860 ns
Hold, core_clk at ss and ff             +0.267, +0.116 ns  +0.372, +0.111 ns
Hold, axi_clk at ss and ff              +0.710, +0.224 ns  +6.021, +2.068 ns
Clock-pin slew at tt, worst and median  167, 91 ps         142, 83 ps
Clock-pin slews over 150 ps at tt       4                  0
Cells after the stage                   102,431            106,083
======================================  =================  =================

The trunk keeps to the level budget: the sixteenth-column nets are reached
at 1.97 to 2.15 ns against 2.08 ns in the budget. The taps (2.25 to 2.69 ns)
and branches (2.53 to 3.16 ns) spread by the length of the split in y, and
the leaves by their load, since 1,413 of the 2,786 leaf drivers have three
registers or fewer (units and gates leave small remainders). The latest sink
is 0.14 ns over the 3.5 ns target and the skew 0.2 ns over 0.6 ns on the
placement estimate, and routed parasitics will add to both.

3 Open Points
-------------

- The register port's gated groups still pass two gates (level 9) until its
  RTL gates them on core_clk directly (the plan review, case R35).
- ``clk1`` of each macro is tied high by the stage, since the RTL still
  clocks it. The equivalence check against the RTL will differ there until
  the RTL ties it (the plan review, case R37).
- The stage's own timing table, with both corners in one session, shows
  axi_clk hold at ff 1.8 ns worse than a session of that corner alone,
  because the generated clock takes the slow delays up to its source. With
  the divider's copies at the leaves this is now about 2 ns of source
  latency, and hold repair in the stage acts on it.
- Not run: routing, extraction, sign-off, the scan shift simulation and the
  equivalence check on this tree.
