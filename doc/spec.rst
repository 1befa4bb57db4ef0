==============================
GimbalRing-SSW Specification
==============================

1 Design
========

GimbalRing-SSW is the self-servo-write engine of a hard-disk-drive SoC. It
takes four reader lanes from the read-channel AFE, each on its own recovered
clock, measures the timing and radial error of each servo wedge, shapes those
errors against the previous track, and drives a 10-bit write-clock phase code
and a write gate for each of two actuators. Lanes 0 and 1 are the readers of
actuator 0, and lanes 2 and 3 are the readers of actuator 1. The block is one
flat level, ``gimbalring``, in sky130hd at 80 MHz with about 96,000
synthesized cells and six OpenRAM SRAM macros (section 7.8 gives the size
against the plan).

Each lane word carries four 6-bit samples. A word passes through the lane's
elastic buffer into core_clk, is delayed in a deskew line to align the two
readers of a pair, and is searched for the sync mark. The mark fixes the
positions of bursts A and B, which the lane's demodulator reduces to one I and
Q pair each. The pair combiner adds the results of both readers, and the shared
CORDIC turns the sum into phase and magnitude. The error calculator forms the
timing error (te) from the lanes' sample counts and the phase of burst A, and
the radial error (re) from the phase difference of the two bursts. The write
sequencer accepts the measurement against its expected wedge time, the
error-shaping filter weighs it against the previous track's history, and the
corrected phase code is driven at the south edge. A four-word result packet per
wedge goes to the servo processor.

The units and their instances are listed in the following table.

==========================  =============================  ===========
Unit                        Instances                      Clock
==========================  =============================  ===========
Lane receiver               ``u_lane0`` .. ``u_lane3``     rclkN, core
Sync-mark detector          ``u_sync0`` .. ``u_sync3``     core
Burst demodulator           ``u_demod0`` .. ``u_demod3``   core
Pair combiner               ``u_pair0``, ``u_pair1``       core
CORDIC                      ``u_cordic``                   core
Error calculator            ``u_pes0``, ``u_pes1``         core
Error-shaping filter        ``u_filter0``, ``u_filter1``   core
Write sequencer             ``u_wseq0``, ``u_wseq1``       core
Result link                 ``u_result``                   core
Timebase                    ``u_timebase``                 core
Register port               ``u_regs``                     axi, core
History memories            ``u_terr0/1``, ``u_rerr0/1``   core
Schedule memories           ``u_sched0/1``                 core
==========================  =============================  ===========

The ports, registers and result packet are specified in the GimbalRing-SSW
interface specification. All arithmetic below is two's complement, and ``>>>``
is an arithmetic right shift.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The clocks are listed in the following table.

=============  ================================  ============  ==================================
Clock          Source                            Timed period  Relation
=============  ================================  ============  ==================================
core_clk       port ``core_clk``                 12.50 ns      reference
axi_clk        ``u_clock_div2``, gated core_clk  25.00 ns      synchronous 2:1, timed both ways
rclk0..rclk3   ports ``rclk0`` .. ``rclk3``      12.82 ns      asynchronous, 70 to 78 MHz
scan_clk       port ``core_clk`` in shift mode   50.00 ns      the only clock in shift mode
=============  ================================  ============  ==================================

The divider is a ``clock_gate`` on core_clk whose enable register toggles every
core cycle. axi_clk is therefore high from a core_clk rising edge to the next
falling edge and low for the following three half periods, and it is a branch
of the core_clk tree behind one gate. The generated clock is defined on the
gate's output, ``u_clock_div2/u_gate/u_icg/GCLK``, with edges 1, 2 and 5 of
core_clk. The ``axi_phase`` output is the enable register itself, high in the
core_clk cycle that ends on an axi_clk rising edge, so an AXI master on
core_clk can use it as its enable.

The register port's gated groups (write address, write data, read address and
the eleven configuration groups) are not gated on axi_clk, which would put a
second gate behind the divider's. Each has a ``phase_clock_gate`` on core_clk
whose enable is the group's enable ANDed with ``axi_phase``, so it passes
exactly the core_clk high phases that form axi_clk pulses. axi_clk is generated
with the same edges on the output of each of these 14 gates, and an enable
launched by axi_clk into them is timed over the whole axi_clk period
(multicycle 2 for setup, 1 for hold).

The enable toggles only while a two-flop synchronized copy of ``rst_core_n`` is
high, and the gate's latch holds it through each high phase. A core reset
therefore never shortens a pulse, and axi_clk is low from the fourth core_clk
rising edge after ``rst_core_n`` falls. After the release, the first axi_clk
rising edge is the fourth core_clk rising edge that samples ``rst_core_n``
high, and its pulse is whole.

2.2 Modes
---------

