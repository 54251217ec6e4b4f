.. ===========================================================================
.. metal_change_1_2.rst : release 1.2, small-image flag in metal
.. ===========================================================================

=================================================
Run record: release 1.2, small-image flag in metal
=================================================

Release 1.2 sets record word 0 bit 42 (``small``) when npix is 0, 1 or 2
(specification, section 13). It is built on the released 1.1 base layout
by metal and via layers alone: the logic that the change adds is mapped
onto the spare cells that the base layers carry (floorplan, section 8),
and no cell is added, removed, moved or resized (``make metal``,
flow/metal.mk).

1 Stages
========

The change needs no new register. Only the data input of
``record_words[42]`` changes: in the record-load cycle it takes the flag
instead of 0. The delta (eco/small/ipe_small_delta.sv) ORs the flag term
into the register's present next state, and is synthesized alone from the
logic cells of the spare mix (11 cells: five NOR2, two NAND2, two A21OI,
one AND2, one inverter).

.. list-table:: Stages of the change (flow/metal.mk)
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - 1_spares
     - flow/metal_eco.tcl
     - hooks to the base nets, the nearest spare group by name, free spares
       ordered by the other wires over their pins, a gate that the group
       lacks built from its opposite and an inverter, incremental global
       route of the touched nets on Metal2 to Metal4
   * - 2_route
     - flow/metal_route.tcl
     - every other net made special with its wire's shapes for the route,
       detailed route of the touched nets, checks of cells, markers,
       antennas and moved nets
   * - final
     - flow/change_finish.tcl
     - final database, netlists, SPEF and reports, spare check with the
       used spares listed, then the GDS

2 Results
=========

The nearest group to the driven register is the parameters group, 326 um
away. The delta's five NOR2 gates meet four in the group, so one is built
from an OR2 and an inverter, and 12 spares are used. The figures below
come from run so-metal-1 (``signoff run signoff/ipe_metal.toml --only
logic,timing,layout,decks`` on the layout of commit 75687d8) beside the
1.1 base of run full-7.

.. list-table:: 1.1 base and release 1.2
   :header-rows: 1

   * - Figure
     - 1.1 base (full-7)
     - Release 1.2 (so-metal-1)
   * - Setup slack, slow corner
     - +0.452 ns
     - +0.451 ns
   * - Hold slack, fast corner
     - +0.116 ns
     - +0.116 ns
   * - Port skew
     - 0.424 ns
     - 0.423 ns
   * - Static IR drop
     - 0.032%
     - 0.032%
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - Nets routed anew
     - 
     - 34 (31 that the change connects, 3 that lay over used spare pins)
   * - Spares used
     - 0 of 330
     - 12 of 330, all in the parameters group
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Load limit (64 fF)
     - met
     - broken at 12 pins, 119 fF worst (section 4)

The frozen check passes on base layers, clock tree, ports, pins, pin order,
outline and the grid's layers (Metal5, TopMetal1, Via4, TopVia1). The mask
report (``make mask-report``) lists seven changed masks, Metal1 to Metal4
and Via1 to Via3, and no front-end or held layer.

.. code-block:: text

   metal_eco: nearest group parameters, 326 um from the driven pins
   metal_eco: 8 nets give way at the used spares' pins
   metal_eco: 12 spares used for 11 delta cells, 0 cells added
   metal_eco: 31 nets touched
   metal_route: 31 nets to route, 8 free to give way, 54179 held
   metal_route: 0 router markers, 0 antenna violations
   metal_route: against the base: 0 cells added, 0 removed, 0 moved,
       0 resized, 34 nets routed anew; fillers 0 added, 0 removed

3 Failed attempts
=================

Each attempt below was a run of the stage scripts on the same base.

- The first delta compared npix_held[10:2] with zero, which also flags
  npix = 3. The design review of the change found it (row M1); the delta
  now states npix < 3 over all eleven bits, and the equivalence proof of
  the release checks it against the patched RTL.
- Routed with every other net held dont_touch, the router moved four
  neighbouring nets to reach the spares' pins, one of them with Metal5
  wire. The stage now makes every other net special for the route, with
  its wire's shapes as special wires.
- With the held nets special, two inverter outputs had no access point
  (DRT-0073): a held Metal2 wire ran exactly over each pin, since the base
  router had used the space over the open spares. The stage now orders the
  free spares by the wires of other nets over their pins and lets the
  nets that still lie over a used pin give way (three of eight moved).
