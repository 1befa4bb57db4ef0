..
   ============================================================================
   integration.rst
   Integration notes of the gimbalring block
   ============================================================================

=====================================
GimbalRing-SSW Integration Notes
=====================================

1 Design
========

``gimbalring`` is the self-servo-write engine of the SoC, delivered as one
flat hard block in sky130hd. It takes four reader lanes from the read-channel
AFE, each on its own recovered clock, and drives a 10-bit write-clock phase
code and a write gate for each of two actuators towards the write path. A
32-bit valid/ready link carries per-wedge results to the servo processor, and
an AXI4-Lite port holds the configuration. The function, the ports and the
registers are given in the GimbalRing-SSW specification and the GimbalRing-SSW
interface specification.

These notes describe release 1.0, with the macro row on the south edge of
the block and core_clk entering at the centre of the north edge. Its figures
come from run r11, ``make signoff`` from a clean checkout of commit
``fef57a8``. Figures of run r07, which had the macro row across the middle of
the strip, are given beside them where they show the change. The block is not
signed off (section 11).

2 Placement and Outline
=======================

The block is a 4:1 strip between the read-channel AFE to the north and the
write path to the south. It is placed in R0, so that the lane pins face the
AFE, the write and result pins face the write path and the AXI port faces
west. The planned outline is given in the following table.

===============================  ================================  ==================================
Item                             Plan                              Release run
===============================  ================================  ==================================
Die                              about 4,505 x 1,142 um            4,505.24 x 1,142.40 um (r11)
Core                             about 4,485 x 1,121 um, 412 rows  4,485.00 x 1,120.64 um, 412 rows
Die area                         at most 5,160,000 um2             5,146,786 um2
Utilization (cells, taps, SRAM)  46%                               45.98% at the floorplan
===============================  ================================  ==================================

The six SRAM macros stand in one row on the south edge of the core, with port
0 facing north into the logic band above them. Their order from west to east
is given in the following table. Port-0 channels and the centre gap hold cells
and the south-edge pins, and tie gaps hold neither.

==================  ===========  ==========
Item                Orientation  Width (um)
==================  ===========  ==========
End channel                      60
``u_sched0``        MX           479.78
Tie gap                          30
``u_terr0``         R180         683.10
Port-0 channel                   80
``u_rerr0``         MX           683.10
Centre gap                       about 450
``u_rerr1``         R180         683.10
Port-0 channel                   80
``u_terr1``         MX           683.10
Tie gap                          30
``u_sched1``        R180         479.78
End channel                      60
==================  ===========  ==========

3 Pins and Budgets
==================

Pins on the north and south edges are on met2, and pins on the west and east
edges on met3. The exact positions are those of the abstract LEF of the
release (section 10). The ports are grouped by edge in the following table.
Budgets are the external delays that the chip may use, in ns, counted from the
clock edge as it arrives at the block's port registers (their mean arrival),
so the block's clock insertion delay is not part of them. Inputs are modelled
as driven by sky130_fd_sc_hd__buf_4, and outputs as loaded with 10 fF.

======  ====================================  ===========================================  ==========  ===================
Edge    Position                              Ports                                        Clock       Budget (ns)
======  ====================================  ===========================================  ==========  ===================
North   groups centred at 1/8, 3/8, 5/8 and   ``rclkN``, ``rst_rclkN_n``,                  rclkN       input 0.6 min,
        7/8 of the edge, lane N = 0 to 3      ``laneN_data[23:0]``, ``laneN_valid``                    5.8 max
North   centre, between the groups of lanes   ``core_clk``
        1 and 2
South   port-0 channel between ``u_terr0``    ``wr_phase0[9:0]``, ``wr_gate0``             core_clk    output 5.0
        and ``u_rerr0``
South   port-0 channel between ``u_rerr1``    ``wr_phase1[9:0]``, ``wr_gate1``             core_clk    output 5.0
        and ``u_terr1``
South   centre gap                            ``res_data[31:0]``, ``res_valid``,           core_clk    6.2 both ways
                                              ``res_last`` (out), ``res_ready`` (in)
