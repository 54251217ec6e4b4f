.. ===========================================================================
.. floorplan.rst : outline, macro placement, grid and clock structure
.. ===========================================================================

=======================
Halfmoon-IPE floorplan
=======================

1 Outline
=========

The outline is a 2:1 rectangle, long side east-west, sized so that the
standard cells at synthesis and the 13 macros fill 53% of the core. The
figures below come from the flow's synthesis and floorplan of the RTL at
P = 7 (``make place``, run place-3 in runs/runs.csv). The outline is fixed
at RTL freeze.

.. list-table:: Outline
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area at synthesis
     - 566,022 um2
   * - Macro area (6 x 1024x64, 6 x 64x64, 1 x 512x64)
     - 2,036,714 um2
   * - Core area at 53%
     - 4,910,909 um2
   * - Core
     - 3,130.56 x 1,568.70 um, from (10.08, 11.34)
   * - Die
     - 3,150.72 x 1,591.38 um

The core edges are rounded to the placement sites and rows, so the core is
0.2% off an exact 2:1.

2 Macros
========

The macros stand in three columns across the west-east flow, one for each
sample word, with 100 um between columns. Every macro is placed in R0 (N)
or MX (FS), so its Metal4 supply pins stay vertical, and its pins, all on
one long edge, face a channel. The lower-left corners are listed below.

.. list-table:: Macro placement
   :header-rows: 1

   * - Macros
     - x (um)
     - y (um)
     - Orientation
     - Pins face
   * - u_smp_b0_w{0,1,2}
     - 10.08, 894.24, 1,778.88
     - 1,239.84
     - R0
     - channel A, below
   * - u_smp_b1_w{0,1,2}
     - as above
     - 740.88
     - MX
     - channel A, above
   * - u_line_r{0,1,2}_h0
     - as above
     - 661.50
     - R0
     - channel B, below
   * - u_line_r{0,1,2}_h1
     - as above
     - 434.70
     - MX
     - channel B, above
   * - u_pixel_table
     - 1,778.88
     - 11.34
     - MX
     - channel C, above

The channels run east-west across each column. Their heights were set from
the global-route congestion map of the first placement (run record
runs/place_congestion.rst), where the plan's 40 um column gaps and a 120 um
channel B overflowed by 2,588 tracks.

.. list-table:: Channels
   :header-rows: 1

   * - Channel
     - y (um)
     - Height (um)
     - Contents
   * - A
     - 1,077.3 to 1,239.8
     - 162.5
     - sample write registers, read capture, bank multiplexers, window sums
   * - B
     - 499.1 to 661.5
     - 162.4
     - line-buffer registers, neighbour sums
   * - C (column 2)
     - 202.7 to 434.7
     - 232.0
     - pixel-table registers

The region east of x = 2,569.4 um (571 um wide) holds the cleaning, moment
and parameter units, the record register and the AHB slave. Every macro has
a 6 um halo free of rows and cells.

3 Pins
======

The pins are placed by the flow on their edges, found by query.

.. list-table:: Pin edges
   :header-rows: 1

   * - Ports
     - Edge
     - Place
   * - clk, rst_n, smp_*
     - west
     - at the mouth of the channels A
   * - rec_*
     - east
     - anywhere on the edge, placed by wire length
   * - h*
     - north
     - above the east region
   * - scan_*, test_mode
     - south
     - below the east region

4 Power grid
============

The grid has Metal1 rails along the rows, TopMetal1 stripes running
north-south (4.0 um wide, 50.4 um pitch) over the whole core, and Metal5
stripes running east-west (2.0 um wide, 16.0 um pitch) over each macro,
crossing its Metal4 supply pins (VDD!, VDDARRAY! and VSS!). The rails join
TopMetal1 directly. Core Metal5 stripes parallel to the rails were left out,
since they would meet no rail. The TopMetal1 stripes are the block's supply
pins; the chip's TopMetal2 straps cross them. Nothing is drawn on TopMetal2.
Signals route on Metal2 to Metal5.

5 Clocks
========

``clk`` feeds the sample writer, the sequencer, the crossing's core half,
the record register, the 13 macros and their capture registers directly,
and the window-sum, neighbour-sum, cleaning, moment and parameter units
through one clock gate each (sg13g2_slgcp_1). ``hclk`` feeds the AHB slave
and the crossing's fabric half. The macro clock pins are to receive the
clock about 1.0 ns ahead of the registers at the slow corner and at least
0.35 ns ahead at the fast corner (specification, section 11).

6 Cells by unit
===============

The cells of each unit at P = 7 come from a synthesis with the units kept
apart (``make unit-counts``). Its total is 3.7% above the flat synthesis
that the flow uses, because no optimization crosses a unit boundary.

