=====================================================
Run r17: Units by Data Flow, Centre Gap, Read Buffers
=====================================================

1 Trials
========

The trials started from the database of the baseline's power grid (commit
fa250b0) and ran the place stage at 4 threads. They aimed at the plan's unit
places (specification, section 6.2), a centre gap that holds only the result
link's output stage, and a buffer beside every used SRAM ``dout0`` pin.

Three ways of holding units in their boxes were tried:

- Exclusive regions for the units. Each region counted 354,513 um2 of fixed
  cells, more than its own area, and global placement diverged in its first
  iteration (GPL-0304).
- A second global placement with the units' cells fixed in their boxes. It
  stalled at an overflow of 0.43 and diverged (GPL-0305), and wrote no
  database.
- Spreading each unit's cells over its box by their rank in x and in y after
  the timing-driven global placement, with other cells stepped out over the
  nearest edge of a box (``r17_unit_spread_trial.patch``). 9,279 cells were
  stepped out and piled up at the boxes' edges, and the stage's
  ``repair_design`` was still in its first iteration with 98,828 nets left
  after 50 minutes, where the baseline's took a few minutes. The trial was
  stopped, so it gave no legal placement and no timing.

On the spread placement before legalization, every unit's centroid was in its
box. The following table compares it with the baseline's legal placement.

==========  =====================  ======================  ==================
Unit        Target box (um)        Baseline centroid       Spread, unlegalized
==========  =====================  ======================  ==================
u_wseq0     80-570 x 445-700       1851, 522 (1,281 off)   325, 572
u_regs      80-570 x 730-900       1622, 657 (1,055 off)   325, 815
u_filter0   600-1900 x 445-700     1094, 585 (in box)      1250, 572
u_pes0      900-1600 x 730-830     1972, 845 (372 off)     1250, 780
u_result    2040-2465 x 445-590    2158, 261 (184 off)     2253, 518
u_cordic    1925-2580 x 615-1050   3540, 677 (960 off)     2253, 832
u_timebase  2050-2455 x 1065-1125  2101, 762 (303 off)     2253, 1095
u_pes1      2905-3605 x 730-830    2461, 877 (446 off)     3255, 780
u_filter1   2605-3905 x 445-700    2605, 603 (in box)      3255, 572
u_wseq1     3935-4425 x 445-700    2397, 408 (1,539 off)   4180, 572
==========  =====================  ======================  ==================

2 What Was Kept
===============

The centre gap and the read buffers are kept; the unit spreading is not.

- A soft placement blockage covers the centre gap from 40 um above the core
  edge up to the lower macro top, and the result link's 34 output registers
  stand at the gap's foot under their pins. On the baseline placement the gap
  held 5,814 logic cells other than buffers.
- The floorplan places a buf_4 beside each of the 192 used ``dout0`` pins in
  the three rows above its macro, FIRM and do-not-touch with its input net.
  On the unlegalized trial placement the ``dout0`` nets were 13.0 um median
  and 14.7 um longest (baseline 62 and 138 um), and their load at ss 5.1 fF
  at most against the 27.56 fF limit.
- The 16 met4 straps in the centre gap take 32 of its 493 met4 tracks.

The unit check (``scripts/unit_placement.py``) fails on the baseline's
placement with 10 failures (8 units, the centre gap, and 0 of 192 read
buffers) and passes on the spread placement before legalization. Without the
spreading it is expected to fail on the units in run r18; the centre-gap and
read-buffer lines are judged there. Nothing here was routed, and
``check-units-fault`` was not run.
