=========================================
GimbalRing-SSW Interface Specification
=========================================

1 Ports
=======

The block ``gimbalring`` has one parameter, ``DESKEW_DEPTH`` (8, range 8 to
24). Its ports are grouped by edge in the following table. Budgets are the minimum
and maximum external delays, counted from the mean clock arrival at the port
registers. Inputs are
driven by a sky130_fd_sc_hd__buf_4 and outputs carry 10 fF.

=======  =============================================  ===  =====  ========  ============
Edge     Port                                           Dir  Width  Clock     Budget (ns)
=======  =============================================  ===  =====  ========  ============
North    ``rclkN``                                      in   1                70 to 78 MHz
North    ``rst_rclkN_n``                                in   1      async
North    ``laneN_data``                                 in   24     rclkN     0.6, 5.8
North    ``laneN_valid``                                in   1      rclkN     0.6, 5.8
North    ``core_clk``                                   in   1                80 MHz
South    ``rst_core_n``                                 in   1      async
South    ``wr_phaseK``                                  out  10     core_clk  0.0, 5.0
South    ``wr_gateK``                                   out  1      core_clk  0.0, 5.0
South    ``res_data``                                   out  32     core_clk  0.0, 6.2
South    ``res_valid``, ``res_last``                    out  1      core_clk  0.0, 6.2
South    ``res_ready``                                  in   1      core_clk  0.0, 6.2
West     ``rst_axi_n``                                  in   1      async
West     ``s_axi_awaddr``, ``s_axi_araddr``             in   16     axi_clk   0.0, 11.0
West     ``s_axi_wdata``                                in   32     axi_clk   0.0, 11.0
West     ``s_axi_wstrb``                                in   4      axi_clk   0.0, 11.0
West     ``s_axi_awvalid``, ``s_axi_wvalid``,           in   1      axi_clk   0.0, 11.0
         ``s_axi_bready``, ``s_axi_arvalid``,
         ``s_axi_rready``
West     ``s_axi_awready``, ``s_axi_wready``,           out  1      axi_clk   0.0, 11.0
         ``s_axi_bvalid``, ``s_axi_arready``,
         ``s_axi_rvalid``
West     ``s_axi_bresp``, ``s_axi_rresp``               out  2      axi_clk   0.0, 11.0
West     ``s_axi_rdata``                                out  32     axi_clk   0.0, 11.0
West     ``axi_phase``                                  out  1      core_clk  0.0, 5.0
East     ``test_mode``                                  in   1      static
East     ``scan_en``                                    in   1      scan_clk
East     ``scan_in``                                    in   8      scan_clk
East     ``scan_out``                                   out  8      scan_clk
=======  =============================================  ===  =====  ========  ============

N is the lane (0 to 3) and K the actuator (0 or 1). The AXI port has no
protection signals. The lane pins sit in four groups centred at 1/8, 3/8, 5/8
and 7/8 of the north edge, and ``wr_phaseK`` and ``wr_gateK`` sit between
actuator K's two history macros.

axi_clk is made inside the block by a clock gate on core_clk that passes every
second high phase, so it rises with a core_clk rising edge and is high for
6.25 ns of its 25 ns period. ``axi_phase`` is high in the core_clk cycle that
ends on an axi_clk rising edge, so a master on core_clk samples and drives the
AXI ports only in cycles with ``axi_phase`` high.
``axi_phase`` stays low while axi_clk is stopped by a core reset. In functional
mode ``test_mode`` and ``scan_en`` must be 0. Scan shift and scan capture are
described in the GimbalRing-SSW specification, section 2.2.

2 Lane Inputs and Write Outputs
===============================

A lane word holds four 6-bit two's-complement samples, sample 0 (the earliest)
in bits 5:0 and sample 3 in bits 23:18. A word is taken on an rclkN rising edge
with ``laneN_valid`` high. The wedge format is given in the GimbalRing-SSW
specification, section 3.

``wr_phaseK`` is the 10-bit write-clock phase code of actuator K. It takes a
new code once per resolved wedge slot and holds it. ``wr_gateK`` is high for at
most 8 x gate_length core cycles per wedge whose schedule word enables a write.
The cycles of both are given in the GimbalRing-SSW specification, section 4.7.
Both are 0 after a core reset. While the actuator is disabled ``wr_gateK`` is
low and ``wr_phaseK`` holds.

3 Registers
===========

3.1 Access Rules
----------------

