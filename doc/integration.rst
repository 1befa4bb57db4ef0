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

These notes describe release 1.5, built from commit ``aa51881``. Its
figures come from run r29, ``make signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of that commit, whose stages from synthesis to routing are run
r28's, reused by their input hashes. Figures of release 1.4 (run r28,
commit ``1895103``) are given beside them. The sign-off ends ``SIGNOFF
PASS``. One of the own checks fails, that of the unit places (section 11).

Against release 1.4 the block's ports, pin positions, budgets, constraints
and RTL are unchanged. A clock ECO stage after the ECO moves four core_clk
branches to nearer taps, so that core_clk meets its tree targets
(GimbalRing-SSW Design Review, R52, and section 4).

Against release 1.3 the block's ports, pin positions, budgets, constraints
and flow are unchanged. The RTL is mended in the write sequencers, the error
calculators and pair combiners, the register port and the lanes
(GimbalRing-SSW Design Review, R13, R15 and R48 to R51), and run r28 lays it
out anew from synthesis. Two of the mends are seen at the ports, at a core
reset and in the latency of a configuration write, and section 5 gives both.

Release 1.3 kept the ports, pin positions, budgets, interface and RTL of
release 1.2. What changed was the ECO stage, which routes only the nets that
its repair changed, with the clock trunk's nets, instead of the whole block.

Release 1.2 kept the ports, pin positions, budgets and interface of release
1.1. What changed inside was the balance of the core_clk leaves, a
scan-enable buffer tree under the copied clock gates, scan chains that end on
a register with reset, axi_clk bounded to each rclk in the constraints, and
the ECO stage, which since then estimates the nets that its repair changes
and repairs antennas until none is left.

2 Placement and Outline
=======================

The block is a 4:1 strip between the read-channel AFE to the north and the
write path to the south. It is placed in R0, so that the lane pins face the
AFE, the write and result pins face the write path and the AXI port faces
west. The planned outline is given in the following table.

===============================  ================================  ==================================
Item                             Plan                              Release run
===============================  ================================  ==================================
Die                              about 4,505 x 1,142 um            4,505.24 x 1,142.40 um (r29)
Core                             about 4,485 x 1,121 um, 412 rows  4,485.00 x 1,120.64 um, 412 rows
Die area                         at most 5,160,000 um2             5,146,786 um2
Utilization (cells, taps, SRAM)  46%                               46.28% at the floorplan
===============================  ================================  ==================================

The six SRAM macros stand in one row on the south edge of the core, with port
0 facing north into the logic band above them. Their order from west to east
is given in the following table.

==================  ===========  ==========
Item                Orientation  Width (um)
==================  ===========  ==========
End channel                      60
``u_sched0``        MX           479.78
Tie gap                          30
``u_terr0``         R180         683.10
Port-0 channel                   80
``u_rerr0``         MX           683.10
Centre gap                       453.04
``u_rerr1``         R180         683.10
Port-0 channel                   80
``u_terr1``         MX           683.10
Tie gap                          30
``u_sched1``        R180         479.78
End channel                      60
==================  ===========  ==========

The port-0 channels hold the write pins, clock, repair and port buffers, and
the end channels clock and repair buffers. Tie gaps hold no cells. The
centre gap holds the result pins, and a soft blockage covers it from 40 um
above the core's south edge up to the macro tops. Below the blockage stand
the result link's output stage and the port buffers of ``res_*`` and
``rst_core_n``, and no other logic is meant to stand in the gap, while
repair and clock buffers may. On the final layout of run r29 the unit
placement check still finds 61 other logic cells there, the first a clock
leaf (section 11).

Each of the 192 used ``dout0`` pins of the six macros drives a
sky130_fd_sc_hd__buf_4 of its own, placed by the floorplan stage within 15 um
of wire of the pin and fixed there, so that each output carries one input and
a few microns of wire against its pin limit of 27.56 fF. Port 1 of each macro
is unused. Its ``csb1`` and ``clk1`` are both tied high, which holds its word-
line and sense enables off from power-up (GimbalRing-SSW Specification,
section 5, and GimbalRing-SSW Design Review, R37). None of this reaches the
block's ports.

