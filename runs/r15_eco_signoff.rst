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
whole-block routing are repaired too. Its result is in section 3.

The equalization was tried in the clock-tree stage on r14's scan database
(both modes of ``flow/cts.tcl``): it added one dlygate4sd3_1 to bit 3 of
the lane 0 and lane 3 write pointers, which r14's repair had left without
one::

    gray equalize: u_lane0 wr u_lane0/g_pointer_sync\[3\].u_wr_sync/stage\[0\]_reg/D takes sky130_fd_sc_hd__dlygate4sd3_1
    gray equalize: u_lane0 wr pointer, delay cells per bit: 1 1 1 1
    gray equalize: 2 cells added

In trial B's shift-mode session the repair itself had put one on every bit
of the four write pointers, so the equalization added none.
