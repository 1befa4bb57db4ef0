r14 Clean Run: Leaf Buffers under the Gates and Antenna Repair after Routing
============================================================================

Run r14 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
5f185be with an empty build folder, run once from start to end. It carries
the changes that the trials below found on run r13's databases: a level of
leaf buffers under every small clock gate, a buffer for every SRAM clock pin,
leaf clusters of 16, antenna repair on the routed wires with decap after it,
and margins on the route stage's repair (review R28 to R30).

1 Trials on r13's databases
---------------------------

The clock slew at tt was read on r13's tree database with placement
parasitics, the slow wire RC and the tt library. That estimate is pessimistic
against the routed result: it put 8,218 of r13's clock pins over 150 ps,
where the sign-off found 6,019. On r13's routed tree the clkbuf_16 leaves
with 24 to 31 registers had a median edge of 150 ps at tt, and those with 16
or fewer about 100 ps. The clock gates, sdlclkp_4, reached 236 ps median with
8 to 15 registers. Each tree trial was built from r13's scan database
(``flow/cts.tcl`` in both modes, about 8 minutes at 3 threads).

=====  ====================================================  ==============  ================
Trial  Tree                                                  Pins > 150 ps   core_clk at ss,
                                                             (estimate, tt)  median and max
=====  ====================================================  ==============  ================
r13    gates drive up to 30 registers, clusters of 30        8,218           4.03, 5.05 ns
i      clusters of 16 in 60 um, a clkbuf_16 for every 16     42              4.02, 5.05 ns
       registers under each gate, SRAM pins buffered
j      as i, buffers every 350 um in place of 550            42              4.20, 5.29 ns
k      as i, own leaf buffers for clock pins over 0.18 ns    22              4.03, 5.49 ns
       at ss, trunk rule on the SRAM clock nets
k2     as k, leaf groups also split beyond 80 um             4               4.11, 5.36 ns
=====  ====================================================  ==============  ================

Trial j made the tree 0.2 ns deeper for no gain and was dropped. The four
pins left in k2 are the SRAMs' ``clk1`` pins, whose wider wire the estimate
does not model. The tree stage of the flow is k2.

The antenna trial read r13's global-route database, took the decap out and
ran detailed routing (no marker), then up to three rounds of diode repair and
incremental detailed routing in the same session, and placed the decap last::

    trial: after DRT antennas 139
    [INFO GRT-0015] Inserted 397 diodes.
    trial: round 1 antennas 13
    [INFO GRT-0015] Inserted 30 diodes.
    trial: round 2 antennas 1
    trial: round 3 antennas 0
    [INFO DPL-0001] Placed 261147 filler instances.

No round stopped in pin access, unlike the repairs on a routed database read
into a new session (runs r12). ``route_detours.py`` found the same long nets
before the rounds and after them (5 and 4 nets, 3.6 and 3.0 mm over their
spans), so the rounds added no detour.

2 Stages
--------