.. list-table:: Cells by unit at P = 7
   :header-rows: 1

   * - Unit
     - Cells
   * - ipe_neighbor_sum
     - 7,883
   * - ipe_moments
     - 7,364
   * - ipe_parameters
     - 7,323
   * - ipe_cleaning
     - 3,914
   * - ipe_window_sum
     - 1,538
   * - SRAM wrappers (13, macros included)
     - 1,026
   * - ipe_handshake_core and ipe_handshake_fabric
     - 1,032
   * - ipe_sequencer
     - 429
   * - ipe_ahb_regs
     - 282
   * - ipe_sample_writer
     - 240
   * - top level (record register, multiplexers)
     - 1,785
   * - Total
     - 32,816

7 Scan
======

Every flip-flop is a scan flip-flop. The flow swaps them after the floorplan
and stitches eight chains by location after global placement: chains 0 to 6
on ``clk`` with 963 or 964 flops each, and chain 7 on ``hclk`` with 197,
spare flops included (section 8). No chain crosses a clock domain or ends
on a synchronizer's first stage.

8 Spare cells and clock-leaf room
=================================

The base layers carry spare cells and free clock loads, so that a
functional fix found after the base layers are released can be made by a
change of the metal and via layers alone. The spares serve such later
changes only: they take no part in the function, and every cell count of
the design in these documents leaves them out.

8.1 Mix and total
-----------------

A late fix is expected to touch one unit with up to about 20 gates and 4
flops. Each spare group therefore holds 26 logic cells and 4 scan flops of
the kit's library, in the mix below. The 20 gates of a change rarely fall
into the mix exactly, so the logic part is 30% larger than the change, and
a function that the mix runs short of is built from its eight two-input
NAND and NOR gates and four inverters. The two buffers drive a new wire of
up to a few hundred micrometres.

