===============================================================
Runs r25 and r26: ECO Routing Only the Changed Nets, and Trials
===============================================================

1 Why Routing the Changed Nets Stopped
======================================

Up to run r24 the ECO removed the wires of every signal net and routed the
whole block again from its guides, because routing only the nets that the
repair changed had failed on r14's layout (run r15's record, trial A): the
router stopped with DRT-1231 on reset pins that repair had not touched, and
once those nets had lost their wires too, 2,419 markers stayed through 64
iterations. In r24 that routing and the five antenna rounds after it took
about 110 of the ECO's 127 minutes.

The trials below read run r24's databases into a scratch copy of the
repository, each in a new OpenROAD session, and ran ``detailed_route`` on
them with the ECO's layer settings, up to a few iterations. Trial A read
``eco_func.odb`` (the functional-mode repair, 53 nets without wires). Trials
B and F read ``route.odb``, the route stage's output, with no change at all
apart from the decap and fill, which the ECO also removes.

==============================================  =============  =============================================
Trial                                           Threads        Result
==============================================  =============  =============================================
A: changed nets only, on ``eco_func.odb``       7              DRT-1231 at 60% of iteration 0
B: nothing changed, on ``route.odb``            7              DRT-1231 at 60% of iteration 0
B, the named nets' wires removed, same session  7              a third pin, then 2,354 markers to
                                                               iteration 2 and 1,308 at iteration 3
E: as A, non-default-rule nets rerouted too     14             DRT-1231, then 2,861 markers from
                                                               iteration 4 to 8
F: as B, the three nets' wires removed first,   14             1,079 markers at iteration 0, 19 at 3,
in a new session                                               0 at 6; 7.7 minutes of routing
==============================================  =============  =============================================

The router's own lines in trial B, where nothing had changed::

    [ERROR DRT-1231] Pin u_wseq0/packet_word3\[11\]_reg/RESET_B does not have access point
    [ERROR DRT-1231] Pin u_pes1/meas_re\[0\]_reg/RESET_B does not have access point

Both faults come from reading the routed database into a new session, not
from the repair. The three pins (``u_wseq0/packet_word3[11]_reg``,
``u_pes1/meas_re[0]_reg`` and ``u_filter0/coef[301]_reg``, each an
``sdfrtp_1`` in a flipped row) are the same in A, B and E. ``pin_access``
on ``route.odb`` gives every one of the block's 361,810 pins an access
point, so the router raises DRT-1231 in its first iteration, for a pin whose
access points lie outside the window that it routes. The markers are metal
spacing on met3: in trial B's iteration 1, 2,346 of 2,353 lie on met3 and
287 of the 289 nets that they name carry the clock trunk's non-default rule
(``clock_trunk``, 501 nets). The router clears them in its third iteration,
where it rips up more, as F shows.

What made r15's trial A and trial B fail is the retry in the same session:
a second ``detailed_route`` after a stopped one starts with the markers of
the first and does not converge. Trial F, with the three nets' wires removed
before a new session's first ``detailed_route``, routed the unchanged block
to 0 markers, the router's total wire length within 250 um of 4,887,952 um.
Section 3 shows that the database it wrote had lost clock wire all the
same, which was found only after run r25.

2 Change Tried in Run r25
=========================

Each round's routing became a step of its own (``route_shift``,
``route_second``, ``route_third`` in ``flow/eco.tcl``) on the placed
database that its repair step wrote. It routed only the nets without wires
and kept every other wire. On DRT-1231 it wrote the pins that the router
named to a file and exited with status 3, and make ran the step again, up
to six times, in a new session in which those nets lost their wires before
the router started. Where markers remained, the block was to be routed
again from its guides, as before (commit ``f3c2fbb``).

Run r25 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
``f3c2fbb`` beside the locked limits. Its build folder began with run r24's
stage outputs up to routing, which make found unchanged by their input hash,
so the ECO, fill, the sign-off and the own checks ran.

The ECO took 3,758 s against r24's 7,622 s. Its functional and shift-mode
repairs gave the same changes as r24's (110 and 32 cells, 53 and 48 nets
without wires). The routing step stopped twice on DRT-1231, on the same
three pins as the trials, about 8.5 minutes each, and routed in its third
session::

    eco: 104 nets without wires, 3 of them on pins without an access point
    [INFO DRT-0199]   Number of violations = 1590.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    shift, detailed routing: 104 nets without wires (3 on pins without an access point),
      0 nets routed again as a whole block, 2 antenna nets, 0 after 1 rounds, 0 router markers

Against r24's 66 antenna nets and five rounds, it had 2 and one round. The
extraction after it found no slew, capacitance or setup miss, so no further
round ran.

3 Result
========

The sign-off failed. Its parasitics check found clock nets with part of
their wire missing, and hold missed in both modes::

    FAIL  parasitics   0 of 3 items passed, 693 s
      fail ss_100C_1v60: 228 of 105251 loaded nets have no or partial parasitics
      (unrouted or open?): core_clk_trunk_0_8, core_clk_trunk_0_4, core_clk_trunk_0_1,
      core_clk_branch_1, core_clk_branch_4 and 223 more
    FAIL  slack        38 of 42 items passed, 700 s
      fail hold/func/ff_n40C_1v95: -0.067859 ns (at least 0),
      u_pes0/result_mag[6]_reg/Q to u_cordic/out1_mag[14]_reg/SCD; 46 of 23933 endpoints miss