The stages took the following times (seconds, from each stage's ``.time``).

=========  =========  =====  =========  ====  =====  =====  ======
Synthesis  Floorplan  Power  Placement  Scan  Trees  Route  Finish
=========  =========  =====  =========  ====  =====  =====  ======
71         9          7      2,208      6     408    3,655  50
=========  =========  =====  =========  ====  =====  =====  ======

Placement is that of r13 (-0.926 ns at ss on placement parasitics, on
``res_ready``). The tree stage rebuilt 111 gated trees with 828 leaf buffers
and gave 250 clock pins leaf buffers of their own; after its repair core_clk
met setup at ss by +0.119 ns on placement parasitics and axi_clk missed by
-0.133 ns on two endpoints. The route stage's repair with its margins found
2,869 slew and 62 capacitance misses on the global route, resized 2,684
cells and inserted 282 buffers. Detailed routing ended without markers, and
the antenna rounds went as follows::

    route: 105 antenna nets after detailed routing
    route: antenna round 1, 264 diodes
    route: 12 antenna nets after round 1
    route: antenna round 2, 45 diodes
    route: 1 antenna nets after round 2
    route: antenna round 3, 7 diodes
    route: 1 antenna nets after round 3

The route stage's own report on extracted parasitics gave core_clk -0.324 ns
(1 endpoint) and axi_clk +0.214 ns at ss.

3 Sign-off
----------

The sign-off command ended as follows::

    PASS  drc          3 of 3 items passed, 2431 s
    PASS  lvs          11 of 11 items passed, 1162 s
    OPEN  antenna      0 of 1 items passed, 419 s
        fail nets: 1 nets break an antenna rule: net15930 on met3 at u_filter0/_11816_/B (ratio 4444.15, at most 4177.88)
    OPEN  electrical   9 of 19 items passed, 462 s
        fail slew/func/ss_100C_1v60: 83 pins over; worst u_filter1/final_sum_reg/D 3.658 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 4 pins over; worst u_filter1/final_partial_reg/Q 428.6 fF (at most 206.9), u_wseq0/place11554/X 531.2 fF (at most 353.4)
    FAIL  slack        39 of 42 items passed, 469 s
        fail setup/func/ss_100C_1v60: -0.32428 ns (at least 0), u_sched1/u_macro/dout0[8] to u_wseq1/br_rdata[8]_reg/D; 1 of 23454 endpoints miss
        fail hold/shift/tt_025C_1v80: -0.046555 ns (at least 0), u_lane0/buffer[3][7]_reg/Q to u_lane0/g_stage[0].word_q[7]_reg/D; 1 of 23419 endpoints miss
        fail hold/shift/ff_n40C_1v95: -0.060016 ns (at least 0), u_lane0/buffer[3][18]_reg/Q to u_lane0/g_stage[0].word_q[18]_reg/D; 12 of 23419 endpoints miss
    FAIL  clocks       25 of 26 items passed, 642 s
        fail pending/*: nothing fails under the pending row gimbalring:clocks: remove the row
    SIGNOFF FAIL gimbalring (not signed off): 24 passed; failed: slack, clocks; open: antenna, electrical

The clocks check failed only because its pending row had nothing left to
cover: clock slew at tt and every port register's bound pass. slack had no
pending row. With the clocks row removed and a slack row added (commit after
this run), ``signoff run --only slack,clocks,antenna,electrical`` on the same
layout reads::

    OPEN  antenna      0 of 1 items passed, 148 s
    OPEN  electrical   9 of 19 items passed, 237 s
    OPEN  slack        39 of 42 items passed, 237 s
    PASS  clocks       25 of 25 items passed, 401 s
    SIGNOFF PARTIAL gimbalring (not signed off): 1 passed; open: antenna, slack, electrical; not run: ...

The own checks of the full run read::

    PASS  utilization    46.10%, window 44 to 48%
    PASS  floorplan
    FAIL  core_clk  slow   10360     4.224     6.126     2.417   3.5   0.6
    FAIL  axi_clk   slow     329     4.371     5.304     1.301   3.5   0.6
    PASS  rclk2     slow     238     2.222     2.404     0.258   3.0   0.5
    FAIL  core_clk  fast   10360     1.553     2.154     0.768   3.5   0.6
    FAIL  u_lane0  write_pointer  slow         2.097     1.199
    FAIL  u_lane3  write_pointer  slow         2.054     1.148
    PASS  scan_shift
    PASS  reset_rtl
    PASS  reset_netlist

Every rclk passes its skew and insertion at both corners, and no sink is off
a built tree any more.

4 Against run r13
-----------------

The figures of both runs are given in the following table (sign-off command
and own checks, ss unless stated).

=============================================  ==========================  ==============================
Figure                                         r13                         r14
=============================================  ==========================  ==============================
Setup, func, ss                                +0.294 ns                   -0.324 ns, 1 endpoint
Setup at tt and ff                             +2.760, +3.780 ns           +2.268, +3.388 ns
Hold, func, ss, tt, ff                         +0.222, +0.112, +0.055 ns   +0.319, +0.151, +0.074 ns
Hold, shift, worst                             +0.055 ns (ff)              -0.060 ns (ff, 12 endpoints)
Slew pins over at ss, tt, ff                   218, 0, 0                   83, 8, 5
Capacitance pins over at ss, tt, ff            18, 6, 1                    4, 1, 0
Clock pins over 150 ps at tt                   6,019 of 11,612             none (clocks check passes)
core_clk skew and insertion                    1.556, 5.162 ns             2.417, 6.126 ns
axi_clk skew and insertion                     0.624, 4.499 ns             1.301, 5.304 ns
rclk skew, worst                               0.501 ns (rclk2)            0.258 ns (rclk2)
Gray-bus worst delay and skew                  2.281, 0.261 ns             2.240, 1.199 ns (u_lane0 wr)
Antenna nets                                   139                         1
Detoured nets (route_detours.py, wires)        not read                    6, 9.2 mm over their spans
Mutants caught, all and control                27 of 30, 19 of 20          28 of 30, 19 of 20
Synthesized cells, cell area                   96,453, 825,270 um2         96,453, 873,929 um2
Wire length                                    4.741 m                     4.839 m
Static IR drop on VDD, power at tt             0.85%, 138.1 mW             0.89%, 151.7 mW
=============================================  ==========================  ==============================

5 Reading
---------

The clock slew at tt and the antennas are fixed at their cause: every
register clock pin now hangs on a leaf buffer with at most 16 registers, and
the antenna repair sees the routed wires. The mutant count rises by the
``deskew_mirror`` run. The SRAM outputs now meet their capacitance limit at
tt and ff.

The misses that remain or are new have two causes:

- Detailed routing took six nets round the centre gap of the macro row, where
  the layout picture shows met4 packed between ``u_rerr0`` and ``u_rerr1``:
  ``u_filter1/final_partial`` runs 2.7 mm for a 269 um span and
  ``u_wseq0/net11553`` 3.5 mm for 447 um. Those two give the worst slew and
  capacitance pins. The setup miss is an SRAM read path of ``u_sched1`` at
  the east end whose data bit fans out to 35 loads behind nine wire buffers,
  where the last mux takes 1.94 ns on the slow edge of that net.
- The deeper tree. The leaf buffers under the gates and on the slow pins add
  a stage to the gated and the edge-buffered sinks, so core_clk insertion
  rose to 6.126 ns (the register port's request registers) and the skew to
  2.417 ns. In shift mode lane 0's deskew input stage now captures 0.46 ns
  after its rclk-side source at ff, 60 ps more than the hold repair of the
  shift pass allowed for on placement parasitics.

The Gray-bus skew of the write pointers of lanes 0 and 3 (1.199 and
1.148 ns at ss, r13 0.261 ns) comes from hold buffers on three of the four
bits, put in by the shift-mode hold repair, where the lane and core
registers share the scan clock. That repair works per bit: r13's layout has
such a buffer on all four bits of lanes 1 to 3, r14's on all four bits of
lanes 1 and 2 and on bits 0 to 2 of lanes 0 and 3::

    u_lane0/wr_gray[1]_reg/Q (sky130_fd_sc_hd__sdfrtp_1)                 0.840
    u_lane0/g_pointer_sync[1].u_wr_sync/hold18341/X (dlygate4sd3_1)      1.257    2.097
    u_lane0/wr_bin[3]_reg/Q (sky130_fd_sc_hd__sdfrtp_1)                  0.898    0.898

Each of the remaining misses is small and local, which is the
ECO stage's work, but the stage still stops in pin access on a database read
into a new session::

    [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
    [ERROR DRT-1231] Pin u_filter1/coef\[349\]_reg/RESET_B does not have access point

(trial of ``flow/eco.tcl`` on a copy of this run's final database). Since the
antenna rounds route incrementally without that error in the route stage's
own session, a second trial ran the repair there: from r14's global-route
database, detailed routing and the three antenna rounds as in the run (the
same 105, 12, 1 and 1 antenna nets), extraction in a child session read
back with ``read_spef``, then ``repair_design`` and setup and hold repair
inside ``global_route -start_incremental``. Repair was small: 6 slew and 4
capacitance misses found and 2 cells resized (no buffer on the detoured
nets), 3 cells resized and 1 buffer removed for setup, and 7 cells resized
for 47 hold misses, led by the axi_clk ones at ff that the flow's two-corner
session reports and
the sign-off, one corner a session, does not (with both corners loaded the
generated clock takes the slow delays up to its source at ff too; the
GimbalRing-SSW Own Checks, section 4). After legalization,
with the wires of 103 touched nets destroyed, ``global_route
-end_incremental`` crashed::

    trial: 103 nets rerouted
    Signal 11 received

So neither way of repairing after routing has routed yet. What is left to
try is to skip the incremental global route and route the touched nets
from guides written for them alone, and to keep the hold repair off the
axi_clk paths that only the two-corner session reports.

Not checked here: the hand-off views and the lane-frequency run on this
layout, and DRC density (the sign-off does not check it).
