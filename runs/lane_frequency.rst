Lane-Frequency Run
==================

The hand-off asks for a testbench run with each lane clock at a different
frequency that shows no elastic-buffer overflow or underflow and meets the
turnaround bound of 80 core cycles. The ``workload`` run is that run, and
``make lane-frequency`` repeats it on the RTL or on a netlist. Its lane clocks
are given in the following table. Lanes 0 and 2, the earlier lane of each
pair, run near 70 MHz, the case of the turnaround budget (specification,
section 7.4), with their deskew at its full depth of 8, and lane 1 runs at
78 MHz.

=====  ===========  ===============
Lane   Period (ps)  Frequency (MHz)
=====  ===========  ===============
rclk0  14,286       70.00
rclk1  12,821       78.00
rclk2  14,276       70.05
rclk3  13,514       74.00
=====  ===========  ===============

1 Command
---------

The runs were made with these commands::

    make lane-frequency
    make lane-frequency NETLIST=build/flow/final.v

``scripts/lane_frequency.sh`` first checks ``tests/cases/workload/clocks.hex``
(four different lane frequencies within 70 to 78 MHz, one of them at 78 MHz),
then builds the testbench with Verilator against the RTL of ``design.json`` or
against the netlist with the kit's cell and SRAM models, and runs
``+test=workload +period_ns=12.5``. It passes when the bench ends with
``BENCH PASS``, prints a turnaround figure and reads ``EB_ERRORS`` as 0. The
bench itself fails any wedge whose turnaround exceeds 80 core cycles and any
elastic-buffer error in this run.

2 Result
--------

The results are given in the following table. The first two rows were run at
commit ``d0f7c2e``, on the RTL and on the final netlist of run r07. The
third row is the final netlist of run r11 (commit ``fef57a8``, release 1.0),
whose RTL has the divider as a clock gate (review R16). The gate lets axi_clk
rise with core_clk rather than a few simulation steps after it, which moves
the turnaround by one core cycle against r07. The fourth row is the final
netlist of run r15 (commit ``f922689``), after the ECO, and the fifth that of
run r18 (release 1.1, commit ``a02fb27`` for the ECO onward), with the
register port's phase gates (review R35). The sixth row is the final netlist of run r24
(release 1.2, commit ``00fe342``), run on a slower machine beside its
sign-off, the seventh that of run r27 (release 1.3, commit ``aac7f22``),
run on the same machine beside its sign-off, the eighth that of run r28
(commit ``1895103``, the mended RTL), run beside its sign-off, and the
last that of run r29 (release 1.5, commit ``aa51881``, after the clock
ECO), run beside its sign-off.

===============================  ==========  ========  =================  =========  ======
Design                           Build (s)   Run (s)   turnaround_cycles  eb_errors  Result
===============================  ==========  ========  =================  =========  ======
RTL at ``d0f7c2e``               40          1         53                 0          PASS
Final netlist of r07             159         31        53                 0          PASS
Final netlist of r11             191         30        54                 0          PASS
Final netlist of r15             168         25        54                 0          PASS
Final netlist of r18             155         55        54                 0          PASS
Final netlist of r24             322         100       54                 0          PASS
Final netlist of r27             259         84        54                 0          PASS
Final netlist of r28             163         63        54                 0          PASS
Final netlist of r29             158         69        54                 0          PASS
===============================  ==========  ========  =================  =========  ======

The bench's lines of the r11 netlist run::

    bench: run workload, core 12.500 ns, rclk 14286 12821 14276 13514 ps, 14074 lane lines, 64 + 64 packets, 0 events
    FIGURE turnaround_cycles 54
    FIGURE eb_errors 0
    FIGURE drop_count 0
    FIGURE packets 120
    FIGURE cycles 19506
    bench: 120 packets, 120 shaping checks, 120 history reads, 95 turnaround wedges, 104 gates
    PASS

The worst turnaround, over the 95 wedges timed, is 54 core cycles, 26 cycles
inside the bound and 2 under the budget of 56 at depth 8.

The netlist build first took one C++ file for the whole netlist at -Os, which
had not compiled after 18 minutes. The script now splits the netlist's C++
into 12 groups and compiles it at low optimization, which gives the build
times above on 3 cores. The script was seen to fail once on a bad input: with
the elastic buffer's full threshold cut from 8 to 2 words, the run read
``EB_ERRORS`` 31,599, received no packet, and the script ended ``FAIL``.

3 Not Checked
-------------

The simulations have zero delay, so they exercise the crossings' logic and the
synchronizer latency in whole clock cycles, not the Gray buses' delay and
skew, which the Gray-bus report covers from routed parasitics.
