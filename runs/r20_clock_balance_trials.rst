=====================================================
Run r20: core_clk Tree Balanced by Load at Each Level
=====================================================

1 Cause
=======

The tree of run r16, with the two-corner sessions of run r19, gave 0.715 ns
of core_clk skew and 3.498 ns of insertion at ss on r18's scan database
(commit 5fbfcd1, placement parasitics). The arrivals at each level's output
at ss were read from that tree and are given in the following table.

==========================  ======  ================  ===============
Level output                Count   Arrival (ns)      Spread (ns)
==========================  ======  ================  ===============
Column nets (sixteenths)    16      1.97 to 2.09      0.12
Taps                        112     2.259 to 2.602    0.34
Branches                    411     2.491 to 3.046    0.56
Leaves                      2,703   2.783 to 3.497    0.71
==========================  ======  ================  ===============

Three causes were found.

- Leaf loads were uneven. Of 2,822 leaf drivers, 1,472 had three registers
  or fewer, because free registers were clustered unit by unit and any
  cluster wider than 80 um was halved. On the tree of trial 3 (section 3)
  the sdlclkp_4 delay at ss fits 0.282 ns + 0.0129 ns a register +
  0.00087 ns an um of half perimeter, within 14 ps (standard deviation), so
  a one-register leaf is about 0.14 ns earlier than a full one.
- Taps stood on the trunk, so a tap net carried the whole split in y, up
  to 350 um down to the macro row, and the centre columns carried the
  leaves that follow their unit at the first split from up to four columns
  away. Tap net spans ran from 146 to 929 um.
- The north sides of columns 0 and 15 held one and two leaves. Their taps
  drove one branch each and carried the three earliest sinks, 2.78 to
  2.85 ns.

2 Fix
=====

- Free registers are clustered by place across units within each half of
  the first split, and a leaf is counted to the unit of most of its
  registers. A unit still goes whole to its side at the first split.
- A leaf cluster of 8 registers spans at most 80 um, and each register
  fewer allows 15 um more (``leaf_pin_span``), the fitted ratio above. The
  largest leaf load is that of r16, so the edge at the clock pins stays
  within 150 ps at tt.
- The taps of a column side stand at the centre of its leaves. The split
  in y is then on the column's net, on the clock layers with twice the
  width, and each tap net reaches only its own branches.
- A column's net has one clkbuf_16 for every four taps or 650 um of span,
  in parallel at the split point (``trunk_reach``). The centre columns hold
  up to three times the taps of the others.
- A column side with fewer than five leaves joins the same side of its
  neighbour under the same eighth split.

The levels are unchanged: port buffer, four trunk levels, tap, branch and
leaf, eight in all for every core_clk and axi_clk sink. Gate copies keep the
original's GATE and SCE nets, and free leaves keep GATE tied high and SCE
tied low.

3 Trials
========

Each trial ran the tree stage in both modes on r18's scan database at 3
threads, about 4.5 minutes. The figures are the clock report
(``scripts/clock_report.tcl`` with ``SPEF_SLOW=placement`` and
``SPEF_FAST=placement``) and, for the edges, a session at tt with the slow
fitted wire RC, since the fit has no typical set. The trials are given in
the following table.

=====  ==============================================  ================  ================  ==============
Trial  Change from the start                           core_clk ss       axi_clk ss        Pins over
                                                       skew, insertion   skew, insertion   150 ps at tt
=====  ==============================================  ================  ================  ==============
0      none (this branch at commit 5fbfcd1)            0.715, 3.498      0.357, 3.264      0
1      free leaves across units, leaves within 140     0.646, 3.500      0.395, 3.300      335
       um, taps at their side's mean height
2      leaves within 100 um, branches of equal size,   0.965, 3.780      0.547, 3.503      40
       taps at their branches' centre, column
       drivers per 650 um
3      as 2, leaves within 80 um, column drivers       0.824, 3.673      0.469, 3.464      0
       also per four taps
4      as 3, taps at the side's mean height, branches  0.709, 3.554      0.313, 3.319      0
       dealt to the taps by distance