.. list-table:: Mix of one spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 4 each
     - any logic function
   * - sg13g2_and2_1, sg13g2_or2_1, sg13g2_xor2_1
     - 2 each
     - enables, masks, compares
   * - sg13g2_inv_1
     - 4
     - polarity
   * - sg13g2_mux2_1
     - 2
     - selects, hold loops of a flop
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 2 each
     - set and clear terms
   * - sg13g2_buf_2
     - 2
     - long wires
   * - sg13g2_sdfrbpq_1
     - 4
     - registers
   * - sg13g2_tielo, sg13g2_tiehi
     - 7 and 1
     - input ties, at most 8 inputs a tie cell (the kit's fanout limit)

The 11 groups hold 330 spare cells and 88 tie cells, 418 cells in all, that
is 1.3% of the 31,645 cells at synthesis. They take 6,027 um2, 1.1% of the
standard-cell area at synthesis (run spare-3 in runs/runs.csv).

8.2 Groups
----------

A stage after global placement (flow/spares.tcl) places the groups. Each
group stands at the median place of an anchor that the stage finds by
query: the read pins of the sample macros of one column, or the registers
of one unit, limited to the x extent of one macro column for the
neighbour-sum unit. A channel A group stands half-way across the channel,
beside the read pins that the base leaves unread where a column has such
pins (samples 0 to 2 in column 0, 13 to 15 in column 2), since no register
and so no clock leaf lies beside them, and in the middle of the read pins
otherwise. Detailed placement
legalizes the groups beside the logic, and the spares are then fixed, so
that no later stage moves, resizes or removes them. The places below are
those of the 1.1 base layout.

.. list-table:: Spare groups
   :header-rows: 1

   * - Group
     - Anchor
     - Place (um)
     - Serves
   * - sample_w0, sample_w1, sample_w2
     - read pins of the bank 0 and bank 1 macros of column 0, 1, 2
     - (223, 1159), (1320, 1159), (2362, 1159)
     - sample capture, window sums, sample writer in channel A
   * - neighbor_w0, neighbor_w1, neighbor_w2
     - neighbour-sum registers within column 0, 1, 2
     - (740, 571), (1339, 350), (1904, 343)
     - neighbour sums and line-buffer registers
   * - pixel_table
     - pixel-table registers
     - (2171, 229)
     - pixel table
   * - cleaning
     - cleaning registers
     - (1135, 179)
     - cleaning
   * - moments
     - moment registers
     - (2776, 358)
     - moments
   * - parameters
     - parameter registers
     - (2793, 788)
     - parameters, sequencer, record register
   * - ahb
     - AHB slave registers
     - (2676, 1531)
     - AHB slave, crossing (``hclk``)

The picture below shows the groups in red and the clock tree's buffers in
blue after the tree (``make picture-spares``, run spare-3), with the macros
in grey.

.. image:: spares.png
   :width: 100%

The placer put the cleaning unit south of columns 0 and 1 rather than in
the east region, so its group stands there. Every spare is named
``spare_<group>_<cell>_<n>``, and its tie cells ``spare_<group>_tielo_<n>``
and ``spare_<group>_tiehi_0``, so a script finds the spares of a unit by
the group's name. The final stage checks that every spare of the mix stands
in its group, fixed, with its inputs on the group's tie cells and, for
logic, its output open, and fails otherwise.

8.3 Spare flops and scan
------------------------

Each spare flop has D tied low, its reset tied high, its scan enable on
``scan_en`` and its clock on ``clk`` (``hclk`` in the AHB group). It
therefore joins the clock tree at build time, and the tree builder puts it
on a leaf of its own region: the leaf drivers stand 2 to 51 um from the
spare flops. The scan stitch takes the spare flops into the chains of
their clock domain like any other flop.

A change that uses a spare flop reconnects its D and Q pins, and its reset
pin where the new register has a reset, and leaves its clock, scan enable
and scan data pins alone. The flop then stays in its chain at its place, so
no chain changes length or order, and the scan flush of the changed netlist
shifts every chain's pattern through the used flop as before. Where the new
register belongs to a gated unit, its clock pin can move to a gated leaf
nearby with a free load (section 8.4), or a spare multiplexer holds its
value while the unit's enable is low.

8.4 Clock-leaf room
-------------------

The tree builder clusters at most 7 registers on a leaf, one fewer than the
kit's fanout limit of 8 that holds on clock nets, so every leaf keeps at
least one free load for a register that a change adds or moves to another
leaf. In the 1.1 base layout 1,153 nets drive clock pins, with 2,263 free
loads in all. The table counts each leaf for the group nearest to its
driver, and apart those within 150 um of the group (``report_leaf_room``
in the final stage's log).

.. list-table:: Free clock loads by region, 1.1 base layout
   :header-rows: 1

   * - Group
     - Leaves
     - Free loads
     - Leaves within 150 um
     - Free loads within 150 um
   * - sample_w0
     - 37
     - 117
     - 9
     - 16
   * - sample_w1
     - 99
     - 319
     - 33
     - 115
   * - sample_w2
     - 38
     - 118
     - 3
     - 20
   * - neighbor_w0
     - 106
     - 229
     - 26
     - 62
   * - neighbor_w1
     - 187
     - 292
     - 46
     - 77
   * - neighbor_w2
     - 126
     - 265
     - 51
     - 90
   * - pixel_table
     - 64
     - 139
     - 40
     - 86
   * - cleaning
     - 129
     - 161
     - 55
     - 67
   * - moments
     - 144
     - 181
     - 46
     - 61
   * - parameters
     - 161
     - 334
     - 33
     - 65
   * - ahb
     - 62
     - 108
     - 30
     - 51

In release 1.0, with clusters of 8, 70 leaves had no free load, and no
leaf at all lay within 50 um of the unread read pins, so the saturation
revision's four full-scale flags joined leaves 243 to 288 um away. On the
1.1 base they join the leaves of the spare flops of groups sample_w0 and
sample_w2, 78 to 93 um away (run record runs/spare_cells.rst).

8.5 Use in release 1.2
----------------------

Release 1.2, the small-image flag (specification, section 13), is the
first change built on the spares. Its 11 delta cells took 12 spares of the
parameters group, since one of five NOR2 gates was built from an OR2 and
an inverter; the other ten groups are untouched. The table lists what the
group had and has left.

.. list-table:: Parameters group in release 1.2
   :header-rows: 1

   * - Cell
     - In the group
     - Used
   * - sg13g2_nor2_1
     - 4
     - 4
   * - sg13g2_nand2_1
     - 4
     - 2
   * - sg13g2_a21oi_1
     - 2
     - 2
   * - sg13g2_and2_1, sg13g2_or2_1
     - 2 each
     - 1 each
   * - sg13g2_inv_1
     - 4
     - 2
   * - sg13g2_xor2_1, sg13g2_mux2_1, sg13g2_o21ai_1, sg13g2_buf_2
     - 2 each
     - 0
   * - sg13g2_sdfrbpq_1
     - 4
     - 0

The group's anchor, the median of the parameter unit's registers, lies
326 um from the record register and about 440 um from the held event
registers, so the change's inputs are long wires on weak drivers and
eleven of them break the design's 64 fF load limit (runs/
metal_change_1_2.rst). The saturation revision, which changes every mask,
moves those 12 spares beside the registers that they serve. A later base
release would anchor a group at the record register and the event
registers, and give each group more buffers.
