=========================================================
Run r19: axi_clk Hold in the Flow, Scan Paths into rclkN
=========================================================

1 Cause
=======

The clock-tree stage of run r18 (commit f6d3bb4) ended with large setup
misses in its own two-corner table: axi_clk -2.761 ns, core_clk -1.720 ns
and rclk1 -3.020 ns at ss after repair. Two causes were found on r18's
databases.

- The divider and the register port's phase gates are now copied at the
  leaves, about 3 ns down the tree. With both corners in one session the
  fast corner takes the slow corner's latency up to each copy, so hold into
  axi_clk read up to 1.99 ns short at ff (998 endpoints: ``aw_addr`` and
  ``w_data`` from the AXI inputs, scan paths into ``SCD`` pins, the AXI
  outputs). The stage's hold repair ran 1,300 iterations on these and left
  delay cells on shared logic: the worst core_clk to axi_clk path
  (``u_regs/bridge_error_reg`` to ``u_regs/s_axi_rdata[18]_reg``) passed
  six dlygate4sd3_1 cells and missed setup by 0.83 ns at ss in
  single-corner timing.
- Scan stitching by place put a lockup latch on axi_clk ahead of
  ``u_lane1/wr_gray[0]_reg``, whose ``SCD`` path is timed in functional mode.
  The SDC bounded only the crossings between core_clk and rclkN, so this
  path was timed as a synchronous one between unrelated periods::

      Startpoint: scan_lockup_1_22 (negative level-sensitive latch clocked by axi_clk)
      Endpoint: u_lane1/wr_gray[0]_reg (rising edge-triggered flip-flop clocked by rclk1)
      -3.161   slack (VIOLATED)

2 Fix and Trials
================

- ``func.sdc`` bounds axi_clk to and from each rclkN like core_clk (8 ns,
  ``-ignore_clock_latency``, no hold check).
- The two-corner sessions of the tree, route and ECO stages drop every hold
  check into axi_clk and from axi_clk to the outputs before hold repair,
  and leave them to the sign-off's single-corner timing. Trial 1 dropped
  only the core_clk and input paths into axi_clk, and the repair still
  chased 933 endpoints (scan paths within axi_clk and the AXI outputs).

Both trials ran the tree stage on r18's scan database at 3 threads. The
single-corner figures were read from the trial's database with placement
parasitics and one corner loaded.

=================================  ==============  ===============  ========================
Tree stage, after repair           r18             Trial 1          Trial 2
=================================  ==============  ===============  ========================
axi_clk setup at ss, two corners   -2.761 ns       -0.069 ns        +0.593 ns
core_clk setup at ss, two corners  -1.720 ns (42)  -0.077 ns (4)    -0.077 ns (3)
rclk1 setup at ss and ff           -3.020, -3.161  +4.249, +5.485   +4.249, +5.485
Hold endpoints the repair chased   998             933              226
Hold buffers inserted (func pass)  9 (+148 sized)  14 (+149 sized)  169
Setup at ss, one corner            not read        not read         -0.18 ns, TNS -0.78
Hold at ff, one corner             not read        not read         +0.10 ns (axi_clk +0.11)
=================================  ==============  ===============  ========================

The remaining setup miss of trial 2 is on ``u_result/res_data`` registers.
Nothing here was routed: run r18 carries neither fix, and the next full run
is the first that does. Hold into axi_clk is repaired by no stage now, so a
real miss there would show only in the sign-off.