The register port is an AXI4-Lite slave on axi_clk with one outstanding read
and one outstanding write. Write address and write data may arrive in either
order or together. Byte address bits 1:0 are ignored. Register writes use the
whole word and ignore ``WSTRB``, and SRAM-window writes honour it. A read of an
unmapped address returns SLVERR (10) and data 0, and a write to one returns
SLVERR and has no effect. A write to a read-only register returns OKAY (00) and
has no effect. Bits outside the listed fields read 0. The port accepts no
transfer while ``rst_axi_n`` is active. At a core reset the ready outputs
change only after axi_clk rising edges, and a handshake on the last axi_clk
edge before axi_clk stops, or on an earlier one, is held and completes after
the reset (section 7.2).

3.2 Register Map
----------------

The registers are listed in the following table. Access types are RO (read
only), RW (read and write) and W1C (read, write 1 to clear).

======  ===============  ======  ============  ====================================
Offset  Name             Access  Reset         Fields
======  ===============  ======  ============  ====================================
0x000   ID               RO      0x4752_0100   [31:0] identifier
0x004   CTRL             RW      0x0000_0000   [3:0] LANE_ENABLE, [5:4] ACT_ENABLE
0x008   STICKY           W1C     0x0000_0000   see section 4
0x00C   EB_ERRORS        RO      0x0000_0000   [15:0] buffer error count
0x010   SYNC_PATTERN     RW      0x0000_0000   [15:0] mark pattern, bit 0 earliest
0x014   SYNC_CFG         RW      0x0000_0C10   [4:0] SYNC_THRESHOLD, [12:8] SYNC_MIN_MATCH
0x018   BURST_OFFSET     RW      0x0000_0000   [15:0] BURST_A_OFFSET, [31:16] BURST_B_OFFSET
0x01C   WEDGE_SAMPLES    RW      0x0000_0000   [15:0] wedge spacing in samples
0x020   WEDGE_CYCLES     RW      0x0000_0000   [15:0] wedge spacing in core cycles
0x024   WINDOW           RW      0x0100_0010   [15:0] WINDOW, [31:16] TIMEOUT
0x028   WEDGES           RW      0x0000_0100   [8:0] WEDGES_PER_TRACK
0x02C   AMP_MIN          RW      0x0000_0000   [15:0] minimum of mag[23:8]
0x030   PHASE_GAIN       RW      0x0000_0000   [7:0] unsigned gain
0x034   DESKEW           RW      0x0000_0000   [4:0] lane 0, [12:8] lane 1, [20:16] lane 2,
                                               [28:24] lane 3
0x038   DROP_COUNT       RO      0x0000_0000   [15:0] dropped result packets
0x03C   TIMEBASE         RO      0x0000_0000   [31:0] timebase
0x040   ACT0_STATUS      RO      0x0000_0400   [7:0] wedge index, [8] half, [9] locked,
                                               [10] first track
0x044   ACT1_STATUS      RO      0x0000_0400   as ACT0_STATUS
0x048   MISS_COUNT       RO      0x0000_0000   [15:0] actuator 0, [31:16] actuator 1
0x100   FILT0_HT[0..15]  RW      0x0000_0000   [15:0] signed tap, at 0x100 + 4j
0x140   FILT0_HR[0..15]  RW      0x0000_0000   [15:0] signed tap, at 0x140 + 4j
0x180   FILT0_GT         RW      0x0000_0000   [15:0] signed gain
0x184   FILT0_GR         RW      0x0000_0000   [15:0] signed gain
0x200   FILT1_*          RW      0x0000_0000   as FILT0, at 0x200 to 0x284
0x1000  TERR0 window     RW      not reset     512 words
0x1800  TERR1 window     RW      not reset     512 words
0x2000  RERR0 window     RW      not reset     512 words
0x2800  RERR1 window     RW      not reset     512 words
0x3000  SCHED0 window    RW      not reset     256 words
0x3400  SCHED1 window    RW      not reset     256 words
======  ===============  ======  ============  ====================================

All other offsets are unmapped, including 0x04C to 0x0FC, 0x188 to 0x1FC,
0x288 to 0x0FFC and 0x3800 to 0xFFFF. The RW configuration registers and the
filter coefficients read back what was written. Signed filter fields read back
as written in bits 15:0, with bits 31:16 at 0.

The following ranges apply to the configuration. Values outside them are not
supported.

==================  ======================================================================
Field               Rule
==================  ======================================================================
SYNC_THRESHOLD      1 to 31 (sample magnitude)
SYNC_MIN_MATCH      1 to 16
BURST_*_OFFSET      ``BURST_A_OFFSET >= 16``, ``BURST_B_OFFSET >= BURST_A_OFFSET + 64``
WEDGES_PER_TRACK    1 to 256
TIMEOUT             above ``WINDOW`` + (``BURST_B_OFFSET`` + 48) x ``WEDGE_CYCLES`` /
                    ``WEDGE_SAMPLES`` + 31, below ``WEDGE_CYCLES`` - ``WINDOW``
                    (GimbalRing-SSW specification, section 4.7)