3 Pins and Budgets
==================

Pins on the north and south edges are on met2, and pins on the west and east
edges on met3. The exact positions are those of the abstract LEF of the
release (section 10), and they are the same as in release 1.0. The ports are
grouped by edge in the following table. Budgets are the external delays that
the chip may use, in ns, counted from the clock edge as it arrives at the
block's port registers (their mean arrival), so the block's clock insertion
delay is not part of them. Inputs are modelled as driven by
sky130_fd_sc_hd__buf_4, and outputs as loaded with 10 fF.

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

============  ======================  ===========  ============  =========================================
Clock         Source                  Frequency    Timed period  Relation
============  ======================  ===========  ============  =========================================
core_clk      port ``core_clk``       80 MHz       12.50 ns      reference
axi_clk       clock gate              40 MHz       25.00 ns      synchronous 2:1 to core_clk, timed both
              ``u_clock_div2`` and                               ways
              14 phase gates
rclk0..rclk3  ports ``rclkN``         70 to 78     12.82 ns      asynchronous to core_clk and to each
                                      MHz                        other
scan_clk      port ``core_clk``       20 MHz       50.00 ns      the only clock in shift mode
============  ======================  ===========  ============  =========================================

axi_clk is not a divider register. It is made by clock gates on core_clk, so
it is a branch of the core_clk tree and is balanced with it. The divider is a
gate whose enable toggles every core cycle. The register port's gated groups
(write address, write data, read address and the eleven configuration groups)
each have a phase gate of their own on core_clk, whose enable is the group's
enable ANDed with ``axi_phase``, so it passes the same core_clk high phases
as the divider. axi_clk is generated on the output of every copy of these 15
gates (GimbalRing-SSW Specification, section 2.1, and GimbalRing-SSW Design
Review, R35). In release 1.0 these groups were gated on axi_clk behind the
divider, and their registers passed two gates. Each axi_clk pulse is high
from a core_clk rising edge to the next falling edge and low for the three
half periods that follow. In shift mode ``scan_en`` holds every gate open.
The AXI master runs on core_clk and uses ``axi_phase`` as its enable.
``axi_phase`` is high in the core_clk cycle that ends on an axi_clk rising
edge, so the master samples and drives the AXI ports only in those cycles.
During a core reset axi_clk and ``axi_phase`` stay low.

The core_clk tree starts at the pin at the centre of the north edge and is
built to the level budget of the GimbalRing-SSW Specification, section 7.5.
A clkbuf_16 beside the pin drives an equal-length binary trunk along the band
on met3 and met4. Each half of the trunk is driven by two clkbuf_16 in
parallel on one net, and the trunk splits down to 16 columns of 280 um. Each
column has taps for the leaves north and south of the trunk, and each tap
drives one level of branch clkbuf_16. Every leaf driver is a
sky130_fd_sc_hd__sdlclkp_4 with at most 8 registers. A clock gate of the RTL
is copied beside each cluster of its registers with the original's enable,
and free clusters get the same cell with GATE tied high, so gated and free
registers pass the same number of levels. Each SRAM's ``clk0`` is a leaf of
its own. The leaves are balanced by load, so some trunk column nets are
driven by several clkbuf_16 in parallel (GimbalRing-SSW Design Review,
R44). The clock-tree stage of run r28, whose tree run r29 keeps, gives
the tree 2,062 leaf drivers (1,335 of them free, and the 121 gates with 606
copies), 97 taps and 351 branch buffers, and 178 scan-enable buffers feed
the copied gates. The clock ECO of run r29 moves four branches of the two
latest taps to taps nearer to them. Every rclk tree is local to its lane
group.

The Liberty models carry each clock pin's insertion delay
(``max_clock_tree_path`` and ``min_clock_tree_path``), and the chip tree must
be balanced to the block's registers with them. In the models of release 1.5
the core_clk pin's clock tree path on a rising edge runs from 2.653 to
3.211 ns at ss, 1.481 to 1.790 ns at tt and 0.987 to 1.184 ns at ff. The
clock targets and results are given in the following table, as skew and
insertion delay from the own clock report (GimbalRing-SSW Own Checks,
section 4) on the sign-off's parasitics.