5      section 2                                       0.484, 3.396      0.437, 3.332      0
=====  ==============================================  ================  ================  ==============

A first start of trial 1 put the trunk at the middle of the leaves' span in
y and was stopped, because the macro clock pins put that middle at 573 um.
Trial 1 gave fuller leaves but heavier ones, and 335 clock pins over 150 ps.
In trials 2 and 3 the taps spread over the column, so the centre column's
net grew to about 1,100 um with up to 31 taps, and the tap delays spread
from 0.26 to 0.80 ns with the edge on that net. In trial 4 the branches of
equal size grouped leaves up to 600 um apart. Trial 5 keeps the branch
grouping of r16 and puts every tap of a side at one point.

4 Results
=========

The figures before and after are given in the following table. The stage's
table is its own two-corner session after repair. The single-corner figures
come from sessions of one corner on the stage's database with placement
parasitics.

==========================================  ====================  ====================
Figure                                      Trial 0               Trial 5
==========================================  ====================  ====================
core_clk skew, insertion at ss              0.715, 3.498 ns       0.484, 3.396 ns
core_clk skew, insertion at ff              0.288, 1.328 ns       0.188, 1.279 ns
axi_clk skew, insertion at ss               0.357, 3.264 ns       0.437, 3.332 ns
axi_clk skew, insertion at ff               0.146, 1.236 ns       0.167, 1.251 ns
core_clk latency at ss, stage's table       2.491 to 3.490 ns     2.608 to 3.389 ns
Tap, branch, leaf outputs at ss             2.26-2.60,            2.31-2.55,
                                            2.49-3.05,            2.58-2.96,
                                            2.78-3.50 ns          2.91-3.40 ns
Clock-pin slew at tt, worst and median      144, 82 ps            144, 107 ps
Leaf drivers, of them three registers or    2,822, 1,472          1,988, 446
fewer
Taps, branches, column-net drivers          112, 411, 16          101, 361, 31
Setup at ss, stage's table                  core_clk -0.077 (3),  core_clk -0.034 (4),
                                            axi_clk +0.593        axi_clk +0.567
Hold at ss and ff, stage's table            +0.101, +0.101 ns     +0.101, +0.101 ns
Shift-mode hold at ss and ff after repair   +0.298, +0.101 ns     +0.332, +0.100 ns
Setup at ss, one corner                     -0.18 ns, TNS -0.78   -0.00 ns, TNS -0.01
Hold at ss and ff, one corner               +0.48, +0.10 ns       +0.47, +0.10 ns
axi_clk hold at ff, one corner              +0.13 ns              +0.12 ns
Cells after the stage                       104,389               102,932
==========================================  ====================  ====================

The remaining setup misses are the ``u_result/res_data`` registers, as in
run r19. The median edge at tt is slower, since the leaves are fuller.

5 Open Points
=============

- axi_clk skew at ss rose from 0.357 to 0.437 ns. It is within 0.6 ns.
- The earliest sinks are now the SRAM ``clk0`` leaves and the light leaves
  of column 15, and the latest are leaves of columns 7 and 8 that follow
  their unit across the first split, on tap nets of up to 800 um.
- A trace from each register to its column on the databases of trials 0
  and 5 found no unit under both halves of the first split. The same trace
  at the quarter split at column 4, where units may divide, found 9.
- Leaves of three or four registers (894) are the halves of full clusters
  that were too wide. They arrive about 0.05 ns ahead of full leaves.
- The stage's check of edges still lists the ``scan_en`` net at the gate
  copies' SCE pins over the 1.5 ns limit, at 15 pins up to 1.97 ns (34 pins
  up to 2.03 ns at the start).
- Routing has added about 15% to the placement figures before. At that
  rate core_clk insertion at ss would reach about 3.9 ns against 3.5 ns, and
  skew about 0.56 ns against 0.6 ns.
- Not run: routing, extraction, the sign-off, the scan shift simulation and
  the equivalence check on this tree. The budget table of the
  specification, section 7.5, was not recomputed, since no level changed.