DESKEW lane field   0 to ``DESKEW_DEPTH`` (a larger value selects ``DESKEW_DEPTH``)
==================  ======================================================================

A rising edge of ``ACT_ENABLE[K]`` restarts actuator K at wedge 0 of a first
track. Clearing ``LANE_ENABLE[N]`` stops lane N reading its buffer, which then
fills and counts overflows. ``TIMEBASE`` returns the register port's copy of
the timebase in the core cycle that ends one core_clk edge before the axi_clk
edge on which RVALID rises. ``ACTn_STATUS`` gives the index and half of the
next wedge slot.

3.3 SRAM Windows
----------------

Word i of a window is at window base + 4i. A history word at index {half,
wedge[7:0]} holds the 16-bit error sign-extended to 32 bits. The filter uses
bits 15:0 of a history word. The schedule word of wedge k is laid out as given
in the following table.

=======  ============  ===========================================================
Bits     Field         Meaning
=======  ============  ===========================================================
9:0      base          base phase code
15       write_enable  1 opens the write gate for this wedge
25:16    gate_delay    core cycles from the wedge's stamp (from E for a missed wedge)
31:26    gate_length   gate length in units of 8 core cycles
=======  ============  ===========================================================

An access is granted in the first cycle in which the datapath does not use the
memory, and the datapath is not delayed by it.

4 Status, Sticky Bits and Counters
==================================

Each sticky bit is set by its event and stays set until a 1 is written to it.
The bits of ``STICKY`` are listed in the following table.

=======  ==============  ===========================================================
Bits     Name            Set when
=======  ==============  ===========================================================
3:0      EB_OVERFLOW     lane N dropped a word into a full elastic buffer
7:4      EB_UNDERFLOW    lane N's read pointer passed its write pointer
9:8      PAIR_LONE       pair K dropped a result that found no partner in time
11:10    MISSED_WEDGE    actuator K missed a wedge (no measurement by TIMEOUT)
13:12    FALSE_WEDGE     actuator K discarded a measurement outside WINDOW
14       PACKET_DROP     the result link dropped a packet
15       CORDIC_DROP     a CORDIC request found its queue full
=======  ==============  ===========================================================

The counters are listed in the following table. All counters saturate at
0xFFFF, are not affected by writes, and are cleared only by the core reset.

============  ===========================================================================
Counter       Counts
============  ===========================================================================
EB_ERRORS     overflow and underflow events of all lanes, each event once, including
              simultaneous events on several lanes
DROP_COUNT    result packets dropped by the result link
MISS_COUNT    missed wedges, per actuator
============  ===========================================================================

5 Result Packet
===============

Each actuator sends one four-word packet on ``res_data`` per wedge slot,
accepted or missed, except a slot abandoned by a disable (GimbalRing-SSW
specification, section 4.7). A word moves when ``res_valid`` and ``res_ready``
are both high, and ``res_last`` is high with word 3. Packets are not
interleaved. The words are given in the following table.

====  =======  ==============  ==============================================================
Word  Bits     Field           Value
====  =======  ==============  ==============================================================
0     31       actuator        0 or 1
0     30       missed          1 for a missed wedge
0     29       te_valid        1 when te was measured against a valid reference (0 if missed)
0     28       qualified       1 when both bursts met AMP_MIN (0 for a missed wedge)
0     27       reserved        0
0     25:16    phase           the ``wr_phase`` code set for this wedge
0     8        half            track half written for this wedge
0     7:0      index           wedge index
1     31:16    te              measured timing error (0 for a missed wedge)
1     15:0     re              measured radial error (0 for a missed wedge)
2     31:16    te_shaped       shaped timing error (0 for a coasting wedge)
2     15:0     re_shaped       shaped radial error (0 for a coasting wedge)
3     31:0     stamp           wedge stamp, or the expected stamp E of a missed wedge
====  =======  ==============  ==============================================================

Bits 26 and 15:9 of word 0 are 0. The result FIFO holds 8 words. A packet is
taken only when 4 words are free and is otherwise dropped whole. ``res_ready``
low does not delay ``wr_phase`` or ``wr_gate``.

6 Requests on One Resource
==========================

The outcome wherever two requests meet on one address or resource is given in
the following table.

========================================  =====================================================
Case                                      Outcome
========================================  =====================================================
AXI and datapath on one SRAM              The datapath keeps the port. The AXI access is
                                          granted in the first free cycle. Each access is
                                          atomic.
AXI write and datapath write of one       The order is free, and the last write stays. The
history word in one wedge                 datapath packets are not changed by it.
AXI read of a word the datapath writes    The read returns the old or the new word.
AXI write and hardware set of one         The hardware set wins, so no event is lost. Other
STICKY bit in one cycle                   bits are cleared as written.
Both actuators at the CORDIC              The queue not served last goes first (actuator 0
                                          after reset). The other waits one cycle.