South   centre gap                            ``rst_core_n``                               async
West    above the macro row                   ``s_axi_*`` (AXI4-Lite), ``rst_axi_n``       axi_clk     11.0 both ways
West    above the macro row                   ``axi_phase``                                core_clk    output 5.0
East                                          ``test_mode``, ``scan_en``,                  scan_clk    10.0 in shift,
                                              ``scan_in[7:0]``, ``scan_out[7:0]``                      2.5 in functional
======  ====================================  ===========================================  ==========  ===================

Minimum delays are 0 ns except on the lane inputs. In shift mode every port is
held to 10 ns both ways, a fifth of the scan_clk period.

4 Clocks
========

The block has five clock inputs and one clock made inside it, listed in the
following table. Setup uncertainty is 3% of each period and hold uncertainty
0.05 ns.

============  ==================  ===========  ============  =========================================
Clock         Source              Frequency    Timed period  Relation
============  ==================  ===========  ============  =========================================
core_clk      port ``core_clk``   80 MHz       12.50 ns      reference
axi_clk       clock gate          40 MHz       25.00 ns      synchronous 2:1 to core_clk, timed both
              ``u_clock_div2``                               ways
rclk0..rclk3  ports ``rclkN``     70 to 78     12.82 ns      asynchronous to core_clk and to each
                                  MHz                        other
scan_clk      port ``core_clk``   20 MHz       50.00 ns      the only clock in shift mode
============  ==================  ===========  ============  =========================================

axi_clk is not a divider register. It is a clock gate on core_clk whose enable
toggles every core cycle, so axi_clk is a branch of the core_clk tree with one
gate's delay and is balanced with it. Each axi_clk pulse is high from a
core_clk rising edge to the next falling edge and low for the three half
periods that follow. In shift mode ``scan_en`` holds the gate open. The AXI
master runs on core_clk and uses ``axi_phase`` as its enable. ``axi_phase`` is
high in the core_clk cycle that ends on an axi_clk rising edge, so the master
samples and drives the AXI ports only in those cycles. During a core reset
axi_clk and ``axi_phase`` stay low.

Every rclk tree is local to its lane group, and the core_clk tree starts at the
north-edge pin. The Liberty models carry each clock pin's insertion delay
(``max_clock_tree_path`` and ``min_clock_tree_path``), and the chip tree must
be balanced to the block's registers with them. The clock targets and results
are given in the following table, as skew and insertion delay at ss.

============  ===============  ==================================  ===================
Clock         Target (ns)      Release run (ns)                    Run r07 (ns)
============  ===============  ==================================  ===================
core_clk      0.6, 3.5         1.925, 5.879 (r11, miss)            1.215, 5.649
axi_clk       0.6, 3.5         0.758, 5.043 (r11, miss)            2.228, 9.385
rclk0..rclk3  0.5, 3.0         0.466, 2.161 worst (r11)            0.605, 2.058 worst
============  ===============  ==================================  ===================

Run r07 has core_clk at the south edge and axi_clk from a divider register
(GimbalRing-SSW Design Review, R16 and R17). In run r11 the core_clk and
axi_clk trees still miss, because the flow spaced their stages by a wire
estimate about half the extracted RC (README, section 2). The latest
core_clk sink is ``u_sched1``'s clock, behind a buffer of its own at the east
end of the row.

5 Resets
========

Every domain has an active-low reset port, asserted asynchronously and
released through a synchronizer in its own clock. The ports are listed in the
following table. What a reset of one domain alone does at the ports, and the
outcome of a transfer that meets it, are given in the interface
specification, section 7.

================  ==========  =======================================================
Port              Domain      Resets
================  ==========  =======================================================
``rst_core_n``    core_clk    every core-domain unit, both sides of the four lanes
                              and the clock gate of axi_clk
``rst_axi_n``     axi_clk     the AXI slave, the configuration registers and the
                              filter coefficients
``rst_rclkN_n``   rclkN       lane N, its elastic buffer on both sides, deskew line,
                              detector and demodulator
================  ==========  =======================================================

The release of each reset needs its clock running. axi_clk runs only while
``rst_core_n`` is high, so the release of ``rst_axi_n`` takes effect once
axi_clk starts. The chip should use the power-on sequence of the four-state
reset simulation, in which no control output is unknown after reset on the
RTL and on the final netlist (runs r07 and r11):

