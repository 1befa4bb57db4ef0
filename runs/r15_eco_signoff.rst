r15 Run with the ECO Stage: Repair on the Routed Database in Both Modes
=======================================================================

Run r15 is the first whole run in which the ECO stage repairs the routed
database and fill, the sign-off and the own checks take its result. It also
carries the Gray-bus equalization of the clock-tree stage's shift-mode hold
repair. The trials below, on run r14's databases, found both.

1 Trials on r14's databases
---------------------------

Each ECO trial read r14's routed database (``route.odb``) and the route
stage's extracted parasitics into a copy of the repository, and ran
``flow/eco.tcl`` step by step at a pinned thread count.

**Trial A: route only the changed nets.** The functional-mode session
repaired with r14's extracted parasitics (slew and capacitance: 3 cells
resized; setup: 3 resized and 1 cloned, -0.324 to +0.214 ns in the repair's
own estimate; hold: 7 buffers), legalized with every other cell locked,
removed the wires of the 127 nets on the 71 new or changed cells, ended the
incremental global route and ran the detailed router in the same session.
The router stopped in its first iteration on a net that the repair had not
touched::

    [ERROR DRT-1231] Pin u_filter1/coef\[349\]_reg/RESET_B does not have access point
    eco: DRT-1231 on u_filter1/coef\[349\]_reg/RESET_B, net u_filter1/net13320 routed again
    [ERROR DRT-1231] Pin u_filter1/coef\[404\]_reg/RESET_B does not have access point
    eco: DRT-1231 on u_filter1/coef\[404\]_reg/RESET_B, net u_filter1/net18345 routed again
    [INFO DRT-0199]   Number of violations = 2419.
    Total wire length = 4839342 um.

With those reset nets' wires removed too (the way round DRT-1231 that the
sign-off's notes give), the third run of the router got past the error but
kept 2,419 markers (shorts and spacing on met1 to met3) through 64
iterations, with the total wire length within 20 um of r14's (4,839,322 um),
so the changed nets were not being routed. The trial was stopped.

**Trial B: route the whole block from its guides.** The repair sessions are
as in A, and the shift-mode session follows the functional one before any
detailed routing: hold in shift mode on the route stage's parasitics (43
endpoints, 94 buffers), then ``flow/gray_equalize.tcl``. Every signal net
then loses its wires and keeps its guides, and the detailed router routes the
block again (0 markers, 22 minutes at 12 threads),
followed by three rounds of diodes (73 nets, then 9, 2 and 0) and decap. The
stage took 51 minutes (functional session 3 at 4 threads, shift session with the routing
45, report 2.5).

=========================================  ===============  ==================
Item (sign-off on the layout)              r14              Trial B
=========================================  ===============  ==================
Setup at ss                                -0.324 ns        +0.406 ns
Hold, worst of both modes                  -0.060 ns (ff)   +0.093 ns
Antenna nets                               1                0
Slew pins over at ss / tt / ff             83 / 8 / 5       41 / 3 / 0
Capacitance pins over at ss / tt           4 / 1            3 / 0
Clock checks                               pass             pass
Gray buses, worst skew at ss               1.199 ns         0.245 ns
=========================================  ===============  ==================

The figures come from ``signoff run signoff/gimbalring.toml --only
slack,clocks,antenna,electrical`` on the trial's filled layout (fill,
netlist and GDS written by ``flow/finish.tcl`` and the stream step) and from
``scripts/gray_bus_report.tcl`` on that run's parasitics. The sign-off also
failed the pending rows of slack and antenna, since nothing failed under
them. What is left in electrical is one net that detailed routing takes
round a macro channel (``u_wseq0/net11553``, from ``place11554`` at
1,936.6/443.4 um to ``u_wseq0/_5781_`` at 2,036.4/97.9 um, 2.977 ns at ss),
38 pins at 1.56 ns on nets that the whole-block routing made longer than
the repair had seen, and three SRAM outputs (``u_terr1`` and ``u_rerr1``
``dout0``, up to 29.76 fF against 27.56).

**Trial C** is trial B with the repair's margins raised from 10% to 20% for
slew and 30% for capacitance, so that nets near a limit before the
whole-block routing are repaired too. Repair in functional mode resized 8
cells and buffered 1 net for slew and capacitance, resized 3 and cloned 2
for setup, and inserted 26 hold buffers; shift mode took 93 hold buffers
(42 endpoints). After the whole-block routing, diodes took 63 antenna nets
to 0 in three rounds. The same sign-off checks on its layout read:

