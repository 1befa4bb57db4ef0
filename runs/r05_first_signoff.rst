r05 First Sign-off of the Routed Layout
=======================================

The r04 layout was filled and streamed (``final.odb``, ``final.gds``, 63 s) and
``make signoff`` ran on it from the committed tree, every stage checkpoint
matching its inputs' hashes. The sign-off command ran every group in both
modes at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 with its own extraction,
then the project's own checks ran on its parasitics.

1 What Passed
-------------

The function group (design, bench with 19 items, coverage, mutants), gate-level
simulation of the synthesized and the final netlist, size, equivalence of the
final netlist with the synthesized one, structure (158 listed lockup latches),
placement, macros, grid, routing (no marker, open or short), parasitics,
corners, the constraint checks (sdc, constrained, exceptions), power, static IR
drop, DRC with the kit's deck (2,613 s, SRAMs as black boxes, density not
checked) and LVS passed. The workload gives 139 mW at tt_025C_1v80 and a worst
static drop of 14.4 mV (0.80%) on VDD, against the 3% limit. The SRAMs' power is
only what their Liberty states, so both are estimates.

2 What Failed
-------------

Electrical limits and setup missed by far, because some nets took long detours
under the SRAM row. The worst capacitance is at ``place4583/X``, a buf_4 whose
three loads lie 1.3 mm apart at y = 355 um, just below the macros' bottom edge
and their pins. The router laid that net out over 9,285 um, mostly in met1 and
met2 (234 and 125 segments, 9 in met3). The flow's own timing after routing
still used the global-route estimate, so it did not show this::

    fail slew/func/ss_100C_1v60: 10988 pins over; worst u_filter1/_11597_/B 18.04 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1253 pins over; worst place4583/X 1356 fF (at most 353.4)
    fail setup/func/ss_100C_1v60: -10.446 ns (at least 0), u_regs/br_req[3]_reg/Q to
         u_filter1/rerr_addr[7]_reg/D; 1026 of 23402 endpoints miss
    fail setup/func/tt_025C_1v80: -2.0509 ns (at least 0); 49 of 23402 endpoints miss

Hold misses by 28 to 36 ps on one functional path (``u_clock_div2/div_q_reg/Q``
into the next scan flop's SCD pin) at tt and ff, and in shift mode by 10 to
264 ps on up to 19 AXI input paths. The clock check finds 2,032 of 11,578
clock pins above 150 ps of slew at tt (the worst, 577 ps, at the divider
register behind its tap stub), and in shift mode the AXI port registers up to
5.08 ns from the mean arrival at ss, where scan_clk reaches ``u_regs`` through
the divider's mux. 176 nets still break an antenna rule on the routed wires.

The RTL comparison found 149 of 11,488 registers whose next state differs from
the RTL, all in the CORDIC (``u_cordic.stage_z[12][10]`` and on), and 20 RTL
registers with no partner in the netlist. Those 20 are angle bits that hold
constants once loaded and have no reset, so synthesis ties them off: adding or
subtracting an odd arctangent step always flips the angle's lowest bit, so
``stage_z[k][0]`` depends only on k. With them listed under ``[[retimed]]`` the
check passes (``--only rtl``, 389 s), but 633 of 34,772 compare points rest on
20,000 random cycles, and 12 registers behind the list never changed in them::

    note: behind [[retimed]], and never changed in the random cycles: u_cordic.stage_z[12][13],
          u_cordic.stage_z[12][8], u_cordic.stage_z[14][13], u_cordic.stage_z[4][4] and 8 more
    note: not a full proof: 633 of 34772 compare points rest on 20000 random cycles

The crossing entry for the reset ports in shift mode matched nothing once the
resets were held there. It was removed after this run, and the crossing check
then passed alone (9 of 9 items).

3 ECO
-----

The ECO stage is meant to repair these on the routed database. Its first run
stopped in detailed routing on wires that the in-session extraction had left
non-orthogonal::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.46, 600.1) end=(1.38, 599.42),
    layer met3 on net s_axi_rdata[27]1679

The extraction now runs in a session of its own and reaches the ECO through a
SPEF file. From that file the ECO sees the same picture as the sign-off (setup
-6.219 ns, 10,550 slew and 1,217 capacitance misses at its corners), where the
in-session extraction had shown +0.978 ns and none. The second run resized
1,110 cells, inserted 12 buffers and 4 hold buffers (setup and hold not fully
repaired, RSZ-0062 and RSZ-0064), and stopped in detailed routing::

    [ERROR DRT-1231] Pin u_demod3/acc_b_i\[16\]_reg/RESET_B does not have access point

Sign-off and hand-off take the layout ahead of the ECO until an ECO run routes
clean.

4 Own Checks
------------

``scripts/own_checks.sh`` then ran on the sign-off's SPEF files. Utilization
(46.77% at the floorplan), the floorplan and scan targets, the Gray-bus report,
the scan shift simulation through all 8 chains of ``final.v`` and both
four-state reset simulations passed. The clock report failed at ss::

    verdict clock     corner  sinks   mean_ns    max_ns   skew_ns max<= skew<=
    FAIL  core_clk  slow   10320     4.671     5.440     1.353   3.5   0.6
    FAIL  axi_clk   slow     335     6.902     7.657     1.145   3.5   0.6
    FAIL  rclk1     slow     237     1.967     2.012     0.509   3.0   0.5
    FAIL  rclk2     slow     237     1.744     1.802     0.520   3.0   0.5
    PASS  core_clk  fast   10320     1.680     1.994     0.543   3.5   0.6
    PASS  axi_clk   fast     335     2.303     2.585     0.434   3.5   0.6
    INFO  clock generator u_clock_div2/div_q_reg/CLK on core_clk at slow: 1.797 ns

At placement parasitics the same core_clk tree spanned 2.77 to 3.29 ns (run
r04), so the routed clock wires at ss are far slower than the tree builder's
estimate. The Gray buses stay inside their limits, the worst being a read
pointer at 6.01 ns of delay and 0.34 ns of skew at ss. The clock report's
first two runs stopped on script errors in its new generator lookup
(``all_fanin``, then an ``is_sequential`` property that instances lack), which
were fixed before the figures above.

=========================  ===============  =================
Figure                     Limit            r05
=========================  ===============  =================
Setup, func, ss            0                -10.446 ns
Setup, func, tt            0                -2.051 ns
Hold, func, ff             0                -0.036 ns
Max slew pins over, ss     0                10,988
Antenna nets               0                176
Routing markers, opens     0                0
LVS                        clean            clean
DRC                        clean            clean
Power (tt, workload)       --               139 mW
Static IR drop, VDD        3%               0.80%
=========================  ===============  =================

After this run the configuration changed in two places, the shift-mode reset
crossing removed and the ``[[retimed]]`` list added, and each was checked
alone with ``--only`` (crossings, rtl). ``signoff/pending`` follows those runs
and lists every remaining miss with its figure.

Not run in this record: a finished ECO, the hand-off views, and a run with
``--record``, so ``runs/signoff.csv`` does not exist yet.