The nets are the clock trunk's, with its non-default rule. The router's
write-back after the markers of section 1 had been cleared left them short
of wire: ``core_clk_tap_7_south_44`` has 715 um on the route stage's
database and 290 um after the ECO, against 718 um for the spanning tree of
its five pins, and its extracted capacitance at ss fell from 0.101 to
0.047 pF. Trial F's database shows the same loss (290 um for that net),
although its router reported the unchanged total wire length, so the loss
is in reading and writing back those nets, not in the repair. The hold miss
follows from it: the capture clock of the worst path arrives 0.29 ns after
the launch clock at ff, through ``clock_trunk_8_16_0``, whose trunk
stages take 0.14 to 0.19 ns against 0.09 to 0.11 ns on the launch side.

=========================================  ====================  ====================
Figure                                     r24 (whole block)     r25 (changed nets)
=========================================  ====================  ====================
ECO time                                   7,622 s               3,758 s
Nets routed by the ECO                     105,150               104
Antenna nets after its routing             66, 0 after 5 rounds  2, 0 after 1 round
Clock nets with partial parasitics         0                     228
Hold, ff, functional mode                  +0.104 ns             -0.068 ns
=========================================  ====================  ====================

4 Decision after r25
====================

The change was reverted (commit ``f78daf4``): the ECO routed the whole block
from its guides again, with the script and settings of r24. Routing only the
changed nets needed the clock trunk's nets routed again as well (501 nets),
or their wires kept out of the router's write-back. The sign-off of r25 was stopped after its power check,
so drc, lvs, routing, ir and the own checks did not run on its layout.
Before the stop, every other check that had ended passed (lock, design,
size, structure, bench, equiv, crossings, coverage, grid, antenna,
electrical, corners, placement, macros and power).

5 Run r26: the Trunk's Nets Routed Again with the Changed Nets
==============================================================

Run r26 is r25's change plus one step in the routing session: before the
router starts, every net with the trunk's non-default rule (501 nets) loses
its wires, so those nets are routed again together with the changed nets.
It ran in a fresh clone of main with that commit added (``a3bb8d8`` in the
clone), its build folder beginning with r24's stage outputs up to routing
(reused by hash), as ``make finish`` and then ``signoff run
signoff/gimbalring.toml --only parasitics,slack,electrical,antenna,routing
-j 5`` in an output folder of its own. The whole sign-off and the own checks,
about 95 minutes more at r24's pace, were not run on it.

The routing stopped twice on DRT-1231 on the same three pins, then routed
605 nets (2,563 markers at iteration 0, 0 at iteration 5), with one antenna
net, repaired in one round::

    eco: 501 nets with a non-default rule lose their wires
    eco: 605 nets without wires, 3 of them on pins without an access point
    shift, detailed routing: 605 nets without wires (3 on pins without an access point),
      0 nets routed again as a whole block, 1 antenna nets, 0 after 1 rounds, 0 router markers

The clock nets keep their wire: ``core_clk_tap_7_south_44`` has 715 um (718
um for its pins' spanning tree), and the trunk, tap and branch nets of
core_clk total 108,327 um against 107,947 um on the route stage's
database. The ECO's report on its own extracted parasitics, two corners in
one session:

=========================================  ================  ================  ================
Figure (ECO report)                        r24               r25               r26
=========================================  ================  ================  ================
ECO time                                   7,622 s           3,758 s           4,071 s
core_clk setup, ss                         +0.250 ns         +0.216 ns         +0.248 ns
core_clk hold, ss / ff                     +0.091 / +0.104   +0.055 / -0.068   +0.103 / +0.106
Slew, capacitance, antenna after the ECO   0, 0, 0           0, 0, 0           0, 0, 0
=========================================  ================  ================  ================

Of r26's ECO time, about 17 minutes went into the two routing sessions that
stopped on DRT-1231.

The sign-off's checks that ran on r26's filled layout all passed::

    PASS  antenna      1 of 1 items passed, 288 s
    PASS  electrical   19 of 19 items passed, 520 s
    PASS  parasitics   3 of 3 items passed, 527 s
    PASS  slack        42 of 42 items passed, 528 s
    PASS  routing      6 of 6 items passed, 963 s
    SIGNOFF PARTIAL gimbalring (not signed off): 5 passed

=========================================  ====================  ====================
Figure (sign-off)                          r24                   r26
=========================================  ====================  ====================
Setup, func, ss_100C_1v60                  +0.231 ns             +0.219 ns
Setup, func, ff_n40C_1v95                  +4.067 ns             +4.049 ns
Hold, func, ff_n40C_1v95                   +0.104 ns             +0.106 ns
Hold, shift, ff_n40C_1v95                  +0.089 ns             +0.099 ns
Signal wire length                         4,886,235 um          4,888,577 um
Vias                                       799,962               800,468
Router markers                             0                     0
=========================================  ====================  ====================

Not run on r26's layout: drc, lvs, ir, the clock and constraint checks,
the function group and the own checks. This ECO went onto main with its
routing comment rewritten and its code as in r26, so a later run's ECO
hashes differently from r26's.