=========================================  ===============  ==================
Item (sign-off on the layout)              Trial B          Trial C
=========================================  ===============  ==================
Setup at ss                                +0.406 ns        +0.416 ns
Hold, worst of both modes                  +0.093 ns        +0.092 ns
Antenna nets                               0                0
Slew pins over at ss / tt / ff             41 / 3 / 0       3 / 3 / 0
Capacitance pins over at ss / tt           3 / 0            2 / 0
Clock checks                               pass             pass
Gray buses, worst skew at ss               0.245 ns         0.244 ns
=========================================  ===============  ==================

The three slew pins are the one net round the macro channel
(``u_wseq0/_5781_/A1`` and its two diodes, 2.770 ns at ss), and the two
capacitance pins ``u_terr1`` ``dout0[4]`` and ``dout0[14]`` (29.40 and
29.34 fF against 27.56). The flow takes trial C's margins.

The equalization was tried in the clock-tree stage on r14's scan database
(both modes of ``flow/cts.tcl``): it added one dlygate4sd3_1 to bit 3 of
the lane 0 and lane 3 write pointers, which r14's repair had left without
one::

    gray equalize: u_lane0 wr u_lane0/g_pointer_sync\[3\].u_wr_sync/stage\[0\]_reg/D takes sky130_fd_sc_hd__dlygate4sd3_1
    gray equalize: u_lane0 wr pointer, delay cells per bit: 1 1 1 1
    gray equalize: 2 cells added

In trial B's shift-mode session the repair itself had put one on every bit
of the four write pointers, so the equalization added none.

2 Stages
--------

The stages up to routing ran in a fresh clone of commit 7c395bf with an
empty build folder (``make route``). The clone was then moved on to commit
f922689, whose changes (the ECO's margins and a comment, documents, the
pending list and the hand-off script) leave the inputs of those stages as
they were, and ``make signoff SIGNOFF_FLAGS=--record`` found them unchanged
and ran the ECO, fill and the sign-off. An ECO started before that at
commit 2348465 (10% margins) was stopped in its detailed routing when trial
C's result came in. The stages took the following times (seconds, from
each stage's ``.time``).

=========  =========  =====  =========  ====  =====  =====  =====  ======
Synthesis  Floorplan  Power  Placement  Scan  Trees  Route  ECO    Finish
=========  =========  =====  =========  ====  =====  =====  =====  ======
70         7          7      1,908      5     391    3,875  2,929  62
=========  =========  =====  =========  ====  =====  =====  =====  ======

Placement is that of r14 (-0.926 ns at ss on placement parasitics, on
``res_ready``). The tree stage is r14's with the equalization, which gave
bit 3 of the lane 0 and lane 3 write pointers their delay cell::

    gray equalize: u_lane3 wr u_lane3/g_pointer_sync\[3\].u_wr_sync/stage\[0\]_reg/D takes sky130_fd_sc_hd__dlygate4sd3_1
    gray equalize: u_lane3 wr pointer, delay cells per bit: 1 1 1 1
    gray equalize: 2 cells added

Global routing ended with no overflow. The route stage's repair found 2,866
slew and 62 capacitance misses on the global route, resized 2,680 cells and
inserted 285 buffers; detailed routing ended without markers, and the
antenna rounds took 103 nets to 0 (266, 46 and 1 diodes). Its report on
extracted parasitics gave core_clk -0.200 ns at ss (1 endpoint).

The ECO's functional-mode session found 8 slew and 23 capacitance misses
with its margins (resized 4 cells, inserted 4 buffers), 2 setup endpoints
(3 cells resized) and 40 hold endpoints (38 buffers); the shift-mode session
found 42 hold endpoints (93 buffers), and the equalization added none. Its
report (``build/flow/eco.rpt``) reads::

    Routed: 38 slew, 3 capacitance, 0 antenna violations
    func: 145 cells new or changed, 197 nets lose their wires
    shift: 186 cells new or changed, 373 nets lose their wires
    detailed routing: 101930 nets routed from their guides, 78 antenna nets, 0 after 2 rounds, 0 router markers
    After the ECO: 12 slew, 3 capacitance, 0 antenna violations

and after it core_clk met setup at ss by +0.331 ns and axi_clk by +0.126 ns
in the flow's own extraction.

3 Sign-off
----------