- With the special wires beside the held nets' own wires, the router saw
  390,094 cut shorts of each net with itself and routed slowly. The own
  wire is now detached during the route and joined again afterwards; the
  route then took 4 s with no marker.

4 Load limit
============

The design's SDC limits every driver to 64 fF (constraints/ipe_common.sdc).
The change's inputs are the eleven npix_held registers, about 440 um from
the parameters group, and the present next state of ``record_words[42]``,
326 um from it. Each input therefore becomes a long wire on a weak driver
(sg13g2_sdfrbpq_1 or sg13g2_inv_1), and a change in metal can add no
buffer near the drivers.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 12 pins over; worst
       u_parameters.npix_held[5]$_DFFE_PN0P_/Q 119.2 fF (at most 64),
       u_parameters.npix_held[4]$_DFFE_PN0P_/Q 112.5 fF (at most 64)

A second route (run metal-spacing-1) gave the touched nets a rule of three
times the spacing on Metal3 and Metal4. At nominal extraction it left the
eleven register outputs at 54 to 91 fF (96 fF worst before), still over
the limit, so it was not kept. No spare group lies nearer to those
registers: the groups stand at unit anchors, and the parameters group's
anchor is the median of the parameter unit's registers, which lie west of
the record register. The item stays open in signoff/pending.