In functional mode ``test_mode`` and ``scan_en`` are 0. In shift mode both are
1, a ``clock_mux`` in front of each rclk tree selects core_clk, ``scan_en``
holds every clock gate open (the divider's too), all registers are clocked by
scan_clk, and the reset synchronizers are bypassed so that the reset ports
drive the registers directly. The flip-flops are stitched into 8 scan chains
after synthesis. Each chain ends on a register with an asynchronous reset,
so that ``scan_out`` is known from reset on in functional mode like every
other control output.

Scan capture has ``test_mode`` 1 and ``scan_en`` 0. The clock muxes and the
reset bypass are those of shift mode, and every register takes its functional
input. Every lane runs on core_clk, while the clock gates work as in functional
mode, so axi_clk is core_clk divided by two, ``axi_phase`` marks its edges, and
an AXI master uses ``axi_phase`` as its enable as in functional mode. The block
then works as in functional mode with one clock source. Lanes that receive the
same words on the same core_clk edges find their marks in the same cycle, so
two pairs given the same streams give the same stamps. Neither mode's
constraints time capture. The ``capture`` testbench run uses it to show that
every clock mux passes the test clock.

2.3 Resets
----------

Each domain has an active-low reset port, asserted asynchronously and released
through a ``reset_sync`` in its own clock (``u_core_rst_sync``,
``u_axi_rst_sync``). Each lane derives three resets:

- The rclk-side reset is a ``reset_sync`` in rclkN of ``rst_rclkN_n`` AND
  ``rst_core_n``. It is asserted asynchronously by either port and stays low
  until the second rclkN edge after both are high, so it lasts longer than a
  core_clk period however short the pulse.
- The core-side reset (``lane_rst_n``) is a two-flop synchronizer in core_clk of
  the rclk-side reset, cleared asynchronously by the core reset. It also resets
  the lane's sync-mark detector and demodulator.
- The read-pointer reset is a ``reset_sync`` in core_clk of the rclk-side
  reset. It clears the Gray read pointer, which only the rclk side reads, as
  soon as the rclk-side reset asserts, so the rclk side never samples a pointer
  from before the reset, whatever the width of the pulse on ``rst_rclkN_n``.

A lane reset alone therefore reaches the core side two or three core cycles
after its assertion, while a core reset clears both sides at once. The lane's
rclk-to-core crossings (write pointer, overflow toggle) have three stages, so
the core side is already in reset when a value changed by the rclk-side reset
can leave the synchronizer. The core-to-rclk read pointer has two stages.

The effect of each reset alone is given in the following table. The outcome of
a transfer that meets a reset is given in the interface specification, section 7.

===============  ==========================================================================
Reset            Effect
===============  ==========================================================================
rst_rclkN_n      Lane N's elastic buffer, deskew line, detector and demodulator return to
                 idle, and its sample count restarts at 0. The other lanes and both
                 actuators keep running. A wedge the lane misses is coasted, and the error
                 calculator of its pair drops its timing reference (section 4.6).
rst_core_n       All core-domain units, both sides of the four lanes and the divider's
                 enable are reset, and axi_clk stops low (section 2.1). Counters, sticky
                 bits and sequencer state return to reset values. Configuration
                 registers and filter coefficients are kept. The SRAM contents are not
                 cleared.
rst_axi_n        The AXI slave, the configuration registers and the filter coefficient
                 banks return to reset values, so lanes and actuators are disabled.
                 Counters and sticky bits are kept.
===============  ==========================================================================

3 Wedge Format
==============

A servo wedge on a lane's sample stream is a sync mark of 16 samples followed by
burst A and burst B of 64 samples each. Burst A starts ``BURST_A_OFFSET``
samples after the first sample of the mark and burst B starts
``BURST_B_OFFSET`` samples after it. Both bursts are sinusoids with a period of
8 samples. The samples between them are noise or zero. The offsets must meet
``BURST_A_OFFSET >= 16`` and ``BURST_B_OFFSET >= BURST_A_OFFSET + 64``.

Wedges follow each other at a nominal spacing of ``WEDGE_SAMPLES`` samples,
which is ``WEDGE_CYCLES`` core cycles. ``WEDGES_PER_TRACK`` wedges (W, 1 to
256) make a track.

4 Units
=======

4.1 Lane Receiver
-----------------

A lane word is 24 bits, four 6-bit samples with sample 0 (the earliest) in bits
5:0 and sample 3 in bits 23:18. The rclk side registers ``laneN_data`` and
``laneN_valid`` and writes valid words into an 8-entry elastic buffer with a
4-bit Gray write pointer. A valid word that arrives with the buffer full (8
words by the synchronized read pointer) is dropped, and the overflow toggle
changes once for it.

The core side reads one word per core cycle while the buffer is not empty and
the lane is enabled (``CTRL.LANE_ENABLE``). A disabled lane stops reading, so
its buffer fills and counts overflows. An underflow event is raised when the
core side's fill level (synchronized write pointer minus read pointer, modulo
16) exceeds 8. The read pointer is then set to the synchronized write pointer,
which drops the buffer contents.

The deskew line is a shift register of ``DESKEW_DEPTH`` stages of {valid,
word}, advancing once per core cycle while the lane is enabled. Each stage is
clocked through a clock gate of its own, enabled by the lane's enable. The ``DESKEW`` field of the lane selects the
output tap: 0 passes the word without delay, and d delays it by d core cycles.
Values above ``DESKEW_DEPTH`` select the last stage. Overflow and underflow
events leave the lane as one-cycle core-domain pulses.

4.2 Sync-Mark Detector
----------------------

The detector counts the samples leaving the deskew line. ``sample_count`` is a
25-bit wrapping count, 0 after the lane's core-side reset, and the first sample
of each valid word has the count 4 x (number of earlier valid words). A sample s
is positive when ``s >= SYNC_THRESHOLD`` and negative when
``s <= -SYNC_THRESHOLD``. A mark at start position p matches bit j (j = 0 is the
earliest) when ``SYNC_PATTERN[j]`` is 1 and sample p+j is positive, or when it
is 0 and sample p+j is negative. The mark is found at the earliest p whose match
count is at least ``SYNC_MIN_MATCH``. All four sample positions of each word
are searched, including marks that span words.

On a mark the detector holds ``mark_pos`` = p and ``stamp`` = the timebase copy
in the detection cycle for the rest of the wedge. The search then stops and
re-arms after the last sample of burst B, so the next mark starts at the
following sample or later. For each word it passes to the
demodulator the word, a 4-bit mask per burst (sample k of the word lies in the
burst), a 3-bit twiddle index per burst ((count of sample 0 of the word - burst
start) mod 8), a flag per burst for the word that holds its last sample, and the
held ``mark_pos`` and ``stamp``.

4.3 Burst Demodulator
---------------------

The demodulator correlates each burst with one cycle of a sampled cosine and
sine. With n = (sample count - burst start) mod 8 over the 64 samples x of the
burst::

    C[0..7] = 127, 90, 0, -90, -127, -90, 0, 90
    S[0..7] = 0, -90, -127, -90, 0, 90, 127, 90
    I = sum(x * C[n])
    Q = sum(x * S[n])

I and Q are signed 20-bit values. One result per burst is sent with the burst
kind (0 = A, 1 = B), I, Q, the wedge's stamp and its mark position.

4.4 Pair Combiner
-----------------

Pair K combines lanes 2K and 2K+1. For each burst kind the first result waits
up to and including ``DESKEW_DEPTH`` + 2 core cycles for the other lane's result
of the same kind. When both are present the combiner sends I = I0 + I1 and
Q = Q0 + Q1 (signed 21-bit), the stamp of the earlier arrival, or of lane 2K
when both arrive in the same cycle, ``mark_pos0`` of lane 2K and ``mark_pos1``
of lane 2K+1. A result still alone at the timeout is dropped and raises
``PAIR_LONE``. A result that arrives while one of the same kind from the same
lane is waiting replaces it, and the replaced one counts as lone. I, Q and the
burst kind go to the CORDIC, and all fields go to the error calculator.

4.5 CORDIC
----------

The CORDIC is a vectoring unit shared by both actuators. Its 16 iterations are
unrolled into a pipeline of 16 stages with fixed shifts, behind a pre-rotation
stage, so it takes one vector per cycle and returns it 18 cycles after the
request. Each actuator has a 2-entry request queue. When both queues hold a
request the queue not served last goes first, and actuator 0 goes first after
reset. A request that finds its queue full is dropped and raises
``CORDIC_DROP``.

At the block's ``DESKEW_DEPTH`` of 8 no input can fill a queue. A lane's
results are at least 16 cycles apart, because a burst is 64 samples at no
more than four a cycle and burst B starts at least 64 samples after burst A.
A pair sends a result when one lane's result finds the other lane's waiting,
and a result waits at most ``DESKEW_DEPTH`` + 2 cycles. While that timeout is
below 16 cycles, two results of a pair less than 16 cycles apart would need two
results of one lane in that span, so each pair sends at most one request every
16 cycles. The CORDIC serves one request a cycle and alternates when both
queues wait, so a request waits at most one cycle and a queue holds at most one
entry. The second entry and the drop serve deeper settings. At a depth of 17
or more, a lone result of one lane can pair with the other lane's next wedge,
and a pair can then send requests in successive cycles. The testbench runs at
depth 8 and never reaches that logic, so mutants in it survive.