Both actuators at the result link         Actuator 0 is taken first. Actuator 1 is taken if 4
                                          words are still free, else dropped and counted.
Result FIFO full                          The packet is dropped whole, ``DROP_COUNT`` counts
                                          it and ``PACKET_DROP`` is set.
AXI write to a counter or RO register     No effect, OKAY.
Two lanes of a pair, one result missing   The other result is dropped when no partner has
                                          come within ``DESKEW_DEPTH`` + 2 cycles, and
                                          ``PAIR_LONE`` is set.
========================================  =====================================================

The configuration registers are written only by AXI, so no hardware update can
meet a write there. A configuration write takes effect in the core domain one
core_clk cycle after the axi_clk edge on which BVALID rises. It is not
synchronized to wedges, so configuration other than ``CTRL`` should be written
while the actuators are disabled.

7 Resets
========

7.1 Reset of Each Domain Alone
------------------------------

What a reset of each domain alone does at the ports is given in the following
table. ``rst_core_n`` is held low for at least four core_clk cycles.

===============  ===========================================================================
Reset            Outcome at the ports
===============  ===========================================================================
rst_rclkN_n      Lane N is idle. Its buffer returns to empty on both sides without an
                 overflow or underflow event, for a pulse of any width. The reset reaches
                 the lane's core side two or three core cycles after ``rst_rclkN_n``
                 falls. The pair misses or coasts the wedges that then still have a burst
                 result inside the lane, and measures and accepts the others. Every
                 measurement accepted from then on has ``te_valid`` = 0 up to and
                 including the first one made from samples after the reset, and only
                 that one becomes the reference (GimbalRing-SSW specification, section
                 4.6). The other lanes, the AXI port and the other actuator are not
                 disturbed.
rst_core_n       axi_clk and ``axi_phase`` stay low, ``wr_phase``, ``wr_gate`` and
                 ``res_valid`` go to 0, and the result FIFO is emptied. ``STICKY``, the
                 counters and ``TIMEBASE`` return to 0, and ``ACTn_STATUS`` to its reset
                 value. Configuration, filter coefficients and SRAM contents are kept. An
                 enabled actuator restarts unlocked at wedge 0 of a first track when the
                 reset ends.
rst_axi_n        The AXI outputs return to idle (all valid and ready low). Configuration
                 and filter coefficients return to reset values. Lanes and actuators stop,
                 and every other configuration field takes its reset value in the core
                 domain, together on the first core_clk edge after ``rst_axi_n`` falls.
                 The filter coefficients are cleared on the second or third core_clk edge
                 after it falls and are released before a write can reach them. Sticky
                 bits, counters and SRAM contents are kept. A lane that keeps receiving
                 words while disabled counts overflows.
===============  ===========================================================================

7.2 Transfers That Meet a Reset
-------------------------------

An AXI transfer that meets a reset has the outcome given in the following table.

====================================  ========================================================
Case                                  Outcome
====================================  ========================================================
Core reset, register transfer not     The slave holds its state while axi_clk is stopped.
yet complete                          After the clock restarts the transfer completes with
                                      OKAY. A configuration write is applied. A read or write
                                      of a core-domain register (STICKY, counters, TIMEBASE,
                                      status, coefficients) may take effect on either side
                                      of the reset.
Core reset, SRAM-window transfer      One already passed to the core domain completes with
pending                               SLVERR and read data 0 after the clock restarts if its
                                      SRAM access was not yet made. One whose access was made
                                      completes normally, except in the two core cycles after
                                      the access, where either outcome can occur. One not yet
                                      passed to the core domain is passed after the reset and
                                      completes normally.
AXI reset, any transfer in flight     Abandoned with no response. An SRAM write already
                                      passed to the core domain may or may not be performed.
====================================  ========================================================

7.3 First Access After a Reset
------------------------------

After ``rst_core_n`` is released, axi_clk restarts within four core cycles, and
``axi_phase`` marks its first rising edge. The ready outputs rise after that
edge, so an access presented from the release on is accepted on the second
axi_clk rising edge after the release and completes normally. It can be
accepted on the first where the port and the divider sampled the fall of
``rst_core_n`` on different core_clk edges, because the ready outputs can then
stay high through the reset. After ``rst_axi_n`` is released the port stays in
reset for two more axi_clk edges, and an access presented in the first cycle is
held by its valid and accepted when the ready rises.

The lane words sampled on the first two rclkN rising edges after the release of
``rst_rclkN_n`` reaches the lane's reset synchronizer are dropped, and words
from the third edge on are taken normally. No overflow or underflow event is
raised, whatever the width of the pulse.