1. Assert all six resets together, with core_clk and the four rclk running.
2. Hold them for at least 20 core_clk cycles.
3. Release ``rst_core_n`` and the four ``rst_rclkN_n``.
4. Release ``rst_axi_n`` at least 10 core_clk cycles later.

The first AXI access after each reset is described in the interface
specification, section 7.3. In shift mode the reset synchronizers are
bypassed, and every reset port must be held high.

6 Scan
======

All flip-flops are scan flops in 8 chains. The scan ports are listed in the
following table.

=================  ===  ====================================================
Port               Dir  Use
=================  ===  ====================================================
``test_mode``      in   1 in shift mode, 0 in functional mode
``scan_en``        in   1 in shift mode, 0 in functional mode
``scan_in[7:0]``   in   chain inputs, one per chain
``scan_out[7:0]``  out  chain outputs, one per chain
=================  ===  ====================================================

Shift runs at 20 MHz with scan_clk on the ``core_clk`` port. With
``test_mode`` high a clock mux in front of each rclk tree selects core_clk, so
the rclk pins are free, and ``scan_en`` holds the axi_clk gate open. Lockup
latches join the chains where they cross clock branches. The chains are given
in the following table.

==============================  ==================================  ===========================
Item                            Release run                         Run r07
==============================  ==================================  ===========================
Scan flops                      11,419 (r11)                        11,420
Flops per chain                 1,427 or 1,428                      1,427 or 1,428
Lockup latches                  141                                 154
Shift through every chain       8 of 8 on the final netlist         8 of 8 on the final netlist
==============================  ==================================  ===========================

The chain order is written by the scan stage to ``build/flow/scan_chains.txt``.

7 Power
=======

The block's supply pins are its met5 straps, horizontal across the whole
width, VDD and VSS in turn. Inside the block, met1 rails and met4 vertical
straps (1.6 um wide, 55.2 um pitch) join them, and the met5 straps cross the
macros and join their met4 supply pins. The straps are given in the following
table.

=====  =====  ==========  ==========  ==================================  ==================
Net    Layer  Width (um)  Pitch (um)  Straps in the release run           Straps in run r07
=====  =====  ==========  ==========  ==================================  ==================
VDD    met5   1.6         27.2        41 (r11)                            43
VSS    met5   1.6         27.2        41 (r11)                            44
=====  =====  ==========  ==========  ==================================  ==================

The chip grid must feed both ends of every met5 strap, at the west and east
edges of the block. The sign-off's static drop analysis places its sources
there and nowhere else (``signoff/gimbalring.toml``, ``[power]``), so its
figures do not hold for a strap fed at one end only.

The static drop limit is 3% per rail at the typical corner, with the
workload's activity and the specification's assumption of 8 mW for each SRAM.
The limit is the block's own share. The drop of
the chip grid up to the strap ends adds to it and must be budgeted at the
chip level. The figures are given in the following table.

=====================  ==================================  ======================================
Figure                 Release run                         Run r07
=====================  ==================================  ======================================
Static drop on VDD     0.86% (15.4 mV, r11)                0.79% (14.2 mV)
Power at tt            139.2 mW, 23.9 mW in the SRAMs      140.4 mW, 71.9 mW of it in the SRAMs
=====================  ==================================  ======================================

8 Routing Layers
================

The block uses every routing layer of sky130 over its whole area, so no layer
is left free for chip wiring across it. The use of each layer is given in the
following table. The abstract LEF obstructs li1 to met5 over the whole
outline, and chip nets must route around the block.

=====  ==============================================  =====================
Layer  Use in the block                                Free for chip wiring
=====  ==============================================  =====================
li1    cell wiring                                     no
met1   signals, power rails                            no
met2   signals, north and south pins                   no
met3   signals, clock trunk, west and east pins        no
met4   signals, clock trunk, vertical power straps     no
met5   horizontal power straps (the supply pins)       no
=====  ==============================================  =====================

The SRAMs block met1 to met4 over their area, so inside the block signals
cross the macro row only through its channels and gaps.

9 Figures on Typical-Only SRAM Views
====================================

The kit gives the SRAM macros only a typical Liberty view (tt, 25 C, 1.8 V).
It is used at every corner with a 10% derate, so every figure in the
following table is an estimate.