The result is bit-exact to the following sequence, with x and y 24 bits wide
and z 16 bits wide and wrapping::

    x = sign_extend(I), y = sign_extend(Q), z = 0
    if x < 0:  x = -x, y = -y, z = 0x8000
    for i in 0 .. 15:
        if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
        else:       x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
    phase = z,  mag = x

    ATAN[0..15] = 8192, 4836, 2555, 1297, 651, 326, 163, 81,
                  41, 20, 10, 5, 3, 1, 1, 0

``ATAN[i]`` is round(atan(2^-i) x 65536 / 2 pi). The phase is a signed binary
angle of 65,536 units per turn, and one sample of the 8-sample burst period is
8,192 units. The magnitude carries the CORDIC gain of about 1.647.

4.6 Error Calculator
--------------------

After a burst A result the calculator keeps ``phase_a``, ``mag_a``,
``mark_pos0``, ``mark_pos1`` and the stamp, and forms the wedge time in 1/256
sample::

    T = (128 * (mark_pos0 + mark_pos1) - (phase_a >>> 5)) mod 2^32

A burst B result (``phase_b``, ``mag_b``) then completes one measurement, and
the held A result is consumed. A B result with no A result held is dropped. A
B result whose held A result has its samples on the other side of a lane reset
is dropped with it. A second A result replaces the first. The measurement
holds::

    re        = (phase_b - phase_a) mod 2^16, signed
    qualified = (mag_a[23:8] >= AMP_MIN) and (mag_b[23:8] >= AMP_MIN)
    te        = sat16(T - T_ref - slots * 256 * WEDGE_SAMPLES)
    stamp     = stamp of the wedge

The difference for te is taken modulo 2^32 as a signed 32-bit value, and sat16
limits it to -32768..32767. ``T_ref`` is the T of the last accepted
measurement, and ``slots`` (from the sequencer) is the number of wedge slots
since it. The timing error is valid only for slots of 1 to 3. With slots = 0,
te is 0 and ``te_valid`` is 0.

A lane reset restarts that lane's sample count, so a reference taken before it
is meaningless. A lane reset of either lane of the pair marks the reference
invalid when it reaches the core side, two or three core cycles after
``rst_rclkN_n`` falls (section 2.3). A wedge whose burst results have left
the lane's demodulator by then is still measured and accepted, and only results
still inside the lane are lost. A measurement from samples before the
reset that the sequencer accepts after the reset has reached the core side has
te = 0 and ``te_valid`` = 0 and does not become the reference. The first
measurement made from samples after the reset also has te = 0 and
``te_valid`` = 0, and its acceptance makes the reference valid again.

4.7 Write Sequencer
-------------------

The sequencer of actuator K holds the wedge index k (0 to W-1), the track half
h, a first-track flag, a lock flag, the expected stamp E, the slot count and the
last correction. When ``CTRL.ACT_ENABLE[K]`` rises it sets k = 0, h = 0, the
first-track flag, unlocked, slots = 0 and a correction of 0, reads ``sched[0]``
and asks the filter for the previous-track sums of wedge 0. While disabled it
sends no packets, keeps ``wr_gate`` low and holds ``wr_phase``. A measurement
that arrives while the actuator is disabled is dropped. A wedge slot not yet
resolved when ``ACT_ENABLE[K]`` falls is abandoned. Its packet is not sent and
``wr_phase`` holds. A miss already raised for it stays counted, and a slot
already decided still writes its current-track history entries.

A measurement is handled as follows:

- Unlocked, the first measurement is accepted whatever its stamp, and the
  sequencer locks. It stays locked until it is disabled or reset.
- Locked, a measurement with \|stamp - E\| <= ``WINDOW`` (signed 32-bit
  difference) is accepted. Any other is discarded and raises ``FALSE_WEDGE``.
- Locked, when timebase - E > ``TIMEOUT`` (signed 32-bit) before a measurement
  is accepted, the wedge is missed and raises ``MISSED_WEDGE``. Exactly one miss
  is raised per wedge slot.

After an accepted measurement E becomes stamp + ``WEDGE_CYCLES``, the error
calculator takes it as its reference (except as section 4.6 gives after a lane
reset), and slots becomes 1. After a miss E
becomes E + ``WEDGE_CYCLES``, and slots goes from 1 to 2 and from 2 to 3. A miss
at slots 3 sets slots to 0 (reference too old), and a miss at slots 0 leaves
it at 0. The expected-wedge window is what detects a wedge lost by both readers
of a pair, because such a wedge produces no pair result and no lone event.

A wedge late by up to ``WINDOW`` must reach the sequencer before the timeout.
``TIMEOUT`` must therefore exceed ``WINDOW`` plus the delay from the mark to the
measurement, (``BURST_B_OFFSET`` + 48) x ``WEDGE_CYCLES`` / ``WEDGE_SAMPLES`` +
N core cycles, and stay below ``WEDGE_CYCLES`` - ``WINDOW``. N is 31 core
cycles. It is made of 28 register stages from the detector to the sequencer's
input, 1 cycle behind the other actuator at the CORDIC and 2 cycles of wait for
the later lane of the pair (section 7.4). Readers further apart after the
deskew add their distance to N.

An accepted or missed wedge is resolved as given in the following table.
``base`` is ``sched[k][9:0]`` and the correction is
``corr = (te_shaped * PHASE_GAIN) >>> 8`` with ``PHASE_GAIN`` unsigned. The
phase sum is taken modulo 1024.

=====================  ===================  ========================  ==============
Case                   Filter input         ``wr_phase``              Correction
=====================  ===================  ========================  ==============
Accepted, qualified    te (0 unless valid)  base + corr               kept as last
Accepted, unqualified  coast                base + last correction    unchanged
Missed                 coast                base + last correction    unchanged
=====================  ===================  ========================  ==============

A coasting wedge writes 0 to both current-track history entries and has shaped
errors of 0. An unqualified accepted wedge still becomes the timing reference.
``wr_phase`` takes the wedge's code on the core_clk edge that ends the cycle in
which the wedge is resolved, and holds until the next. After each wedge slot k
advances by one. When k + 1 equals ``WEDGES_PER_TRACK``, k returns to 0, h is
inverted and the first-track flag is cleared.

A missed wedge is resolved 7 core cycles after the first cycle in which
timebase - E > ``TIMEOUT``. A measurement that reaches the sequencer by the
second cycle after that one is judged first, and if it is discarded the missed
wedge is resolved up to 3 cycles later.

The schedule word ``sched[k]`` holds the base phase code in bits 9:0, the write
enable in bit 15, the gate delay in bits 25:16 and the gate length in bits 31:26.
Its layout is given in the interface specification, section 3.3. The gate delay
counts core cycles from the wedge's stamp, or from E for a missed wedge, and the
gate length is in units of 8 core cycles.

The gate opens in the first cycle in which timebase - (stamp + gate_delay) >= 0
(signed 32-bit) and stays high for 8 x gate_length cycles, only when
write_enable is 1 and the actuator is enabled. A gate delay shorter than the
turnaround opens the gate on the edge on which ``wr_phase`` takes the wedge's
code. A wedge resolved while the previous gate is still high restarts the
gate timing for the new wedge. A gate whose delay has not ended when the next
wedge is resolved does not open.

