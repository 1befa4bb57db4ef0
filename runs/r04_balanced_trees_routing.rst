r04 Balanced Clock Trees and the First Detailed Routing
=======================================================

The r02 placement was rebuilt from the committed files, stitched again (8
chains, 158 lockup latches, as in r03) and given new clock trees. Global and
detailed routing then ran to the end for the first time.

1 Clock Trees
-------------

In r03 the core_clk sinks arrived between 0.17 ns (the divider register, hung
at the root) and 3.64 ns (deskew registers behind a gate at the west end).
The tree builder had been told to ignore the gates' own trees, and the gates
were then moved by hand. Three changes were made, each judged on the tree
alone with placement parasitics at ss before the stage was run:

* The tree builder counts the gates' insertion delay and balances levels
  (``-balance_levels``), and every gate is sized to sdlclkp_4. The spread of
  the core_clk registers fell to 2.46 to 3.28 ns, the gated groups (17 to 202
  registers each) lying from 2.52 to 3.28 ns.
* A gate whose registers arrive more than 0.12 ns before the free registers'
  mean gets a clkbuf_2 in front of its clock pin, in up to six rounds, and a
  register or lockup latch below the free registers' 2nd percentile gets one
  too. Moving late gates up the tree was tried and dropped, because the extra
  load on a trunk net delayed 488 registers at the east end by 0.35 ns.
* The divider register stays beside the axi_clk registers on a tap buffer at
  the core_clk root, and the SRAMs' clk1 pins follow clk0 onto the register
  leaves. The axi_clk gates hang on the mux output, since a tap buffer there
  left the gated axi_clk registers 0.86 ns behind the free ones.

The stage inserted 281 trim buffers. At placement parasitics and ss, with the
slow corner alone, core_clk then reaches its registers and macro pins between
2.77 and 3.29 ns (divider aside, 0.77 ns), and axi_clk between 3.77 and
4.56 ns. The late axi_clk group is the configuration registers behind
``u_regs`` gates, whose mux output drives 16 gate pins. The routed figures are
those of the own clock report (run r05).

2 Shift Mode
------------

The 8 ns bound from every reset port also covered the reset-to-output paths in
shift mode, whose outputs carry a 10 ns budget::

    Startpoint: rst_axi_n (input port clocked by scan_clk)
    Endpoint: s_axi_arready (output port clocked by scan_clk)
                            8.000    8.000   max_delay
                          -10.000   -2.000   output external delay
                                    -5.669   slack (VIOLATED)

The reset ports are now held inactive by case analysis in shift mode, which is
how the tester drives them while the chains shift. The early sign-off passes
with it (lock, exceptions, constrained, sdc, placement). The shift-mode hold
repair then met hold at both corners (+0.433 ns at ss, +0.101 ns at ff).

3 Routing
---------

Global routing ended with 80 routing cells one track over, all in the row
that the SRAMs' top edge cuts (y 814.2 to 821.1 um), where the new delay
buffers sit::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met2            742366        212651           28.65%             0 /  1 /  5
    met3            651510        173006           26.55%             3 /  0 / 61
    met4            434999         35014            8.05%             1 /  2 / 14
    Total          2534479        668146           26.36%             4 /  3 / 80

Moving the routing grid's origin by 0.8 or 3.45 um gave the same 80, so the
stage now allows that overflow and leaves it to the detailed router. Timing
after the global-route repair, global-route parasitics:

=========  ==========  ==========  ==========  ===========
Clock      Setup, ss   Setup, ff   Hold, ss    Hold, ff
=========  ==========  ==========  ==========  ===========
core_clk   +0.265      +4.012      +0.119      +0.107
axi_clk    -0.013 (1)  +5.203      +0.705      -0.024 (2)
rclk0..3   +0.322      +4.550      +0.451      +0.162
=========  ==========  ==========  ==========  ===========

Antenna repair after global routing found 1,394 violations and inserted 6,458
diodes and 968 jumpers in five rounds (113 violations before the last round of
diodes). Detailed routing on met1 to met4 at
12 threads ended clean after 22 iterations (80,890 markers after the first,
11,900 after the fourth, 0 after the last)::

    router violations 0
    antenna violations 176
    cells 104984, buffers 5230, taps 45108, decap 251209

The two rounds of jumper-only antenna repair on the routed wires inserted
nothing, and 176 nets stayed over the antenna ratio. The ECO stage now counts
them as work and puts in diodes once fill and decap are out (run r05). The
stage took 5,795 s, of which global routing 731 s.

======================  ============  =====================
Figure                  r03           r04
======================  ============  =====================
core_clk spread (ss)    0.17-3.64 ns  2.77-3.29 ns
Global route overflow   0             80
Detailed route markers  not run       0
Antenna nets left       10 (global)   176 (routed)
Cells (no taps, fill)   not read      104,984 (806,114 um2)
======================  ============  =====================

Not run in this record: fill, GDS, ECO and sign-off (run r05).