=============================================  =========================================================
Figure                                         Basis
=============================================  =========================================================
Setup and hold on every path to or from a      typical view at ss, tt and ff, derated by 10%
macro, in the sign-off and in the models
SRAM read window (specification, section 7.7)  falling edge to ``dout0`` of 0.53 ns typical, plus 10%
Macro input slew                               held to 1.5 ns, the kit's 0.04 ns being beyond every
                                               sky130hd driver at ss
Static drop                                    8 mW assumed for each macro
SRAM power at tt                               the macros' typical view
=============================================  =========================================================

The read data of every macro is registered at its pins before any use, so no
port of the block has a path through a macro.

10 Hand-Off Views
=================

``make handoff`` writes the views to ``build/handoff/`` from the database that
the sign-off takes: the filled layout after the ECO stage
(``build/flow/final.odb``). Release 1.0 (run r11) took the layout ahead of
the ECO, which did not route then. The Makefile variable ``SIGNOFF_DB``
selects the database for the hand-off and the own checks, and the sign-off
configuration names the same files. The views are
listed in the following table. None of them is committed.

================================  ====================================================================
File                              Content
================================  ====================================================================
``gimbalring.gds``                layout, with the kit's cell and SRAM layouts merged
``gimbalring.lef``                abstract, with pins, supply straps and full-area obstructions
``gimbalring.v``                  final netlist, without fill, decap and tap cells
``gimbalring_CORNER.lib``         timing model in functional mode, one per corner
``gimbalring_CORNER.spef``        parasitics, one per corner
``gimbalring_func.sdc``           functional constraints as read on the layout
``gimbalring_shift.sdc``          shift constraints as read on the layout
``gray_buses.rpt``                Gray pointer bus delay and skew at the three corners
================================  ====================================================================

CORNER is ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``. Each corner
is made in an OpenROAD session of its own, because with several corners loaded
the fast timing model takes the slow clock-to-output. The SPEF is extracted with
the kit's rules for the corner (maximum RC at ss, nominal at tt, minimum at
ff) and the kit's via resistances, as the sign-off extracts. The SDC files are
written by the timer after reading the constraints on the routed layout, so
they need none of the flow's scripts. The timer reads them without the
inputs' driving cell (``sky130_fd_sc_hd__buf_4``), because the timing model
would otherwise count that cell's delay into every arc from an input port;
each SDC view carries the ``set_driving_cell`` line again at its end. The
views of release 1.0 (run r11) were written with the driving cell in the
models. Their port delays refer to the register
nearest the mean clock arrival (``-reference_pin``), as the block was timed.

The views are made by the command and commit given in the following table.

=================================  ==================================  ====================================
Item                               Release                             Test on the layout of run r07
=================================  ==================================  ====================================
Commit                             ``fef57a8`` (run r11)               ``65a0355``
Command                            ``make signoff``, then              ``make -j3 handoff THREADS=1``
                                   ``make handoff``
Layout                             release floorplan                   macro row across the middle
Time                               about 5 minutes                     399 s
=================================  ==================================  ====================================

10.1 Gray-Bus Report
--------------------

Every lane has two 4-bit Gray buses, its write pointer into core_clk and its
read pointer into rclkN. ``gray_buses.rpt`` gives for each of the eight buses
at each corner the largest datapath delay of its bits and the bit-to-bit skew,
from the SPEF of the hand-off, against the specification's 8 ns and 1.0 ns.
It is made by ``scripts/gray_bus_report.tcl`` (GimbalRing-SSW Own Checks,
section 3). A bus over a limit is reported as ``FAIL`` and does not stop the
hand-off, while a report that cannot be made does. The worst figures are given
in the following table.

=======  ==========================================  ============================================
Corner   Release run, r11 (delay, skew in ns)        Layout of run r07 (delay, skew in ns)
=======  ==========================================  ============================================
ss       2.198, 1.112 (two buses over 1.0 ns skew)   6.015, 1.313 (two buses over 1.0 ns skew)
tt       1.073, 0.532                                2.914, 0.789
ff       0.709, 0.349                                1.965, 0.537
=======  ==========================================  ============================================

