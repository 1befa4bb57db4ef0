..
   ============================================================================
   checks.rst
   Own check scripts beside the sign-off command
   ============================================================================

GimbalRing-SSW Own Checks
=========================

1 Scope
-------

The sign-off command judges function, logic, layout and timing of
``gimbalring``. Four targets of the GimbalRing-SSW specification are not among
its measurements, and each has its own short script under ``scripts/``: the
four-state reset simulation, the Gray pointer bus report, clock insertion delay
and skew, and the starting utilization. Every script is run from the
repository root, prints one line per item that starts with ``PASS`` or
``FAIL``, and ends with a line holding only ``PASS`` or ``FAIL``. It exits
non-zero on ``FAIL``. A missing file, tool or report section, an unparsed
line, a crash or a time-out gives ``FAIL``, never ``PASS``.

``tests/test_checks.py`` runs each of these four scripts on a small good
input, which must pass, and on a deliberately bad one, which must fail. The
inputs are in ``tests/cases/checks/``. The four-lane netlists are placed and
given estimated parasitics by ``tests/cases/checks/build_lanes.tcl`` at test
time.

Three more scripts check the RTL where the twelve runs of the sign-off's bench
do not reach: further bench runs, lane-reset pulses with wire delays, and the
crossing of the AXI reset into core_clk logic. They run in ``make ci`` and are
described in section 6.

The scripts and their limits are listed in the following table.

==============================  ==================================  =============================================
Script                          Item                                Limit
==============================  ==================================  =============================================
``reset_xcheck.sh``             each control output                 never X or Z in 400 core cycles after reset
``reset_xcheck.sh``             axi_clk and ``axi_phase``           6.25 ns high, stop and restart by cycle 4
``gray_bus_report.tcl``         each pointer bus, three corners     datapath delay 8.0 ns, bit-to-bit skew 1.0 ns
``clock_report.tcl``            core_clk, axi_clk, slow and fast    insertion delay 3.5 ns, skew 0.6 ns
``clock_report.tcl``            rclk0 to rclk3, slow and fast       insertion delay 3.0 ns, skew 0.5 ns
``utilization.py``              core                                44 to 48 % at the floorplan stage
``bench_cases.sh``              15 bench runs of ``tests/cases/``   ``BENCH PASS`` in each, within 60 s
``lane_reset_pulse_sim.sh``     one lane, 375 lane-reset pulses     no event, and no word lost from the third
                                                                    rclk edge after a release on
``config_crossing_check.py``    registers cleared by the AXI reset  core_clk logic reached only through their
                                                                    own capture registers
==============================  ==================================  =============================================

2 Four-State Reset Simulation
-----------------------------

``tb/reset_xcheck_tb.sv`` drives every input of ``gimbalring`` to a known
value, runs core_clk at 12.5 ns and the four lane clocks at 12.82, 13.30, 13.78
and 14.26 ns, each on its own phase, and asserts all six resets together for
20 core cycles. rst_axi_n is released 10 core cycles after the others, so that
axi_clk runs during its reset. Lane words and valids toggle throughout, and the
AXI and result-link inputs are idle. After 4 more cycles, the control outputs
in the following table are sampled at every falling core_clk edge for 400
cycles.

=====================================================================  ============
Outputs                                                                Clock
=====================================================================  ============
``wr_phase0``, ``wr_phase1``, ``wr_gate0``, ``wr_gate1``               core_clk
``res_valid``, ``res_last``, ``axi_phase``                             core_clk
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``                  axi_clk
``s_axi_arready``, ``s_axi_rvalid``                                    axi_clk
``scan_out``                                                           scan_clk
=====================================================================  ============

From the start of the sampling on, every high pulse of axi_clk must last
6.25 ns, and ``axi_phase`` must be high in exactly the core_clk cycles that end
on an axi_clk rising edge. After the 400 cycles ``rst_core_n`` is asserted
four more times, 0.3 ns after a core_clk rising edge, alternately on an edge
that raises axi_clk and on one that does not. Each reset is held for 9 or 10
core cycles, released 0.3 ns after an edge and followed by 20 core cycles.
axi_clk must have no rising edge from the fourth core cycle of a reset until
its release, and must rise within four core cycles of the release. axi_clk is
no port, so it is taken from the net ``axi_clk`` at the top of the RTL or the
netlist.

The RTL of ``design.json`` is simulated when no argument is given. A netlist
argument is simulated with the PDK's functional cell models. Both use the
PDK's OpenRAM models, of which a run-time copy declares the memory array before
its first use, because Icarus rejects the forward reference, and has read
messages turned off::

    scripts/reset_xcheck.sh                          # RTL
    scripts/reset_xcheck.sh build/flow/synth.v       # netlist