Each resolved wedge slot gives one four-word packet to the result link. Its
format is given in the interface specification, section 5.

4.8 Error-Shaping Filter
------------------------

Each filter holds 16 taps and one gain per quantity (``HT[0..15]``, ``GT`` for
te, ``HR[0..15]``, ``GR`` for re), all signed 16-bit. For wedge k on a track
with W wedges::

    prev_te_sum = sum over j = 0..15 of HT[j] * TEprev[(k + j - 8) mod W]
    te_shaped   = sat16((prev_te_sum + GT * te) >>> 12)

and likewise for re with ``HR``, ``GR`` and the RE history. The sums are exact
(at least 37 bits), and ``prev_te_sum`` is 0 on the first track. ``TEprev[m]``
is the previous track's entry of wedge m. A history word is the 16-bit error
sign-extended to 32 bits, at address {half, index[7:0]} in ``u_terrK`` or
``u_rerrK``. The filter uses bits 15:0 of a history word. Wedge k of the
current track is written at {h, k}, with te and re as measured, or 0 and 0 for
a coasting wedge. The previous track is the half ~h. The previous-track sums of
wedge k+1 are computed (16 reads from each SRAM) right after wedge k resolves,
so only the final term remains when the measurement arrives. The coefficients
are configuration. They are reset by ``rst_axi_n`` only, through a two-flop
core_clk synchronizer of the AXI reset, and are written and read through the
register port.

4.9 Result Link
---------------

The result link holds an 8-word FIFO. A packet is taken whole when 4 words are
free. Otherwise it is dropped, counted in ``DROP_COUNT`` and raises
``PACKET_DROP``. When both actuators offer a packet in one cycle actuator 0 is
taken first, and actuator 1 is then taken only if 4 words are still free. A
word moves when ``res_valid`` and ``res_ready`` are both high, and ``res_last``
marks word 3. The link never stalls the datapath. A core reset empties the
FIFO and clears its packet slots.

4.10 Timebase
-------------

The timebase is a 32-bit counter, 0 after the core reset, that advances by one
per core cycle. Registered copies go to the four detectors, the two sequencers
and the register port. All copies are equal, one cycle behind the counter.

4.11 Register Port and SRAM Bridge
----------------------------------

``u_regs`` is an AXI4-Lite slave on axi_clk with the configuration registers in
that domain. The core-domain units use a core_clk copy of each configuration
field, which takes a write or an AXI reset on the first core_clk edge after it.
Sticky bits, counters and the coefficient strobes are in the core domain. An
AXI access to an SRAM window becomes one core-domain request to the owner of
that SRAM (the filter for the history memories, the sequencer for the
schedule). The request is held until the owner grants it in a cycle in which it
does not use the port itself, so the owner is not delayed. The owner performs the
access in the grant cycle and, for a read, returns the data two cycles later.

5 Memories
==========

The six macros are the PDK's OpenRAM 1rw1r memories, used through port 0 only.
Each sits behind a wrapper with one cycle of read latency (address at rising
edge k, data valid after edge k+1). Port 1 is deselected (``csb1`` high) with
its address tied low and its clock ``clk1`` tied high. In the macro's netlist,
port 1's ``control_logic_r`` registers ``csb1`` in ``ctrl_dffs`` on
``clk_buf``, the buffered ``clk1``, and drives the word-line enable ``wl_en1``
from ``gated_clk_bar``, the AND of the inverted clock ``clk_bar`` and the
registered select ``cs``. A clock held low would leave ``wl_en1`` to the
power-up state of that register, while a clock held high keeps ``clk_bar`` low
and so holds ``wl_en1`` and the sense enable ``s_en1`` off whatever ``cs`` is.
The memories are listed in the following table.

==========================  ==================================  ================  ======================
Instance                    Macro                               Size (um)         Contents
==========================  ==================================  ================  ======================
``u_terr0``, ``u_terr1``    sky130_sram_2kbyte_1rw1r_32x512_8   683.10 x 416.54   timing-error history
``u_rerr0``, ``u_rerr1``    sky130_sram_2kbyte_1rw1r_32x512_8   683.10 x 416.54   radial-error history
``u_sched0``, ``u_sched1``  sky130_sram_1kbyte_1rw1r_32x256_8   479.78 x 397.50   write-phase schedule
==========================  ==================================  ================  ======================

The macros block met1 to met4 over their whole area, so each edge with pins
must face a gap or the logic band. The macros are placed in MX and R180
(section 6.1). MX turns the R0 south edge to the top, and R180 also exchanges
the west and east edges. The pin edges are given in the following table.

=======  =====  ==============================  ==============================  =============  =============================
R0 edge  Layer  512x32 pins                     256x32 pins                     As placed      Faces
=======  =====  ==============================  ==============================  =============  =============================
South    met4   ``din0``, ``dout0``,            ``din0``, ``dout0``,            top            logic band
                ``wmask0``, ``addr0[1:0]``      ``wmask0``, ``addr0[0]``,
                                                ``clk0``
South    met4   ``addr1[8:7]``                  ``addr1[7:4]``                  top            logic band, tied from it
West     met3   ``clk0``, ``csb0``, ``web0``,   ``csb0``, ``web0``,             west in MX,    port-0 channel or end
                ``addr0[8:2]``                  ``addr0[7:1]``                  east in R180   channel
East     met3   ``csb1``, ``addr1[6:2]``        ``csb1``, ``addr1[3:1]``        east in MX,    tie gap, or centre gap for
                                                                                west in R180   ``u_rerr0`` and ``u_rerr1``
North    met4   ``clk1``, ``dout1``,            ``clk1``, ``dout1``,            bottom         strip above the core's south
                ``addr1[1:0]``                  ``addr1[0]``                                   edge
=======  =====  ==============================  ==============================  =============  =============================

The side pins of port 0 lie 40 to 185 um from the R0 south edge of the 512x32
macro and 28 to 171 um from that of the 256x32 macro, so as placed they lie
that far below the top edge. The 256x32 macro's ``clk0`` is on its R0 south
edge, 29 um from the corner on port 0's side, and as placed it is on the top
edge next to the end channel. The ``addr1`` pins on the R0 south edge stand
beside port 0's pins, about 65 um from the corner on port 1's side, and are tied
from the band. Port 1's clock and address pins on the R0 north edge lie within
about 90 um of the same corner, and its read data pins there are left open.
The PDK gives only a typical Liberty view, so all figures on a macro path are
estimates.

6 Floorplan and Clocking
========================

The outline is a 4:1 strip between the AFE to the north and the write path to
the south. The six macros stand in one row on the core's south edge with port
0's data edge facing north. The logic lies in one band above them, the northern
700 um of the core. Lane data enters at the top of the band, and the phase
codes and the result link leave through gaps in the row at the bottom.