The sign-off command ended as follows (passing checks shortened to their
lines)::

    PASS  antenna      1 of 1 items passed, 394 s
    OPEN  electrical   11 of 19 items passed, 583 s
        fail slew/func/ss_100C_1v60: 12 pins over; worst place15097/A 2.232 ns (at most 1.5), ANTENNA_5705/DIODE 2.232 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 3 pins over; worst u_terr1/u_macro/dout0[4] 41.35 fF (at most 27.56), load_slew18823/X 194.4 fF (at most 181.3)
        fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_terr1/u_macro/dout0[4] 37.25 fF (at most 27.56)
        fail capacitance/func/ff_n40C_1v95: 1 pins over; worst u_terr1/u_macro/dout0[4] 33.64 fF (at most 27.56)
    PASS  slack        42 of 42 items passed, 589 s
    PASS  clocks       25 of 25 items passed, 775 s
    PASS  lvs          11 of 11 items passed, 1328 s
    PASS  drc          3 of 3 items passed, 2871 s
    SIGNOFF OPEN gimbalring (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

The same failures stand in shift mode. Every other check passed: design,
size, structure, bench, equiv, crossings, coverage, grid, placement,
gatesim, parasitics, macros, power, corners, routing, ir, constrained,
exceptions, sdc, mutants, rtl and goals.

The own checks read::

    PASS  utilization    46.10%, window 44 to 48%
    PASS  floorplan
    FAIL  core_clk  slow   10360     4.239     6.230     2.528   3.5   0.6
    FAIL  axi_clk   slow     329     4.497     5.453     1.326   3.5   0.6
    PASS  rclk2     slow     238     2.233     2.410     0.248   3.0   0.5
    FAIL  core_clk  fast   10360     1.559     2.184     0.799   3.5   0.6
    PASS  axi_clk   fast     329     1.588     1.877     0.421   3.5   0.6
    PASS  gray_buses
    PASS  scan_shift
    PASS  reset_rtl
    PASS  reset_netlist

(clock rows: clock, corner, sinks, mean, latest and skew in ns, then the
insertion and skew targets). The Gray-bus report's worst figures are
2.249 ns of delay (``u_lane1`` write pointer) and 0.283 ns of skew
(``u_lane3`` read pointer), at ss. ``route_detours.py`` on the final
database finds 4 detoured nets, 4,583 um over their spans, the worst
``net15089`` (2,848 um for 809 um, pins at 2,169 to 2,649 by 154 to
483 um, in the centre gap of the macro row).

After the sign-off, ``make -j3 handoff THREADS=1`` wrote the hand-off views
of this layout in about 5 minutes (Gray-bus report PASS), and ``make
lane-frequency NETLIST=build/flow/final.v`` passed on its final netlist
(``runs/lane_frequency.rst``).

4 Against run r14
-----------------

The figures of both runs are given in the following table (sign-off command
and own checks, ss unless stated).

=============================================  ==============================  ==============================
Figure                                         r14                             r15
=============================================  ==============================  ==============================
Setup, func, ss                                -0.324 ns, 1 endpoint           +0.331 ns
Setup at tt and ff                             +2.268, +3.388 ns               +2.699, +3.688 ns
Hold, func, ss, tt, ff                         +0.319, +0.151, +0.074 ns       +0.257, +0.168, +0.097 ns
Hold, shift, worst                             -0.060 ns (ff, 12 endpoints)    +0.097 ns (ff)
Slew pins over at ss, tt, ff                   83, 8, 5                        12, 0, 0
Capacitance pins over at ss, tt, ff            4, 1, 0                         3, 1, 1
core_clk skew and insertion                    2.417, 6.126 ns                 2.528, 6.230 ns
axi_clk skew and insertion                     1.301, 5.304 ns                 1.326, 5.453 ns
rclk skew, worst                               0.258 ns (rclk2)                0.248 ns (rclk2)
Gray-bus worst delay and skew                  2.240, 1.199 ns (u_lane0 wr)    2.249, 0.283 ns
Antenna nets                                   1                               0
Detoured nets (route_detours.py, wires)        6, 9.2 mm over their spans      4, 4.6 mm over their spans
Mutants caught, all and control                28 of 30, 19 of 20              28 of 30, 19 of 20
Cell area                                      873,929 um2                     876,586 um2
Wire length                                    4.839 m                         4.835 m
Static IR drop on VDD, power at tt             0.89%, 151.7 mW                 0.89%, 151.8 mW
=============================================  ==============================  ==============================

5 Reading
---------

The ECO fixes the timing misses at their place: setup and hold are
repaired on the routed layout's extracted parasitics, in each mode's own
constraints, and the sign-off then agrees with the flow's report (+0.331 ns
at ss in both). The Gray buses pass because every bit of a pointer bus now
carries the same delay cells.

What is left has two causes:

- The whole-block routing after the repair takes some nets longer than the
  routing that the repair saw. The repair found 8 slew and 23 capacitance
  misses with its margins, and the new routing left 12 slew and 3
  capacitance pins, on nets into the centre gap of the macro row and at
  ``u_terr1``'s ``dout0[4]``, whose 41.35 fF is well over what any earlier
  run gave on an SRAM output. A second repair round on the ECO's own
  routed parasitics, routing only the changed nets, would be the next
  attempt, once incremental routing on a routed database works.
- The clock-tree insertion and skew are unchanged by the ECO (the tree is
  r14's), and miss as in r14.

Not read in this run: the placement of units by data flow (as in r10), and
the first ECO started at commit 2348465, which was stopped in its detailed
routing and left no database.