The script needs Icarus Verilog 13 (``iverilog -g2012``) and stops a
simulation after 900 s (``XCHECK_TIMEOUT``). It does not check data outputs
(``res_data``, ``s_axi_rdata``, the responses), behaviour under AXI traffic or
in shift mode, nor X that stays inside the design. Its axi_clk checks run
without cell delays, so they show the divider's logic, not glitches that a
layout could add.

3 Gray Pointer Bus Report
-------------------------

Each lane receiver has two 4-bit Gray buses: the write pointer into the
core_clk synchronizer (``u_laneN/g_pointer_sync[B].u_wr_sync``) and the read
pointer into the rclkN synchronizer (``u_rd_sync``). The script finds every
first stage (``stage[0]_reg``) by name and takes the single register that
starts its D input as the launching register, which must be a pointer
register of the same lane (``wr_gray``, ``wr_bin``, ``rd_gray`` or ``rd_bin``,
since synthesis merges the top Gray bit with the binary one). A lane without
exactly bits 0 to 3 on each bus fails.

For every bit at each corner, the datapath delay runs from the launching
clock pin to the first-stage D pin with clock latency left out, as
``set_max_delay -ignore_clock_latency`` counts it. The bus's delay is the
largest of its four bits. The skew is the largest minus the smallest late
arrival at the four D pins, launch clock latency included. The corners and
their libraries are given in the following table. The SRAMs take their typical
view at every corner, and the constraints are those of
``constraints/func.sdc``.

=======  ==========================  ================
Corner   Library                     SPEF variable
=======  ==========================  ================
slow     ss, 100 C, 1.60 V           ``SPEF_SLOW``
typical  tt, 25 C, 1.80 V            ``SPEF_TYPICAL``
fast     ff, -40 C, 1.95 V           ``SPEF_FAST``
=======  ==========================  ================

The script is run as follows::

    ODB=build/flow/final.odb SPEF_SLOW=ss.spef SPEF_TYPICAL=tt.spef SPEF_FAST=ff.spef \
        openroad -exit -no_init scripts/gray_bus_report.tcl

With the three SPEF files the clocks are propagated. Without any the placement
estimate is used with ideal clocks, and the output says so. Such a result is
an estimate only and not the routed report of the hand-off. One or two SPEF
files fail. ``REPORT=FILE`` also writes the database, the parasitics, the
limits, the table and the verdict to a file, and only once the table is
complete. The exit status is 1 when a bus is over its limits and 2 when the
report cannot be made (a missing file, a bus without exactly four bits, a
script error), so that ``make handoff`` can tell a complete report from a
failed one. The script needs every instance placed. It does not check the
synchronizer's own stages, metastability settling time or the crossings of
single bits.

``tests/test_checks.py`` also runs the script on ``lanes_slow_bit.v``, in which
one read pointer bit of lane 1 passes ten buffers. That bus must fail at the
slow corner (1.47 ns of skew) with exit status 1, and the report must still be
written.

4 Clock Insertion Delay and Skew
--------------------------------

The sinks of a clock are the register clock pins and the macro inputs that
the clock reaches. For each clock and corner, the late latency of the clock's
rising edge is taken at every sink from the clock's source. The insertion
delay is their largest value, which is held to the limit, and their mean is
printed beside it. The skew is the largest minus the smallest latency. The
register that generates a clock through combinational cells is left out of
its master's skew and insertion, and its latency is printed on a line of its
own. It is the start of the generated clock's tree, and the generated clock's
latencies, which are counted from the master's source, contain it. The axi_clk
divider is a clock gate, which is no register, so axi_clk is measured from the
core_clk port through the gate and no such line is printed. A sink
whose clock net is not driven by a buffer or inverter counts as off a built
tree, and its clock fails, as does a clock with no sinks or no propagated
latency::

    ODB=build/flow/final.odb SPEF_SLOW=slow.spef SPEF_FAST=fast.spef \
        openroad -exit -no_init scripts/clock_report.tcl

Both SPEF files are required. Each corner is reported by a session of its own
(``CORNER=slow`` or ``fast`` runs one), because with both corners loaded a
generated clock takes the slow delays up to its source at the fast corner too.
``CLOCKS`` narrows the list of clocks. The script does not check clock slew,
duty cycle, the clock gates' own timing or shift mode, where scan_clk is the
only clock.

5 Utilization
-------------

Utilization is taken as the sign-off command defines it: standard cells, taps
and macros over the core area. Fill and decap cells are left out, by their
LEF class and by name, because the kit's decap cells are of class CORE. An
unplaced cell is counted at its size::

    openroad -python scripts/utilization.py build/flow/place.odb
    openroad -python scripts/utilization.py LAYOUT.def --window 44 48

A DEF is read over the kit's technology and cell LEFs and the SRAM LEFs. The
window defaults to 44 to 48 %, around the specification's starting
utilization of 46 %. The script does not check placement density in any
region, keep-outs or the floorplan, which the floorplan check covers.

6 RTL Checks in CI
------------------