Positions, rows, pin spans and straps in this section are those of the
floorplan and power-grid stages of the flow at commit 0b6a809 (the report
``floorplan.rpt`` and the databases). The new floorplan has no routed run yet.
Positions are die coordinates, with the origin at the die's south-west corner
and the core's lower-left corner at (10.12, 10.88) um.

6.1 Macro Row
-------------

The row is given from west to east in the following table.

================  ===========  ==========  =====================  ================
Item              Orientation  Width (um)  x (um)                 y (um)
================  ===========  ==========  =====================  ================
End channel                    60.00       10.12 to 70.12
``u_sched0``      MX           479.78      70.12 to 549.90        17.30 to 414.80
Tie gap                        30.00       549.90 to 579.90
``u_terr0``       R180         683.10      579.90 to 1,263.00     18.96 to 435.50
Port-0 channel                 80.00       1,263.00 to 1,343.00
``u_rerr0``       MX           683.10      1,343.00 to 2,026.10   18.96 to 435.50
Centre gap                     453.04      2,026.10 to 2,479.14
``u_rerr1``       R180         683.10      2,479.14 to 3,162.24   18.96 to 435.50
Port-0 channel                 80.00       3,162.24 to 3,242.24
``u_terr1``       MX           683.10      3,242.24 to 3,925.34   18.96 to 435.50
Tie gap                        30.00       3,925.34 to 3,955.34
``u_sched1``      R180         479.78      3,955.34 to 4,435.12   17.30 to 414.80
End channel                    60.00       4,435.12 to 4,495.12
Total                          4,485.00
================  ===========  ==========  =====================  ================

Both orientations put port 0's data edge on top. They also pair the side
edges, so that the port-0 sides of ``u_terr0`` and ``u_rerr0`` share one
channel, as do those of ``u_rerr1`` and ``u_terr1``. The port-1 sides of
``u_sched0`` and ``u_terr0`` share a tie gap, as do those of ``u_terr1`` and
``u_sched1``. The port-0 sides of the schedule macros face the end channels,
and the port-1 sides of ``u_rerr0`` and ``u_rerr1`` face the centre gap. The
centre gap is the width that the macros and the other gaps leave.

Each macro stands at least 5 um above the core's south edge and is then raised
until its top edge lies 0.8 um above a multiple of 6.9 um, the global router's
gcell height (run r06). The 512x32 macros stand 8.08 um above the core edge
with their tops at 435.50 um (63 x 6.9 + 0.8), and the 256x32 macros 6.42 um
above it with their tops at 414.80 um (60 x 6.9 + 0.8).

The rows are cut as follows:

- Rows under and beside the macros are removed, and so are all rows in the
  strip between a macro and the core's south edge. Only the nets of port 1's
  pins on that side (its clock and an address tie) route there.
- The same height as the deeper strip, 8.08 um, is kept free of rows above
  each macro, so that no cell stands on port 0's pin edge. On the 2.72 um row
  grid the first rows start 10.58 um above a 512x32 macro and 9.52 um above a
  256x32 macro.
- Rows stop about 2 um from the side of a macro, and rows narrower than 14 um
  are removed.

The gaps are treated as given in the following table.

==============  ===========  ===============================================  ============================
Gap             Row width    Blockage                                         Cells
==============  ===========  ===============================================  ============================
Tie gap         no rows      hard, from the core edge to the lower            none, taps included
                             neighbour's top edge
Port-0 channel  75.90 um     soft, from the core edge to 20 um above the      clock, repair and port
                             macro tops                                       buffers
End channel     57.96 um     soft, from the core edge to 20 um above the      clock and repair buffers
                             macro top
Centre gap      448.96 um    soft, from 40 um above the core edge to the      the result link's output
                             lower macro top                                  stage and port buffers
==============  ===========  ===============================================  ============================

The centre gap holds the result link's output stage, the 34 registers that
drive ``res_data``, ``res_valid`` and ``res_last``, in its lowest 40 um under
their pins, together with the port buffers of the ``res_*`` ports and
``rst_core_n``. Logic that the placer put higher in the gap had to reach the
band above it, and in runs r14 and r15 every net left over the slew and
capacitance limits ended there (net15089 of r15 had 2.8 mm of wire for an
809 um span). The gap is crossed by one register-to-register path of a whole
core_clk cycle. Its met4 is nearly free for that crossing: of the 493 met4
tracks over the gap, the 16 power straps (1.6 um wide, VDD and VSS in turn
27.6 um apart) take 32 and leave 461, about 415 after the global router's
10% reduction, against about 40 nets that cross it.

Each of the 192 used ``dout0`` pins of the six macros drives one
sky130_fd_sc_hd__buf_4 in the lowest three rows above its macro, placed by
the floorplan stage at the free sites nearest the pin, at most 15 um of wire
away. The macro's pin limit is 27.56 fF, and in run r15 ``u_terr1``'s
``dout0[4]`` drove 41.35 fF of wire and inputs at ss. A buf_4 takes 2.4 fF
and drives up to 0.35 pF at ss, about 1.5 mm of wire with the fitted
parasitics, which covers the band. Each buffer is fixed and marked
do-not-touch, and so is its input net, so that no later repair resizes,
moves or removes it or buffers the pin's net.

The first layout put the row across the middle of the strip with port 0's data
edge facing south (run r07). The macros block met1 to met4 and signals may use
no other layer, so the row was a wall between a north and a south band, and
every net between them had to pass a 70 um port-0 channel or the 180 um centre
channel. About 56 nets detoured round the row, with up to 4.5 mm of wire for a
0.8 mm span. They gave that layout's setup miss at ss (-7.350 ns), most of its
12,981 slew and 1,323 capacitance misses, and its Gray-bus skew misses
(1.313 ns worst). On the south edge the row has logic on one side only, and its
gaps carry only the macros' pins and the south-edge ports. Whether those
misses are gone is measured on the new floorplan's routed run, by the sign-off
and the Gray-bus report.

6.2 Units and Pins
------------------

The units are placed in the order of the data flow. The lane receivers sit
under their pin groups, each with its sync-mark detector and demodulator
beside it, and the pair combiners at the quarter points between the two lanes
of their pair. The CORDIC and the timebase sit at the centre. Each actuator's
error calculator, filter and sequencer sit just above its own macros (the
west half for actuator 0, the east half for actuator 1), where the filter and
the sequencer reach port 0's pins on the macro tops. The result link sits
above the centre gap and the register port at the west end above
``u_sched0``, each next to its pins.

Left to itself the placer put ``u_regs`` west of the centre, the two write
sequencers beside the centre gap 1.4 mm from their schedule macros, and the
CORDIC in the east third (runs r10 and r15). Its fences do not converge on
this block. With exclusive regions for the boxes below, each region counted
354,513 um2 of fixed cells, more than its own area, and the placer diverged
at its first iteration (GPL-0304). A second global placement around the units
held fixed in their boxes stalled at an overflow of 0.43 and diverged
(GPL-0305). The bands of run r09 stopped in legalization.