============  ===========  ==================  ==================  ==================
Clock         Target (ns)  Run r29, ss (ns)    Run r29, ff (ns)    Run r28, ss (ns)
============  ===========  ==================  ==================  ==================
core_clk      0.6, 3.5     0.584, 3.447        0.204, 1.269        0.643, 3.506
axi_clk       0.6, 3.5     0.553, 3.379        0.206, 1.257        0.553, 3.379
rclk0..rclk3  0.5, 3.0     0.410, 2.444 worst  0.160, 0.898 worst  0.410, 2.444 worst
============  ===========  ==================  ==================  ==================

Every clock of run r29 meets its targets at both corners. In run r28 core_clk
missed both at ss, by 0.043 ns of skew and 0.006 ns of insertion, with
10,601 sinks against release 1.3's 10,321, and in run r18 (release 1.1) by
0.231 ns of skew and 0.055 ns of insertion.
Every core_clk and axi_clk register is eight levels from the pin, gated or
free, and the level budget puts the farthest sink at about 3.26 ns at ss
(GimbalRing-SSW Specification, section 7.5).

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

A pulse of any width on ``rst_rclkN_n`` resets both sides of lane N, and its
buffer returns to empty without an overflow or underflow event, so no minimum
width is needed beyond the library's minimum pulse width at the reset pins of
the lane's rclk reset synchronizer.

At a core reset the AXI ready outputs change only after axi_clk edges, and a
handshake on the last axi_clk edge before axi_clk stops is held and completes
after the reset. ``rst_axi_n`` stops the lanes and actuators and returns
every other configuration field to its reset value on one core_clk edge, the
first after it falls, and clears the filter coefficient banks on the second or
third. A configuration
write reaches the core domain one core_clk cycle after the axi_clk edge on
which BVALID rises, one core_clk cycle later than in release 1.3. These rules
are given in the interface specification, sections 3.1, 6 and 7.1.

The release of each reset needs its clock running. axi_clk runs only while
``rst_core_n`` is high, so the release of ``rst_axi_n`` takes effect once
axi_clk starts. The chip should use the power-on sequence of the four-state
reset simulation, in which no control output is unknown after reset on the
RTL and on the final netlist of run r29 (every control output, ``scan_out``
too, known in all 400 cycles). On the final netlist of run r18 ``scan_out``
was unknown from the first sampled cycle on, since every chain then ended on
a register without reset:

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
the rclk pins are free, and ``scan_en`` holds every clock gate open. Lockup
latches join the chains where they cross clock branches. The chains are given
in the following table, from the scan stage's report. The final netlist holds
the same counts.

==============================  ==================================  ===========================
Item                            Run r29                             Run r28
==============================  ==================================  ===========================
Scan flops                      11,691                              11,691
Flops per chain                 1,461 or 1,462                      1,461 or 1,462
Lockup latches                  178                                 178
Shift through every chain       8 of 8 on the final netlist         8 of 8 on the final netlist
==============================  ==================================  ===========================

The chain order is written by the scan stage to
``build/flow/scan_chains.txt``.

7 Power
=======

The block's supply pins are its met5 straps, horizontal across the whole
width, VDD and VSS in turn. Inside the block, met1 rails and met4 vertical
straps (1.6 um wide, 55.2 um pitch) join them, and the met5 straps cross the
macros and join their met4 supply pins. The straps are given in the following
table.

=====  =====  ==========  ==========  ==================================
Net    Layer  Width (um)  Pitch (um)  Straps in the release run
=====  =====  ==========  ==========  ==================================
VDD    met5   1.6         27.2        41 (r29)
VSS    met5   1.6         27.2        41 (r29)
=====  =====  ==========  ==========  ==================================

The chip grid must feed both ends of every met5 strap, at the west and east
edges of the block. The sign-off's static drop analysis places its sources
there and nowhere else (``signoff/gimbalring.toml``, ``[power]``), so its
figures do not hold for a strap fed at one end only.

The static drop limit is 3% per rail at the typical corner, with the
workload's activity and the specification's assumption of 8 mW for each SRAM.
The limit is the block's own share. The drop of the chip grid up to the strap
ends adds to it and must be budgeted at the chip level. The figures are given
in the following table.