The three scripts in the following table run in ``make ci``, each under a
target of its own. Each is run from the repository root and ends with a line
holding only ``PASS`` or ``FAIL``, and exits non-zero on ``FAIL``. A missing
tool, file or model, a build error, a crash, a time-out or a missing verdict
gives ``FAIL``.

==========================  ====================================  ===============================================
Target                      Script                                What it runs
==========================  ====================================  ===============================================
``test-cases``              ``scripts/bench_cases.sh``            The top-level bench, built once by Verilator
                                                                  as GimbalRing-SSW Testbench, section 2, gives,
                                                                  in 15 runs beyond the sign-off's twelve
                                                                  (``+test=NAME`` at 12.5 ns), about 40 s
``test-lane-reset-pulse``   ``scripts/lane_reset_pulse_sim.sh``   ``tb/lane_reset_pulse_tb.sv`` in Icarus, one
                                                                  lane at 78 MHz with a word on every rclk edge
                                                                  and 375 pulses on its lane reset, in two runs,
                                                                  about 4 s
``test-config-crossing``    ``scripts/config_crossing_check.py``  A structural trace of the RTL of
                                                                  ``design.json`` in functional mode, elaborated
                                                                  by yosys, about 5 s
==========================  ====================================  ===============================================

``bench_cases.sh`` prints one line per run with its verdict. A run fails on a
``BENCH FAIL`` line, on no ``BENCH PASS`` line at its end, on a non-zero exit
or after 60 s (``BENCH_CASES_SECONDS``). The runs and what each checks are
given in GimbalRing-SSW Testbench, section 4. ``BENCH_CASES_RTL`` selects the RTL
folder and ``BENCH_CASES_BUILD`` the build folder.

``lane_reset_pulse_sim.sh`` pulses the lane reset 200 times for 2 ns, stepped
across the core_clk period, and 25 times each for 1, 1.5, 3, 6, 10, 14 and
20 ns, while the pulses also move across the rclk phase. The testbench replaces
``cdc_sync`` and ``reset_sync`` by shells of the same name that put a transport
delay on each crossing wire and on the reset tree, and the script renames the
RTL's own two modules in a copy. One run puts 2.0 ns on the crossings and
1.0 ns on the tree, the other 4.0 and 1.5 ns, inside the constraints' 8 ns.
A run fails on an overflow or underflow event, an X on an event or on the
valid, a word out of order or never presented, a lost word that was sampled
on the third rclk edge after a release or later, or a last word that does not
come out after the final drain. ``LANE_RESET_PULSE_RTL`` selects the RTL
folder.

``config_crossing_check.py`` traces the clock of every register, counting the
phase gates on ``axi_phase`` as axi_clk. From every register whose
asynchronous clear reaches ``rst_axi_n`` or the AXI reset synchronizer, it
follows combinational logic to the D, enable and synchronous reset of every
core_clk register, the enable of every core_clk clock gate and every input of
a core_clk SRAM. Each such source must belong to a class that may cross (the
AXI reset synchronizer, the AXI-side configuration copies, command flags and
fields, held write data and the held read address) and reach only that class's
capture registers in ``u_regs``. An unclassified source, any other sink or a
clock that cannot be traced fails. A ROOT argument checks another checkout.
The script does not check ``rst_rclkN_n``, the core reset or the SRAM read
data.

Each script was seen to fail on the RTL of release 1.3 (commit ``aac7f22``)
and to pass on the present RTL, as given in the following table.

============================  =======================================================  =========================
Script                        Release 1.3 RTL                                          Present RTL
============================  =======================================================  =========================
``bench_cases.sh``            ``FAIL``, 15 of 15 runs. The gate runs see a 3-cycle     ``PASS``, 15 of 15 runs
                              ``wr_gate`` pulse before a wedge whose schedule word
                              asks for none. The disable runs get a packet with
                              index 0 and half 0 for a slot that the clear abandons.
                              The lane-reset runs see te -32768 with ``te_valid`` 1
                              on the wedge after the reset, or a wedge missed that
                              had left the demodulator. ``core_reset_edge`` sees the
                              ready outputs fall between axi_clk edges and reads
                              with no response in 500 axi_clk cycles.
``lane_reset_pulse_sim.sh``   ``FAIL``. 10 of 375 pulses at 2.0 and 1.0 ns, and 62     ``PASS``, no event and no
                              of 375 at 4.0 and 1.5 ns, raise ``EB_OVERFLOW`` and      lost word in either run
                              lose the word of the third rclk edge after the release.
``config_crossing_check.py``  ``FAIL``, 24 of 36 sources. Every configuration field    ``PASS``, 31 sources, all
                              reaches the lanes, detectors, error calculators,         classified
                              sequencers or filters directly, as do the coefficient
                              command registers, ``tick_seen`` and the coefficient
                              banks.
============================  =======================================================  =========================