Spreading each unit's cells over its box after the timing-driven global
placement, by their rank in x and in y, gave no legal placement either
(run r17), so the place stage holds no unit to its box. The boxes, given in
the following table, are the places that the unit check measures each unit
against. They hold about a third of their area in cells and leave channels
of at least 30 um for clock and repair buffers.

===============  ============================  ==============================================
Unit             Box x0, y0 to x1, y1 (um)     Reason
===============  ============================  ==============================================
``u_wseq0``      80, 445 to 570, 700           over ``u_sched0``'s read pins
``u_regs``       80, 730 to 570, 900           west end over ``u_sched0``, by the AXI pins
``u_filter0``    600, 445 to 1,900, 700        over the read pins of ``u_terr0`` and ``u_rerr0``
``u_pes0``       900, 730 to 1,600, 830        between ``u_pair0`` and ``u_filter0``
``u_result``     2,040, 445 to 2,465, 590      over the centre gap
``u_cordic``     1,925, 615 to 2,580, 1,050    centre
``u_timebase``   2,050, 1,065 to 2,455, 1,125  centre, under the ``core_clk`` pin
``u_pes1``       2,905, 730 to 3,605, 830      between ``u_pair1`` and ``u_filter1``
``u_filter1``    2,605, 445 to 3,905, 700      over the read pins of ``u_rerr1`` and ``u_terr1``
``u_wseq1``      3,935, 445 to 4,425, 700      over ``u_sched1``'s read pins
===============  ============================  ==============================================

The unit placement check (``scripts/unit_placement.py``, ``make check-units``
and the own checks) prints each unit's bounding box and centroid against its
box and fails when a centroid lies more than 50 um outside it. It also fails
on any logic cell in the centre gap other than the output stage, and on a
used ``dout0`` pin without its fixed, kept buffer within 20 um.

The ports are placed by edge as given in the following table. North and south
pins are on met2 and west and east pins on met3, at least 4 um apart and at
least 20 um from a corner.

=====  =============================================  ===================================================
Edge   Span (um)                                      Ports
=====  =============================================  ===================================================
North  135 um groups centred at 1/8, 3/8, 5/8 and     ``rclkN``, ``rst_rclkN_n``, ``laneN_data``,
       7/8 of the core (x = 570.75, 1,691.99,         ``laneN_valid`` of lane N = 0 to 3
       2,813.25, 3,934.50)
North  x = 2,232.62 to 2,272.62, the centre, between  ``core_clk``
       the groups of lanes 1 and 2
South  x = 1,275.50 to 1,330.50, in the port-0        ``wr_phase0``, ``wr_gate0``
       channel between ``u_terr0`` and ``u_rerr0``
South  x = 3,174.74 to 3,229.74, in the port-0        ``wr_phase1``, ``wr_gate1``
       channel between ``u_rerr1`` and ``u_terr1``
South  x = 2,162.62 to 2,342.62, in the centre gap    ``res_data``, ``res_valid``, ``res_last``,
                                                      ``res_ready``, ``rst_core_n``
West   y = 455.50 to 1,122.40, above the macro row    ``s_axi_*``, ``rst_axi_n``, ``axi_phase``
East   y = 455.50 to 1,122.40, above the macro row    ``test_mode``, ``scan_en``, ``scan_in``,
                                                      ``scan_out``
=====  =============================================  ===================================================

Each signal port has a sky130_fd_sc_hd__buf_4 of its own beside its pin,
added at placement, so that the chip sees one known load or driver at each
port. The clock ports keep their trees.

6.3 Power and Clocks
--------------------

Signals route on met1 to met4. Power uses met1 rails along the rows, met4
vertical straps 1.6 um wide at a 55.2 um pitch, and met5 horizontal straps
1.6 um wide at a 27.2 um pitch, VDD and VSS in turn 13.6 um apart. The met5
straps run the whole width of the die and are the block's supply pins. They
cross the macros and join each macro's met4 supply pins through a macro grid
for the MX and R180 orientations. The die has 82 met5 straps, 41 of each net,
and the sign-off's static drop analysis feeds each at both ends, 0.8 um
inside the west and east edges of the die. The static drop limit is the
specification's 3% per rail at the typical corner with 8 mW per SRAM.

The core_clk tree starts at the pin at the centre of the north edge and runs
as a trunk along the band on met3 and met4. axi_clk is generated on the
copies of the divider's clock gate at the leaves of that tree, and each rclk
tree is local to its lane group. The sizes
and targets of the trees are given in section 7.5.

7 Sizes and Margins
===================

7.1 Outline
-----------

Utilization is counted as standard cells, taps and macros over the core. The
synthesis of the flow at commit 0b6a809 gives 95,920 cells including the six
macros (95,961 in run r07, before the divider became a clock gate), and the
floorplan stage adds a tap cell every 27.6 um along each row, offset by half
that in alternate rows. The areas at the floorplan stage are given in the following
table.

=====================================  =======  ===============
Item                                   Count    Area (um2)
=====================================  =======  ===============
512x32 macros (683.10 x 416.54 um)     4        1,138,154
256x32 macros (479.78 x 397.50 um)     2        381,425
Taps (0.46 x 2.72 um)                  45,508   56,940
Other standard cells                   95,846   737,413
Total                                  141,360  2,313,932
=====================================  =======  ===============

At 46% the core needs 2,313,932 / 0.46 = 5,030,287 um2, which as a 4:1 strip
is 4,485.7 x 1,121.4 um. On the site grid (0.46 um) and the row grid (2.72 um)
this becomes 9,750 sites by 412 rows, a core of 4,485.00 x 1,120.64 um
(5,026,070 um2) at 46.04%. The die adds a margin of at least 10 um on each
side, rounded up to the grids (10.12 um at the sides, 10.88 um at the top and
bottom). The die is then 4,505.24 x 1,142.40 um, or 5,146,786 um2, under the
specification's goal of 5,160,000 um2.

After 3,691.96 um of macros, two end channels of 60 um, two tie gaps of 30 um
and two port-0 channels of 80 um, the width leaves 453.04 um for the centre
gap. The row with its strip takes 435.50 um of the
height, and with the free strip above it the band over the 512x32 macros holds
252 rows (685.44 um).

7.2 Channels and Tie Gaps
-------------------------

A macro's met3 side pins are reached on met3 from the gap beside them, and
their nets then run north into the band on met2 (0.46 um pitch) and met4
(0.92 um pitch). This gives about 3.26 vertical tracks per um of gap before
power straps. Each gap ends at the core's south edge, so it carries only the
nets of the pins that face it and of the south-edge ports. The pins, nets and
tracks of each gap are given in the following table.

==============  ======  ==========================================  ===========================  ======  ===
Gap             Width   Macro pins facing it                        Nets                         Tracks  Use
==============  ======  ==========================================  ===========================  ======  ===
Port-0 channel  80.00   ``clk0``, ``csb0``, ``web0``,               31 (2 clock branches, 18     261     12%
                        ``addr0[8:2]`` of two 512x32 macros,        control nets, 11 write-path
                        20 pins 40 to 185 um below the macro tops   ports)
