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
on ``clk`` with 957 or 958 flops each, and chain 7 on ``hclk`` with 193. No
chain crosses a clock domain or ends on a synchronizer's first stage.
