.. ===========================================================================
.. place_congestion.rst : channel sizes from the first placement
.. ===========================================================================

=====================================
Run record: channel sizes (place-1/2)
=====================================

Both runs take the full RTL through synthesis, floorplan, scan swap, grid,
global placement, chain stitching and detailed placement, at the slow corner
with ideal clocks, 5% derates and the specification's uncertainties. The
overflow comes from a global route of the placed design with the flow's
layer adjustment of 0.3.

Cause
=====

The first floorplan kept the plan's 40 um vertical channels between the
macro columns, a 200 um channel A and a 120 um channel B. Global routing
overflowed by 2,588 tracks, nearly all on the vertical layers Metal2 and
Metal4: 1,338 in the channels between the columns and about 770 over the
lower line-buffer macros, where nets from channel B to the bottom band
cannot cross the macro. The tightest cell of the map was at 196%
(921.6, 475.2 um).

Fix
===

The column gaps were widened to 100 um and channel B to 160 um, and channel
A narrowed to 160 um to keep the outline. The east region then shrinks from
the planned 700 um to 576 um. The figures of the trial runs on the same
netlist are below.

.. list-table:: Channel trials
   :header-rows: 1

   * - Column gap (um)
     - Channel A (um)
     - Channel B (um)
     - Overflow (tracks)
     - WNS (ns)
   * - 40
     - 200
     - 120
     - 2,588
     - +1.102
   * - 80
     - 200
     - 120
     - 757
     - -1.257
   * - 80
     - 200
     - 180
     - 88
     - +0.749
   * - 90
     - 200
     - 160
     - 5
     - +0.813
   * - 100
     - 200
     - 160
     - 1
     - +0.615
   * - 100
     - 160
     - 160
     - 1
     - +0.849

The kept run (place-2) reads:

.. code-block:: text

   recovery rst_n -> u_parameters.u_engine.x[52]/RESET_B   +0.849
   scan_out[0] (output budget 3.773 ns)                    +0.882
   u_parameters.u_engine.y[64]/D (setup)                   +0.964
   SRAM reads u_smp_b*_w*.rdata (7.69 ns access + 5%)      +1.08 .. +1.13
   Metal2 14.0%, Metal3 18.9%, Metal4 14.5%, Metal5 12.5% usage, 1 track over

Open
====

Hold before the clock tree is -0.607 ns at the SRAM data and address pins,
the macros' input hold; the planned macro clock lead is to cover it. The
reset recovery path from the west pin to the east region is the worst
class and is to be watched after the clock tree. No clock tree, routing or
IR-drop analysis was run.