=====================  ==================================  ======================================
Figure                 Run r29                             Run r28
=====================  ==================================  ======================================
Static drop on VDD     0.84% (15.2 mV)                     0.84% (15.1 mV)
Power at tt            143.7 mW, 60.0 mW in the SRAMs      143.7 mW, 60.0 mW in the SRAMs
=====================  ==================================  ======================================

The drop on VSS in run r29 is 0.85% (15.3 mV), as in r28.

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

The read data of every macro is registered behind its pin buffers before any
use, so no port of the block has a path through a macro.

10 Hand-Off Views
=================

``make handoff`` writes the views to ``build/handoff/`` from the database that
the sign-off takes, the filled layout after the ECO stage
(``build/flow/final.odb``). Release 1.0 (run r11) took the layout ahead of
the ECO, which did not route then. The Makefile variable ``SIGNOFF_DB``
selects the database for the hand-off and the own checks, and the sign-off
configuration names the same files. The views are listed in the following
table. None of them is committed.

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
would otherwise count that cell's delay into every arc from an input port.
Each SDC view carries the ``set_driving_cell`` line again at its end. The
views of release 1.0 (run r11) were written with the driving cell in the
models. Their port delays refer to the register nearest the mean clock
arrival (``-reference_pin``), as the block was timed.

The views are made by the commands and commits given in the following table.

=================================  ==========================================  ==========================================
Item                               Release 1.5                                 Release 1.4
=================================  ==========================================  ==========================================
Run                                r29                                         r28
Commit                             ``aa51881``, on r28's stages up to routing  ``1895103``, from an empty build folder
Command                            ``make signoff SIGNOFF_FLAGS=--record``,    ``make signoff SIGNOFF_FLAGS=--record``,
                                   then ``make -j3 handoff THREADS=1``         then ``make -j3 handoff THREADS=1``
Layout                             filled, after the clock ECO                 filled, after the ECO
Time of the hand-off               273 s, beside the sign-off                  261 s, beside the sign-off
=================================  ==========================================  ==========================================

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
Corner   Run r29 (delay, skew in ns)                 Run r28 (delay, skew in ns)
=======  ==========================================  ============================================
ss       2.332, 0.309                                2.332, 0.309
tt       1.124, 0.144                                1.124, 0.144
ff       0.732, 0.100                                0.732, 0.100
=======  ==========================================  ============================================

Every bus of run r29 passes at every corner, with r28's figures, since
the clock ECO left the pointer buses' nets alone. The worst delay and the worst
skew are on ``u_lane0``'s read pointer at every corner. After each
shift-mode hold repair every bit of a pointer bus now gets the delay cells of
its slowest bit (GimbalRing-SSW Specification, section 7.6), which the flow
of run r11 did not do. The report of run r29 (``make -j3 handoff
THREADS=1`` on its layout) reads::

    INFO  database: build/flow/final.odb
    INFO  parasitics: build/handoff/gimbalring_ss_100C_1v60.spef (slow)
    INFO  parasitics: build/handoff/gimbalring_tt_025C_1v80.spef (typical)
    INFO  parasitics: build/handoff/gimbalring_ff_n40C_1v95.spef (fast)
    INFO  clocks: propagated
    INFO  limits: datapath delay 8.0 ns, bit-to-bit skew 1.0 ns
    verdict lane     bus            corner    delay_ns   skew_ns
    PASS  u_lane0  write_pointer  slow         0.909     0.081
    PASS  u_lane0  write_pointer  typical      0.463     0.060
    PASS  u_lane0  write_pointer  fast         0.303     0.046
    PASS  u_lane0  read_pointer   slow         2.332     0.309
    PASS  u_lane0  read_pointer   typical      1.124     0.144
    PASS  u_lane0  read_pointer   fast         0.732     0.100
    PASS  u_lane1  write_pointer  slow         2.208     0.148
    PASS  u_lane1  write_pointer  typical      1.080     0.083
    PASS  u_lane1  write_pointer  fast         0.715     0.067
    PASS  u_lane1  read_pointer   slow         0.905     0.042
    PASS  u_lane1  read_pointer   typical      0.438     0.021
    PASS  u_lane1  read_pointer   fast         0.275     0.015
    PASS  u_lane2  write_pointer  slow         0.890     0.063
    PASS  u_lane2  write_pointer  typical      0.450     0.047
    PASS  u_lane2  write_pointer  fast         0.295     0.038
    PASS  u_lane2  read_pointer   slow         0.872     0.033
    PASS  u_lane2  read_pointer   typical      0.425     0.019
    PASS  u_lane2  read_pointer   fast         0.272     0.017
    PASS  u_lane3  write_pointer  slow         0.917     0.114
    PASS  u_lane3  write_pointer  typical      0.470     0.079
    PASS  u_lane3  write_pointer  fast         0.308     0.059
    PASS  u_lane3  read_pointer   slow         2.139     0.085
    PASS  u_lane3  read_pointer   typical      1.034     0.039
    PASS  u_lane3  read_pointer   fast         0.673     0.032
    PASS