The report of run r11 (``make handoff`` on its layout) reads::

    verdict lane     bus            corner    delay_ns   skew_ns
    PASS  u_lane0  write_pointer  slow         0.910     0.088
    PASS  u_lane0  write_pointer  typical      0.455     0.052
    PASS  u_lane0  write_pointer  fast         0.292     0.040
    FAIL  u_lane0  read_pointer   slow         2.065     1.058
    PASS  u_lane0  read_pointer   typical      1.001     0.469
    PASS  u_lane0  read_pointer   fast         0.648     0.302
    PASS  u_lane1  write_pointer  slow         0.952     0.115
    PASS  u_lane1  write_pointer  typical      0.482     0.074
    PASS  u_lane1  write_pointer  fast         0.310     0.055
    PASS  u_lane1  read_pointer   slow         0.977     0.144
    PASS  u_lane1  read_pointer   typical      0.504     0.096
    PASS  u_lane1  read_pointer   fast         0.327     0.072
    PASS  u_lane2  write_pointer  slow         2.198     0.163
    PASS  u_lane2  write_pointer  typical      1.073     0.086
    PASS  u_lane2  write_pointer  fast         0.709     0.070
    PASS  u_lane2  read_pointer   slow         0.990     0.157
    PASS  u_lane2  read_pointer   typical      0.512     0.104
    PASS  u_lane2  read_pointer   fast         0.332     0.078
    FAIL  u_lane3  write_pointer  slow         2.035     1.112
    PASS  u_lane3  write_pointer  typical      0.990     0.532
    PASS  u_lane3  write_pointer  fast         0.639     0.349
    PASS  u_lane3  read_pointer   slow         0.952     0.146
    PASS  u_lane3  read_pointer   typical      0.493     0.097
    PASS  u_lane3  read_pointer   fast         0.322     0.072

11 Open Items
=============

The design is not signed off. The items that are open are listed in the
following table, with the run that gives their figure. The keys of
``signoff/pending`` are given where an item stands there.

=======================================  ====================================================  =========  =========================
Item                                     Figure                                                Run        Key
=======================================  ====================================================  =========  =========================
Setup in functional mode at ss           -2.846 ns, 373 endpoints                              r11        ``gimbalring:slack``
Recovery at ss                           -0.148 ns, 14 endpoints (core reset into ``u_regs``)  r11        ``gimbalring:slack``
Hold at ff, both modes                   -0.046 ns, 20 ``u_filter1`` coefficient registers     r11        ``gimbalring:slack``
Slew and capacitance at ss               10,757 and 907 pins over                              r11        ``gimbalring:electrical``
Clock trees                              section 4                                             r11        ``clock-trees``
Clock slew at tt                         over 150 ps on 3,475 of 11,560 clock pins             r11        ``gimbalring:clocks``
core_clk port registers at ss            0.754 ns from the mean arrival (at most 0.5)          r11        ``gimbalring:clocks``
Gray-bus skew at ss                      ``u_lane3`` write 1.112 ns, ``u_lane0`` read 1.058    r11        ``gray-buses``
Antennas on the routed wires             166 nets                                              r11        ``gimbalring:antenna``
ECO on the routed database               does not route (DRT-1231)                             r05
RTL comparison, random runs              9 differences in ``res_data`` in cycle 1              r11        ``gimbalring:rtl``
DRC and LVS of the SRAMs                 insides and density rules not checked, SRAMs as       r11
                                         black boxes in LVS
Surviving mutants                        3 (CORDIC queue full, ``u_pes1.a_strong``)            r11
Capture with ``test_mode`` high          not constrained, only shift and functional modes      none
Scan chain order                         not a hand-off view (section 6)                       none
Sign-off configuration                   names ``build/flow/final.odb`` itself, apart from     none
                                         ``SIGNOFF_DB``
=======================================  ====================================================  =========  =========================

Against run r07, the move of the macro row to the south edge removed the
detours round the row, and with them most of the setup, recovery, shift-hold
and Gray-bus misses. What is left comes mainly from the flow's wire estimate,
which is about half the extracted RC (README, section 2). The design is about
2.5 times the size first planned (specification, section 7.8). It meets the
sign-off's size check, which allows 1.5 times the locked ceiling of 76,000
cells.