The bound below was read from the committed layout (the DEF's routes and
the flow's SPEF at nominal extraction):

.. list-table:: The change's input wires in release 1.2
   :header-rows: 1

   * - Net
     - Routed length
     - Capacitance, nominal
     - In the 1.1 base
   * - u_parameters.npix_held[0]
     - 330 um
     - 58.2 fF
     - 16.1 fF
   * - u_parameters.npix_held[2]
     - 494 um
     - 78.6 fF
     -
   * - u_parameters.npix_held[5]
     - 533 um
     - 96.3 fF
     -
   * - u_parameters.npix_held[10]
     - 543 um
     - 83.7 fF
     - 6.3 fF

The routed wires measure 0.15 to 0.18 fF/um. Sign-off reads the kit's
nominal extraction with capacitance times 1.12 at the slow corner, as its
note says, and adds the pins: 119.2 fF on npix_held[5] is 1.12 times
96.3 fF of wire and about 11 fF of pins. A driver may so carry about 47 fF
of wire at nominal extraction, of which the base's own wire takes 6 to
16 fF. The shortest path from the registers to the group is about 440 um,
so the new wire would need under about 0.09 fF/um on Metal2 to Metal4.
Spacing alone removes only the coupling to neighbours, and the
triple-spacing route above stayed over the limit.

Third route: Metal5 (run metal-m5-1)
------------------------------------

Only Metal5 comes near that figure: the platform's correlated wire
capacitance is 0.086 fF/um on Metal5 against 0.166 to 0.183 on Metal2 to
Metal4. Metal5 carries the grid and is held by the specification of this
change, so a route there changes two more masks (Metal5 and Via4); it was
tried to learn whether the limit can be met in metal at all. The stages of
flow/metal.mk take a range of layers for the touched nets whose pins span
more than a length (``METAL_LONG_LAYERS``, ``METAL_LONG_UM``, empty and
150 um by default, where nothing changes: the default build gives the same
DEF, sha256 961d71a1...). The run was built in a folder of its own and
judged with the change's configuration pointed at it:

.. code-block:: text

   make metal-gds metal-sources metal-synth METAL_BUILD=build/metal_m5 METAL_LONG_LAYERS=Metal4-Metal5
   signoff run signoff/ipe_metal.toml -D metal=build/metal_m5 --only electrical,frozen --out build/so-metal-m5

14 nets of over 150 um took Metal4 and Metal5 (the eleven npix_held
nets, record_load, the flag's output and the present next state of bit
42); the route ended with 0 markers and 0 antenna violations, and 35 nets
routed anew. A route on Metal5 alone (run metal-m5-only-1: the same stages in a
scratch copy, the layer range set to Metal5 alone) gave
617 to 669 um of Metal5 with wrong-way jogs and no gain (94 to 101 fF
nominal), so the range kept Metal4 for the vertical runs.

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 11 pins over; worst
       u_parameters.npix_held[7]$_DFFE_PN0P_/Q 101 fF (at most 64),
       u_parameters.npix_held[10]$_DFFE_PN0P_/Q 94.06 fF (at most 64)
   fail layer/Metal5: 14 changes
   fail layer/Via4: 14 changes

.. list-table:: The change's input wires routed on Metal4 and Metal5 (metal-m5-1)
   :header-rows: 1

   * - Net
     - Metal4
     - Metal5
     - Capacitance, nominal
     - Plain route (release 1.2)
   * - u_parameters.npix_held[0]
     - 153 um
     - 158 um
     - 51.0 fF
     - 58.2 fF
   * - u_parameters.npix_held[5]
     - 168 um
     - 347 um
     - 63.9 fF
     - 96.3 fF
   * - u_parameters.npix_held[7]
     - 214 um
     - 341 um
     - 80.2 fF
     - 86.0 fF
   * - u_parameters.npix_held[10]
     - 210 um
     - 325 um
     - 74.2 fF
     - 83.7 fF

A least-squares fit over the eleven nets gives about 0.07 to 0.09 fF/um
on Metal5 and 0.16 to 0.22 on Metal4, with about 18 fF in the pins' stubs,
vias and the base's own wire. Metal5 runs east to west only, so the 140 to
214 um that each net must climb north or south stays on Metal4 (or on
TopMetal1, which carries the grid's straps), and that alone takes most of
the 47 fF. The limit is missed by 37 fF at worst, against 55 fF with the
plain route. The route was not kept: it still breaks the limit and would
change the held Metal5 and Via4 masks.

Three routes of different kind have so missed the limit: the plain route
on Metal2 to Metal4 (119.2 fF), triple spacing on Metal3 and Metal4 (54 to
91 fF nominal) and Metal4 with Metal5 (101 fF). The cause is the distance
from the spares, which the base layers fix; the item stays open in
signoff/pending with the plain route's figure, which is the layout of
release 1.2.

Other registers that hold the same count were looked at as sources for
the flag, without a run: the count before it is held
(u_moments.npix[10:0]) and the record register's own npix field after the
load (record_words[26:16]). Read from the base database, their cells stand 220
to 380 um from the centre of the parameters group (straight line), against
141 to 363 um for npix_held[10:0]; all but u_moments.npix[0] lie in the
same corner of the core as npix_held, about 600 um or more from any other group.
No source is nearer a spare as a whole, and the record field could serve
only through logic between the register and the rec_data[42] port, which
would make that output combinational; so none was tried.

A later base release would place a spare group beside the record register
and the held event registers, with a few more buffers, so that such a
change keeps its wires short.

5 The saturation revision on release 1.2
========================================

The saturation revision changes every mask, so it need not keep release
1.2's long wires. In its first build on release 1.2 (run full-8-eco,
commit dc53bf5) its repair buffered them, which took 33 of its 263 added
cells and broke its goal of 250. Since commit 7b67bd1 its first stage
(flow/eco_delta.tcl) moves the 12 spares that release 1.2 used to the
middle of the pins of their nets, found over 40 rounds like the new
cells' places, legalizes them with the new cells (every other cell
locked) and routes their nets again. The fill stage puts back only the
base fillers that no new or moved cell covers.

.. code-block:: text

   eco_delta: release 1.2's spare spare_parameters_nor2_1_0 moved 496.7 um, now 8.7 um from its aim
   eco_delta: release 1.2's spare spare_parameters_inv_1_3 moved 218.3 um, now 3.3 um from its aim
   eco_delta: 0 base cells moved, new cells at most 90.1 um from their aim
   eco_repair: against the base: 233 cells added, 0 removed, 12 moved, 0 resized, 744 nets routed anew

The spares moved 116 to 506 um and stand within 10 um of their aims. The
revision then adds 233 cells (the 183 of the saturation delta and 50
repair buffers) and moves 12; its frozen placement lists the 12 spares by
name with the reason (signoff/ipe_eco_files.toml). The sign-off figures
are in runs/release_1_2.rst.

6 Not done
==========

- No route on TopMetal1 was tried: it carries the grid's straps and is
  held.
- The extra DRC rules were not run on the 1.2 GDS; its front-end layers
  are those of 1.1 by the mask report, and the extra rules on the 1.1 base
  GDS are recorded in runs/drc_extra.rst.