10.2 Lane-Frequency Run
-----------------------

The hand-off asks for a testbench run with each lane clock at a different
frequency (70.00, 78.00, 70.05 and 74.00 MHz), without elastic-buffer
overflow or underflow and within the turnaround bound of 80 core cycles.
``make lane-frequency NETLIST=build/flow/final.v`` runs it on the final
netlist with the kit's cell and SRAM models. The results of runs r29 and r28
are given in the following table.

======================================  ==================  ==================
Figure                                  Run r29             Run r28
======================================  ==================  ==================
Worst turnaround (core cycles)          54 of at most 80    54 of at most 80
Elastic-buffer errors                   0                   0
Packets received                        120                 120
Build and run                           158 s and 69 s      163 s and 63 s
Result                                  PASS                PASS
======================================  ==================  ==================

11 Open Items
=============

The sign-off of run r29 ends ``SIGNOFF PASS`` with 29 checks passed, among
them slack, electrical, antenna, DRC and LVS (the SRAMs as black boxes).
Run r29 reused run r28's stages up to routing, which r28 built from an
empty build folder, and made its ECO in a first invocation with the same
ECO files. The sign-off with ``--release`` on its build passed with 30
checks. The items that are open are listed in the following table, with the run that gives their
figure. The keys of ``signoff/pending`` are given where an item stands
there.

=======================================  ====================================================  =========  =========================
Item                                     Figure                                                Run        Key
=======================================  ====================================================  =========  =========================
Unit placement                           7 of 10 units more than 50 um outside their boxes     r29        ``unit-placement``
                                         (worst ``u_wseq1``, 1,511 um), 61 other logic cells
                                         in the centre gap
Surviving mutants                        3 (CORDIC queue, ``u_pes1.a_strong``), within the     r29
                                         sign-off's bar
DRC and LVS of the SRAMs                 insides and density rules not checked, SRAMs as       r29
                                         black boxes in LVS
Capture with ``test_mode`` high          not constrained, only shift and functional modes      none
Scan chain order                         not a hand-off view (section 6)                       none
Sign-off configuration                   names ``build/flow/final.odb`` itself, apart from     none
                                         ``SIGNOFF_DB``
=======================================  ====================================================  =========  =========================

Every setup and hold path of run r29 passes, the worst at +0.177 ns of setup
at ss (``res_ready`` into the result link's output registers) and +0.070 ns
of hold at ff in both modes, and no pin is over its slew or capacitance
limit at any corner. The flow's own two-corner sessions leave hold into
axi_clk to single-corner timing, so no flow stage repairs it; the sign-off,
one corner at a time, passes it.

Against release 1.4 (run r28) the worst setup at ss moved from +0.178 ns
to +0.177 ns, and the worst hold at ff from +0.086 ns to +0.070 ns in both
modes, on a scan path into a register of the result link on one of the
taps that took a branch. The clock ECO of run r29 routed the changed nets
with the clock tree's non-default-rule nets, 487 nets, in 694 s. The design is about 2.5 times the size first planned (specification,
section 7.8). It meets the sign-off's size check, which allows 1.5 times the
locked ceiling of 76,000 cells.