Tie gap         30.00   ``csb1`` and ``addr1`` of one 512x32 and    4 tie nets                   98      4%
                        one 256x32 macro, 10 pins
End channel     60.00   ``csb0``, ``web0``, ``addr0[7:1]`` of one   9 control nets               196     5%
                        256x32 macro, 9 pins
Centre gap      453.04  ``csb1`` and ``addr1[6:2]`` of two 512x32   40 (36 ports, 4 tie nets),   1,477   3%
                        macros, 12 pins                             and the logic placed in it
==============  ======  ==========================================  ===========================  ======  ===

Since no net crosses the row, the gaps are far wider than their nets need. A
tie gap holds no cells and serves the met3 pins on both of its sides. Each
wrapper ties its port 1 with one tie-high net (``csb1`` and ``clk1``) and one
tie-low net (``addr1``). They also reach ``clk1`` and the ``addr1`` pins in the
strip below the macro, and the tie-low net reaches the ``addr1`` pins on the top
edge. The rows of a port-0 channel take the clock and repair buffers of its two
macros' pins and the 11 port buffers of the write path, and those of an end
channel the clock and repair buffers of one macro.

The strip below a 512x32 macro (8.08 um) has about 23 met1 and 11 met3 tracks,
and that below a 256x32 macro (6.42 um) about 18 and 9, with no rails because
it has no rows. It carries the ties of port 1's clock and address pins on that
edge. Global routing with no overflow at any macro, in the new floorplan's
routed run, is the check on these figures.

7.3 Elastic Buffer Depth
------------------------

At 78 MHz with all words valid, the writer sees a read only after the round
trip given in the following table. All figures are worst case.

=====================================================  =========
Step                                                   Time (ns)
=====================================================  =========
Write pointer to the first core synchronizer stage     8.0
Capture and three synchronizer stages (core_clk)       37.5
Read of the word (core_clk)                            12.5
Read pointer to the first rclk synchronizer stage      8.0
Capture and two synchronizer stages (rclk at 78 MHz)   25.6
Total                                                  91.6
=====================================================  =========

The round trip is 7.15 rclk periods, so the writer sees at most 7 words in the
buffer and the 8-entry buffer cannot overflow in normal operation. The 8 ns
pointer delay is what keeps the round trip below 8 words. The core side reads
at 80 MHz against at most 78 MHz of writes, so the fill does not grow.

7.4 Turnaround
--------------

The specification limits the time from the last sample of burst B at a lane pin
(the earlier lane of the pair) to the ``wr_phase`` change at the south edge to
80 core cycles, whatever the AXI traffic and ``res_ready``. The budget is given
in the following table for a lane at 70 MHz, the deskew at full depth and both
actuators reaching the CORDIC in the same cycle.

=========================================================  ===========  ===========
Stage                                                      Depth 8      Depth 24
=========================================================  ===========  ===========
Pin time rounded up to a core_clk edge                     1            1
Input register, elastic buffer, three-stage synchronizer   7            7
Deskew at full delay                                       8            24
Sync-mark detector, deskew output to demodulator input     2            2
Demodulator, last burst word to result                     4            4
Pair combiner                                              3            3
Wait for the later lane of the pair                        2            2
CORDIC, 1 behind the other actuator and 18 for its vector  19           19
Error calculator                                           3            3
Transport across the macro row                             2            2
Filter final term (previous-track sums ready)              3            3
Sequencer to the ``wr_phase`` register                     2            2
Total                                                      56           72
=========================================================  ===========  ===========

The elastic-buffer figure is 6.9 cycles at 70 MHz (two rclk edges into the
buffer, 8 ns of pointer delay, three stages and the read). AXI accesses to the
SRAMs take only cycles the owners leave free, and the result link drops packets
rather than stall, so neither adds to the budget. The workload run measures the
figure.

7.5 Clock Trees
---------------

The core_clk tree starts at the pin at the centre of the north edge. A
clkbuf_16 beside the pin drives the net down to the trunk, which runs along
the band at the median height of the leaves on met3 and met4, with twice the
normal width and spacing. The trunk is an equal-length binary tree: each
split point drives both of its halves, down to 16 columns of 280 um. Each
column has a tap buffer for the leaves north of the trunk and one for those
south of it for every four branch clkbuf_16, and its net has one clkbuf_16
for every four taps or 650 um of span. Each branch drives at most 10 leaf
drivers within 200 um, and each leaf driver drives one cluster of at most 8
registers directly. A cluster of 8 spans at most 80 um, and each register
fewer allows 15 um more, which holds every leaf to the load of a full one.
The levels from the pin to the farthest sink, about 2.83 mm of wire away,
are given in the following table.
Delays are taken from the Liberty at ss (100 C, 1.60 V) and slews at tt,
with the fitted clock wire RC of run r11 at ss for the trunk, tap and branch
nets and the signal wire RC for the leaf nets. Each delay includes the Elmore delay of
the wire to the next level. The table is printed by
``scripts/clock_budget.py``.

==============================  ==============  =========  =========  =============  ============  ===========
Level                           Cells           Load (fF)  Wire (um)  Delay ss (ns)  Slew tt (ps)  Sum ss (ns)
==============================  ==============  =========  =========  =============  ============  ===========
Port driver (constraint model)  buf_4           9          10         0.190          41            0.190
Port buffer                     clkbuf_16       119        340        0.352          139           0.542
Trunk, halves                   2 x clkbuf_16   210        1121       0.449          185           0.990
Trunk, quarters                 clkbuf_16       112        560        0.422          136           1.412
Trunk, eighths                  clkbuf_16       64         280        0.342          85            1.754
Trunk, sixteenths               clkbuf_16       76         140        0.323          96            2.077
Tap, split in y                 clkbuf_16       103        420        0.360          121           2.437
Branch                          clkbuf_16       101        350        0.371          121           2.808
Leaf (clock gate)               sdlclkp_4       36         90         0.449          123           3.257
==============================  ==============  =========  =========  =============  ============  ===========

The floor at ss is therefore about 3.26 ns against the 3.5 ns target, and
the tree has no level to spare. The tree stage's estimate on the placed
design of run r18 gave 3.40 ns and a skew of 0.48 ns (run r20). The taps
stand at the centre of the leaves of their side of the column, so most of
the split in y lies on the column's net, whose wide wire has a low
resistance, and a tap net reaches out from the middle of its side. The table
keeps that wire in the tap's row. A
single clkbuf_16 keeps a
150 ps edge at tt only up to about 0.13 pF, which is about 650 um of trunk,
so each half of the
band (1.12 mm, 0.2 pF) is driven by two clkbuf_16 on one net rather than by a
repeater, which would cost a level. The trunk and tap nets may have edges
above 150 ps, since the limit applies at the clock pins, and each stage's
delay in the table includes the effect of its input edge.

Every leaf driver is the clock gate cell sky130_fd_sc_hd__sdlclkp_4 at the
same load, so gated and free registers arrive together. A clock gate of the
RTL is copied beside each cluster of its registers, and every copy takes the
original's GATE and SCE nets (``scan_en``), so it is the same enable in
function and in scan. The SCE pins of a gate's copies span the band, so each
net of them gets a scan-enable tree of its own below the net's driver: a
sky130_fd_sc_hd__buf_4 for every group of at most 8 pins within 150 um, and
a buffer for every group of those a level up at twice the diameter (run r18
read up to 1.751 ns of slew at ss on 57 SCE pins that shared one net with
the original gate). Free registers are clustered by place across units
within each half of the first split, so that the remainders of units fill
each other's clusters. Each cluster gets an sdlclkp_4 with GATE tied high
and SCE tied low, which passes the clock unchanged. Each SRAM's ``clk0`` is a leaf of its own
beside the pin. Port 1 of each macro is unused and its ``clk1`` is tied
high, so that both of port 1's enables stay off.

At the first split a unit goes whole to the side that holds most of its
leaves, so that no unit's registers hang on both halves and lose the common
path's OCV credit (the plan review, case R36). At the quarter splits only
the leaves in the column next to the split follow their unit, since whole
units moved there put leaves up to 1 mm from their tap. Deeper splits follow
the place of each leaf. A side of a column with fewer than five leaves joins
the same side of its neighbour under the same eighth split, since a tap or
branch of one or two leaves arrives about 0.3 ns early.

axi_clk is generated on the divider's clock gate (section 2.1). Like every
gate, the divider is copied beside each cluster of its registers, and every
copy is a source of axi_clk. The register port's gated axi_clk groups hang on
the core_clk tree through phase gates of their own (section 2.1), which are
copied like every other gate, so no axi_clk register passes two gates and
axi_clk has the same depth as core_clk. Each rclk tree is built by the tree
builder from its lane's clock mux and is local to its lane group.

In shift mode each clock mux selects the test clock. Fed from the
``core_clk`` port, the lane registers would arrive ahead of the core_clk
registers by the depth of the core_clk tree, and hold repair would have to
fill that gap on every lane input. After the tree is built, each mux's test
input is therefore moved to a chain of sky130_fd_sc_hd__clkbuf_8, one every
400 um, from the latest trunk, tap or branch net whose arrival, plus the
chain and the depth of the rclk tree, does not pass the mean arrival at the
core_clk registers. The lane registers then arrive at or just before that
mean in shift mode.

The targets are given in the following table. They hold at every corner with
routed parasitics, and the clock slew limit is the sign-off's 150 ps at the
typical corner. The clock report measures skew and insertion at the slow and
fast corners (GimbalRing-SSW Own Checks, section 4). The figures of this
floorplan will come from the clock report of its routed run. Run r07 measured
the first layout.

==============  =========  ==============  ===========================================
Clock           Skew (ns)  Insertion (ns)  Measured from
==============  =========  ==============  ===========================================
core_clk        0.6        3.5             ``core_clk`` port
axi_clk         0.6        3.5             ``core_clk`` port, through the divider's gate
rclk0..rclk3    0.5        3.0             ``rclkN`` port, through the clock mux
==============  =========  ==============  ===========================================

Port budgets count from the mean clock arrival at the port registers, so
insertion does not enter them, and half the skew does. The resulting margins
are given in the following table.

===========================  ==============================================  ===========
Path                         Budget                                          Left (ns)
===========================  ==============================================  ===========
core_clk register stage      12.5 - 0.375 - 0.6 skew - 0.18 OCV on 3.5 ns     11.3
Lane input (rclk, 78 MHz)    12.82 - 0.385 - 5.8 - 0.25                      6.4
``wr_phase``, ``wr_gate``    12.5 - 0.375 - 5.0 - 0.3                        6.8
Result link, both ways       12.5 - 0.375 - 6.2 - 0.3                        5.6
AXI, both ways (axi_clk)     25.0 - 0.75 - 11.0 - 0.3                        12.9
===========================  ==============================================  ===========

The OCV term is 5% of the insertion that two far registers do not share, which
is why insertion is bounded. The register stage leaves about 10 ns of logic
after clock-to-output, scan-flop setup and the 0.18 ns scan penalty, which is
one 32-bit add or compare, or one 8x8 multiply, at ss.

7.6 Gray Buses
--------------

Each lane has two 4-bit Gray buses, the write pointer into core_clk and the read
pointer into rclkN. Both are held to 8 ns of datapath delay
(``set_max_delay -ignore_clock_latency`` with a hold false path) and 1.0 ns of
bit-to-bit skew, measured from routed parasitics. A pointer changes at most once
per source period (12.82 ns for the write pointer, 12.5 ns for the read
pointer). With at most 8.0 + 1.0 = 9.0 ns from a change to its slowest bit, a
change has fully arrived 3.5 ns before the next one can start, so a sampling
edge sees at most one bit in transition and reads the old or the new code. The
synchronizers sit with their buffer at the lane, which keeps each bus short.
In shift mode one test clock times a pointer and its first synchronizer stage
as one domain, so hold repair there may put delay cells on a pointer's bits;
after each such repair (clock-tree stage and ECO) every bit of the bus gets
the delay cells of its slowest bit, so that the bits stay alike.

7.7 SRAM Read Window
--------------------

Read data follows the falling edge of the macro clock and is captured on the
next rising edge, which leaves 6.25 ns. The split is given in the following
table. All figures are estimates because they rest on the typical-only SRAM
model.

======================================================  ===========
Item                                                    Time (ns)
======================================================  ===========
Half period                                             6.25
Falling edge to ``dout0`` (0.53 typical, 10% derate)    -0.58
Skew between macro clock and capture register           -0.60
Setup uncertainty                                       -0.38
Capture register setup (scan flop)                      -0.30
Left for the wire back across the macro                 4.39
======================================================  ===========

The ``dout0`` pins span about 390 um of the macro's top edge as placed. The
read data is registered at the pins before any use, so the wire is the only
load on the window.

7.8 Deskew Depth
----------------

``DESKEW_DEPTH`` must cover the largest reader skew of a pair in core cycles,
and the pair timeout follows it (``DESKEW_DEPTH`` + 2). The turnaround grows by
one cycle per step, 56 at 8 and 72 at 24, so the accepted range of 8 to 24
stays under 80. Within that range the depth is the sizing control: each step
moves about 25 flip-flops per lane and their read multiplexers. The planned size
was about 38,000 placed cells, from unit estimates that summed to 33,900
synthesized cells. The first synthesis gave 99,162 cells at depth 16 (771,416
um2 at ss_100C_1v60), so no depth in the range comes near the planned size.
``DESKEW_DEPTH`` is therefore 8, the end of the range nearest it, which gives
95,967 synthesized cells (737,567 um2, 11,420 scan flip-flops). The planned
size of this specification is corrected to about 96,000 synthesized cells. No
logic was added or removed to reach a size. The largest units against their
estimates are the pipelined CORDIC (14,300 cells against 1,500), the two
filters (11,100 each against 1,900, two 16x16 multipliers and 34 coefficient
words each) and the four demodulators (4,700 each against 1,700). The delay
mapping of synthesis, which buffers and sizes for ss_100C_1v60, accounts for
part of the count.
