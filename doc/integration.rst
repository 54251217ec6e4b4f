.. ===========================================================================
.. integration.rst : chip integration notes of the partition
.. ===========================================================================

================================
Halfmoon-IPE integration notes
================================

1 Design
========

Halfmoon-IPE is a hardened, flat block in IHP SG13G2. It takes the
pedestal-subtracted sample stream of one camera event on its west edge and
sends a four-word record of image parameters on its east edge, exactly 4,096
``clk`` cycles after the event's last sample word. An AHB-Lite slave on the
north edge holds the thresholds and counters, and the scan and test pins
stand on the south edge. The block is 3,150.72 x 1,591.38 um, with the core
at (10.08, 11.34) um, and holds 13 single-port SRAM macros. Its function is
given in the Halfmoon-IPE partition specification and its pin behaviour in
the Halfmoon-IPE interface.

The block uses Metal1 to TopMetal1. TopMetal2 is left free for the chip's
supply straps, which cross the block's TopMetal1 supply stripes.

2 Views
=======

2.1 Revisions
-------------

The block is handed off in three revisions with one outline and one pin
placement. The base revision, with the function of release 1.1, is the
routed database of the main flow. Release 1.2 (Halfmoon-IPE partition specification, section 13)
is a change of that database in metal alone, with the small-image flag in
record word 0 bit 42. The saturation revision (specification, section 12)
is an ECO of release 1.2's database, with the outline, pins, macros, clock
tree and supply grid of the base, and carries the flag too. Each revision's views are written from its own
final database by make, as listed below, and none of them is kept in the
repository.

.. list-table:: Revisions and their views
   :header-rows: 1

   * - Revision
     - Final database
     - Make target
     - Views
   * - base (function of 1.1)
     - build/ipe/13_final
     - ``make views``
     - build/handoff/base/
   * - release 1.2
     - build/metal/final
     - ``make views REVISION=metal`` (or ``make views-metal``)
     - build/handoff/metal/
   * - saturation
     - build/eco/5_final
     - ``make views REVISION=eco`` (or ``make views-eco``)
     - build/handoff/eco/

Every view of a revision is written again when the content of its database
changes. ``make views`` ends with the checks of section 2.5, which ``make
check-views`` (with ``REVISION=metal`` or ``REVISION=eco``) runs
alone on the views as they stand. ``make clock-report``, ``make
scan-enable-report`` and ``make check-pins`` take ``REVISION`` in the same
way.

2.2 View files
--------------

Each views folder holds the files below. The timing models, the abstract,
the parasitics and the constraints are written by the router, one session
for each file.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 24 46 30

   * - File
     - Content
     - Source
   * - ipe.gds
     - layout, with the kit's cell and SRAM layouts merged in
     - copy of the final GDS
   * - ipe.lef
     - abstract with pins, antenna data and the supply stripes
     - final database
   * - ipe_slow.lib, ipe_typ.lib, ipe_fast.lib
     - timing models of the functional mode, one corner each
     - final database, one corner and its parasitics loaded
   * - ipe.v, ipe.pg.v
     - final netlist, without and with supply connections
     - copies of the final netlists
   * - ipe_max.spef, ipe_nom.spef, ipe_min.spef
     - parasitics at the maximum, nominal and minimum RC corner
     - extraction of the final database
   * - ipe_func.sdc, ipe_shift.sdc
     - constraints of each mode, written out flat
     - final database, three corners loaded
   * - ipe.pin_order
     - pin order of the four edges (section 3)
     - final DEF

The abstract blocks every layer from Metal1 to TopMetal1 over the whole
block, so the chip routes over it on TopMetal2 alone. Signals must enter at
the pins of section 3.

2.3 Corners
-----------

Each timing model is written in a session of its own, in which only its
corner's libraries and parasitics are loaded. With several corners in one
session, every model would take the slow corner's clock-to-output delay and
hide hold misses at the chip level. The models are written from the
functional constraints without the input driving cell, so that the chip's
own driver is not counted twice. Their corners are listed below.

.. list-table:: Timing model corners
   :header-rows: 1

   * - Model
     - Standard cells
     - SRAM macros
     - Parasitics
   * - ipe_slow.lib
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - ipe_max.spef
   * - ipe_typ.lib
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - ipe_nom.spef
   * - ipe_fast.lib
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - ipe_min.spef

The kit has no fast SRAM view at -40 C, so the -55 C view stands in at the
fast corner, as in the block's own sign-off.

The kit's extraction rules hold a nominal model only. ipe_nom.spef is the
extraction of the final database with these rules. ipe_max.spef and
ipe_min.spef are the same file with every capacitance value multiplied by
1.12 and 0.88, which are the RC corners of the block's sign-off. Resistance
is the same in all three files, and all three keep a capacitance unit of
1 pF.

2.4 Constraints
---------------

Each mode's constraint file is written from the final database after that
mode's constraints of the repository have been read, with the slow,
typical and fast corners and their parasitics loaded. It holds SDC commands
only, with object queries (``get_ports``, ``get_pins``, ``get_clocks`` and
``current_design``) as their sole command substitutions. No script is
sourced and no variable is used, and make fails when a written file holds
anything else.

The clocks, uncertainties, derates, case analysis, crossing exceptions,
output loads and the design's capacitance limit are those of the
repository's constraints. Every input is driven by an sg13g2_buf_4 with no
library named, so that a session of each corner takes the cell from its
own library. The port delays count from the clock pin of one register of
this layout (``-reference_pin``), the register whose clock arrival is
nearest the mean register arrival of its clock at all three corners at
once. The block's sign-off picks that register at each corner alone, so the
port budgets of these files can differ from the sign-off's by the spread
between those registers.

The files serve to time the block flat, from ipe.v and the SPEF of each
corner, or to check the timing models. They name register pins of their
own revision and do not apply to the other.

2.5 Checks
----------

``make check-views`` fails unless all of the following hold.

- Every file of section 2.2 is present and not empty.
- The revision's final database is unchanged since its views were written.
- Each timing model has its corner's nominal voltage, and every
  clock-to-output arc is longer in ipe_slow.lib than in ipe_typ.lib and
  longer there than in ipe_fast.lib, read at a clock slew of 0.1 ns and an
  output load of 20 fF.
- The pins of ipe.lef are the ports of ipe.pg.v, and its signal pins are
  the ports of ipe.v.
- The net capacitance of ipe_max.spef and ipe_min.spef is 1.12 and 0.88
  times that of ipe_nom.spef, in a unit of 1 pF.
- Both constraint files pass the check of section 2.4.

``make views`` also fails when the pin order of the final DEF differs from
the committed lists of section 3.

The checks gave the results below on the base and the saturation revision
in run full-12 (``make signoff`` of commit 36e9bef), which writes and
checks the views of each; release 1.2's gave the base's figures but for
its parasitics (541.9, 483.8, 425.8 pF).

.. list-table:: View checks, run full-12
   :header-rows: 1

   * - Check
     - Base revision
     - Saturation revision
   * - files
     - 13 of 13 present
     - 13 of 13 present
   * - clock-to-output arcs
     - 432 arcs on 108 outputs, slow > typical > fast
     - 432 arcs on 108 outputs, slow > typical > fast
   * - abstract pins
     - 236 signal pins equal to the ports of ipe.v, 238 with VDD and VSS
       equal to those of ipe.pg.v
     - the same
   * - parasitics, total net capacitance (max, nom, min)
     - 540.3, 482.4, 424.6 pF
     - 549.1, 490.3, 431.5 pF
   * - constraint files
     - 728 (functional) and 727 (shift) commands, no Tcl beyond object
       queries
     - the same
   * - pin order
     - 236 signal pins, equal to the committed lists
     - the same

2.6 Differences between the revisions
-------------------------------------

The three revisions share the outline, pins, macros, supply grid and clock
tree. Release 1.2 adds, removes, moves and resizes no cell. It joins 12
spare cells of the parameters group (section 9) into the function, routes
34 nets anew on Metal1 to Metal4, and changes the masks of Metal1 to
Metal4 and Via1 to Via3 only (``make mask-report``). Its function differs
from 1.1 only in record word 0 bit 42 (``small``), which is 1 when npix
(bits 26:16) is 0, 1 or 2 (Halfmoon-IPE interface, section 4). Release 1.1
sends 0 in that bit, so a trigger that drops records on it drops none from
1.1.

The saturation revision adds 233 cells to release 1.2 (the 183 cells of
its logic, 19 of them scan flip-flops on existing clock leaves, and 50
repair buffers), moves the 12 spares that release 1.2 used beside the
registers that they serve, so that their wires are short, resizes or
removes none, and routes 744 nets anew. Its function differs from release 1.2 only
for pixels with a sample at +2,047 and in record word 0 bits 37:27. Its
views are those of its own database, and its scan chains are longer by the
added flip-flops (section 8).

.. list-table:: How each revision is built
   :header-rows: 1

   * - Revision
     - Built by
     - Sign-off configuration
   * - base
     - ``make gds``: synthesis, floorplan, scan, grid, placement, clock
       tree, routing, routed repair, fill, GDS
     - signoff/ipe.toml
   * - release 1.2
     - ``make metal``: the base's final database, then the stages of
       flow/metal.mk with the patches of eco/small, and an equivalence
       proof of its final netlist against the patched RTL
     - signoff/ipe_metal.toml, with the base layers, clock tree, pins and
       the grid's layers of the base frozen
   * - saturation
     - ``make eco``: release 1.2's final database, then the ECO stages of
       flow/eco.mk with the patches of eco/small and eco/, and an
       equivalence proof of its final netlist against the patched RTL
     - signoff/ipe_eco.toml, with release 1.2's final DEF frozen

The saturation revision's equivalence proof is the verdict of ``make
eco-equivalence``, kept in tools/logs/eco_equivalence.txt for run full-7.

3 Pins
======

Every signal pin stands on the edge of its port group, as listed below. The
west and east pins are 0.72 x 0.20 um on Metal3, the north and south pins
0.20 x 0.72 um on Metal2, at a pitch of 1.68 um or more.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - west
     - clk, rst_n, smp_valid, smp_start, smp_data[63:0]
     - 68
     - Metal3
     - y 1,078.56 to 1,214.64
   * - east
     - rec_valid, rec_first, rec_data[63:0]
     - 66
     - Metal3
     - y 670.32 to 913.92
   * - north
     - hclk, hresetn and the AHB-Lite ports
     - 84
     - Metal2
     - x 2,570.88 to 3,143.04
   * - south
     - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - 18
     - Metal2
     - x 2,570.88 to 3,148.80

The pin counts, layers and spans above were read from the base revision's
final DEF by ``make views``. The pin order of each edge, with each pin's
position and layer, stands in views/pin_order/west.txt, east.txt,
north.txt and south.txt, and is handed off as ipe.pin_order, which holds
the four lists in the order west, east, north, south. West and east pins
are listed from south to north, north and south pins from west to east.
The bits of a bus are not in index order along the edge, since the pins
were placed to shorten the block's own wiring, so the chip must route to
the listed positions.

The saturation revision keeps the base revision's pins. ``make check-pins``
writes the lists again from a revision's final DEF and fails if they
differ from the committed ones, or if a port stands off its edge, and
``make views`` runs the same check before it writes ipe.pin_order. The
supply pins are the TopMetal1 stripes of section 7.

4 Clocks
========

The block has two clocks, asynchronous to each other. Both run at 25 MHz in
scan shift. ``hclk`` may stop while ``hresetn`` is high. The core keeps
running with the last threshold word it captured, and delivery resumes when
``hclk`` runs again.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - clk
     - 106 MHz (9.433 ns)
     - 40 ns
     - 0.30 ns
     - 0.05 ns
   * - hclk
     - 50 MHz (20.0 ns)
     - 40 ns
     - 0.60 ns
     - 0.05 ns

The block was closed with these uncertainties, so clock jitter at its pins
must stay within them.

The insertion delay from each clock pin to its sinks was measured on the
routed layout of each revision with its extracted parasitics by ``make
clock-report`` in run full-12 (commit 36e9bef). Each sink's arrival is
taken midway between its early and late arrival, and the table below gives
the mean arrival and the spread from the earliest to the latest sink.
Release 1.2 gives the base's figures. The saturation revision adds 19
flip-flops to existing leaves of the ``clk`` tree and changes no tree
cell.

.. list-table:: Clock insertion delay, run full-12
   :header-rows: 1

   * - Revision, sinks
     - Count
     - Slow corner, mean (ns)
     - Slow corner, spread (ns)
     - Fast corner, mean (ns)
     - Fast corner, spread (ns)
   * - base, clk at registers
     - 6,744
     - 4.189
     - 4.056 to 4.856
     - 1.761
     - 1.699 to 2.028
   * - base, clk at SRAM clock pins
     - 13
     - 3.131
     - 2.980 to 3.292
     - 1.312
     - 1.250 to 1.382
   * - base, hclk at registers
     - 197
     - 0.706
     - 0.697 to 0.715
     - 0.308
     - 0.304 to 0.312
   * - saturation, clk at registers
     - 6,763
     - 4.191
     - 4.056 to 4.860
     - 1.762
     - 1.699 to 2.030
   * - saturation, clk at SRAM clock pins
     - 13
     - 3.132
     - 2.980 to 3.293
     - 1.313
     - 1.251 to 1.383
   * - saturation, hclk at registers
     - 197
     - 0.706
     - 0.697 to 0.715
     - 0.308
     - 0.304 to 0.312

The ``clk`` tree enters at the west pin and runs east through a trunk of
single-fanout inverters to its first fork. The latest registers lie under
the neighbour-sum clock gate, whose subtree takes about 2.3 ns, and the
tree builder pads every other branch to match it (runs/base_closure.rst,
section 2.2). In release 1.1 the tree builder sized the first twelve trunk
stages with small inverters, and the insertion delay at the slow corner
came out about 0.8 ns later than in release 1.0, whose mean register
arrival was 3.39 ns (runs/spare_cells.rst, section 2).

The port budgets of section 6 count from the mean register arrival, so the
chip's clock must reach the registers that exchange data with the block
balanced to that arrival and not to the clock pin. The timing models give
the insertion delay as their clock tree paths. Their minimum clock tree path
is that of the SRAM clock pins, which are clocked ahead of the registers
(0.89 to 1.21 ns at the slow corner and 0.38 to 0.51 ns at the fast corner
in both revisions) to cover the SRAMs' input hold. The chip's tree should be
balanced to the maximum path, which is that of the registers.

5 Resets
========

Each clock domain has its own active-low reset. Both are asserted
asynchronously and must be released synchronously to their own clock by
the chip's reset controller, because the block has no reset synchronizer.
The release is timed as an input of its clock.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Release budget outside the block
   * - rst_n
     - clk
     - 2 clk cycles
     - 3.773 ns (40% of the clk period)
   * - hresetn
     - hclk
     - 2 hclk cycles
     - 9.0 ns, with the AHB-Lite inputs

A domain leaves reset on the first rising edge of its clock after its reset
rises, and its ports take a transfer from that edge on. A reset of one
domain leaves the other running. What each reset alone does at the ports is
given in the Halfmoon-IPE interface, section 5.

At power-up both resets are held low until both clocks run, and each is
then released on its own clock. They may be released in either order. Until
a threshold word has crossed from the fabric after the core's release, the
core uses the default thresholds, which are also the values that THRESH
holds after the fabric's release, so an event taken before then is
processed with the reset value of THRESH.

Both resets must be held high while the scan chains shift, because the
reset pins of the flip-flops are driven from them and the block has no
reset bypass in test mode. The same sequence as at power-up brings the
block back to functional operation after a test.

6 Port budgets
==============

Each budget below is the share of the clock period that the chip may take
outside the block, counted from the mean clock arrival at the block's
registers. Every minimum input and output delay is 0 ns, so an input may
change from that arrival on, and no output changes before it.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - smp_valid, smp_start, smp_data
     - clk
     - input 4.2 ns
     - input 16.0 ns
   * - rec_valid, rec_first, rec_data
     - clk
     - output 3.8 ns
     - output 16.0 ns
   * - AHB-Lite inputs, hresetn
     - hclk
     - input 9.0 ns
     - input 16.0 ns
   * - hrdata, hreadyout, hresp
     - hclk
     - output 9.0 ns
     - output 16.0 ns
   * - rst_n, scan_in[6:0], scan_out[6:0]
     - clk
     - 40% of the period each way
     - 40% of the period each way
   * - scan_in[7], scan_out[7]
     - hclk
     - 40% of the period each way
     - 40% of the period each way
   * - scan_en
     - clk and hclk
     - held at 0, no budget
     - input 16.0 ns against each clock's registers
   * - test_mode
     -
     - held at 0, no budget
     - held at 1, no budget

``test_mode`` is static: it is set before the clocks run in a mode and held
while they run. ``scan_en`` is held at 0 in functional operation. In scan
test it switches between the last shift edge and the capture edge, and
back, and the shift-mode constraints time it from the port to every scan
flip-flop, clock gate and SRAM enable against the clock of each: it must
meet 16.0 ns against ``clk`` at the ``clk`` registers and against ``hclk``
at the ``hclk`` registers. The clocks are asynchronous, so a change timed
against one clock is not timed at the other clock's registers
(section 10).

The block was closed with every input driven as by an sg13g2_buf_4 and
every output loaded with 20 fF. An output can drive up to 64 fF.

7 Power
=======

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its supply
pins are TopMetal1 stripes that run north-south over the whole core height
(y = 10.7 to 1,580.7 um), with VDD and VSS taking turns 25.2 um apart.

.. list-table:: Supply stripes
   :header-rows: 1

   * - Net
     - Layer
     - Stripes
     - Width
     - Pitch
     - First stripe centre
   * - VSS
     - TopMetal1
     - 62
     - 4.0 um
     - 50.4 um
     - x 22.68 um
   * - VDD
     - TopMetal1
     - 62
     - 4.0 um
     - 50.4 um
     - x 47.88 um

The chip's TopMetal2 straps must run east-west across the stripes and join
each stripe of their own net by TopVia2 where they cross it. The block's
static IR-drop figure assumes straps at a pitch of 200 um, VDD and VSS taking
turns 100 um apart, with the VDD straps at y = 50 + 200k um and the VSS
straps at y = 150 + 200k um (k = 0 to 7) from the block's south edge. The
supply is taken as ideal at each crossing of a strap with a stripe of its
own net, which gives 496 feed points for each net. A sparser or shifted
strap grid changes the block's drop and must be analysed again.

The block's own static drop is held to 2% of the supply on each rail. In
run full-12 it was 0.032% on VDD and 0.025% on VSS at 53.2 mW (base) and
53.4 mW (saturation revision), with the feed points above. That
share is the block's alone. The chip's drop in its straps, bumps and
package, down to the feed points, adds to it and must fit the chip's own
budget.

8 Scan and test
===============

Every flip-flop of the block is a scan flip-flop, in eight chains, and no
chain crosses a clock domain. The chains of the base revision are listed
below, with their lengths in its final netlist.

.. list-table:: Scan chains, base revision
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flip-flops
   * - 0 to 6
     - scan_in[0] to scan_in[6]
     - scan_out[0] to scan_out[6]
     - clk
     - 963, 963, 964, 963, 964, 963, 964
   * - 7
     - scan_in[7]
     - scan_out[7]
     - hclk
     - 197

The chains were traced through build/handoff/base/ipe.v, the netlist of
the database of section 2.5, by ``make scan-flush
SCAN_NETLIST=build/handoff/base/ipe.v``, which found all 6,941 flip-flops
in them (6,897 of the design and 44 spare flip-flops), none of them
inverting. It then shifted a pattern of about 50 bits through every chain
in the simulator and found it at the chain's output after exactly the
traced number of cycles. The saturation revision adds its flip-flops to
these chains. Its final netlist holds 6,960 flip-flops in chains of 965,
963, 968, 963, 966, 973 and 965 (``clk``) and 197 (``hclk``), traced and
flushed in the same way in run full-12.

The scan pins act as listed below. In functional operation ``scan_en`` and
``test_mode`` must be low.

.. list-table:: Test pin behaviour
   :header-rows: 1

   * - scan_en
     - test_mode
     - Behaviour
   * - 0
     - 0
     - functional operation
   * - 0
     - 1
     - capture: flip-flops take their functional inputs, clock gates follow
       their functional enables
   * - 1
     - 0
     - flip-flops take their scan inputs and SRAM enables are held off, but
       the clock gates still follow their functional enables, so the chains
       do not shift whole
   * - 1
     - 1
     - shift: every clock gate is open, SRAM enables are held off

The SRAMs are not reached by the chains and have no built-in self-test, as
their test ports are tied off. Each ``scan_out`` pin follows the last
flip-flop of its chain in functional operation too, so it toggles and must
not be used there.

9 Spare cells and late changes
==============================

The base layers hold 11 groups of spare cells for a functional fix that
must be made after the base layers are released, by a change of the metal
and via layers alone. Each group holds 26 logic cells (two-input NAND, NOR,
AND, OR and XOR, inverters, 2:1 multiplexers, AOI and OAI gates and
buffers), 4 scan flip-flops and its tie cells, and stands beside the unit
that it serves: three in channel A beside the sample macros' read pins,
three beside the neighbour-sum unit, one each beside the pixel table, the
cleaning, moment and parameter units and the AHB slave. The 418 cells
(6,027 um2) take no part in the function and are not counted among the
design's cells. The block's floorplan document, section 8, gives the mix,
the places and the sizing.

Every spare is named ``spare_<group>_<cell>_<n>``, is fixed in place, and
has its inputs on tie cells of its group. Logic spares have their outputs
open. Spare flip-flops are clocked from leaves of their own region (``hclk``
in the AHB group), sit in the scan chains of section 8, and have D tied low
and their reset tied high. A change that uses a spare flip-flop reconnects
its D, Q and, where needed, reset pins only, so the chains keep their
lengths and order. Every clock leaf of the base keeps at least one free
load under the kit's fanout limit of 8, 2,263 free loads in all, for a
register that a change adds or moves to another leaf.

Release 1.2 uses 12 of the parameters group's 26 logic spares (four NOR2,
two NAND2, two A21OI, one AND2, one OR2 and two inverters; the OR2 and one
inverter stand for a fifth NOR2, which the group lacked) and no spare
flip-flop; every other group is untouched. The group stands 326 um from
the record register and about 440 um from the held event registers, so
the change's inputs are long wires on weak drivers, and eleven of them
break the design's 64 fF load limit (119 fF worst). A change in metal can
add no buffer, and routes with triple spacing and on Metal4 and Metal5
(101 fF worst, and two more masks) missed it too, so this stays open for
release 1.2. A later base release
would place a spare group beside the record register.

The saturation revision takes no further spare: it is built by its own ECO
with new cells, as in release 1.0. Since it changes every mask, it moves
the 12 spares that release 1.2 used to the middle of the pins of their
nets, within 10 um of the record and event registers, and leaves every
other spare in place.

10 Limits of the block's checks
===============================

The block's sign-off covers its own layout at the slow, typical and fast
corners. The following are not checked by the block, or are open in it.

- The chip's IR drop down to the feed points of section 7, and the current
  in the chip's straps and vias.
- The kit's extra DRC rules in the signed-off runs. The sign-off runs the
  kit's main rules only, as the sign-off command provides for IHP blocks of
  over 10,000 cells. The extra rules are run apart on the base's final
  GDS, with three times the usual time-out; the README gives their result.
  The command's latch-up group (LU.c and LU.c1) has not ended on a base
  GDS in any run; the project's own run of those two rules of the kit's
  deck, in tiles, found no marker on the base's GDS, whose front-end
  layers release 1.2 keeps, nor on the saturation revision's. The other
  extra rules were not run on the saturation revision's GDS.
- The scan enable between the clocks. The shift-mode constraints cut the
  paths from ``scan_en``'s budget against one clock to the other clock's
  registers, and the sign-off's crossing check fails on those cut paths
  alone, so that item stands open in all three revisions. The project's
  ``make scan-enable-report`` shows that every pin that ``scan_en``
  reaches has a timed setup and hold path against its own clock at the
  slow and the fast corner.
- Scan paths through the timing models, which describe the functional mode
  only. Scan paths are timed flat, from the netlist, the parasitics and the
  shift-mode constraints.
- The hand-off parasitics against the sign-off's own. Both rest on the
  kit's nominal extraction rules with the same capacitance spread, but the
  hand-off files come from the router's extraction of the final database
  and the sign-off's from an extraction of the final DEF by the open tools.
  The two have not been compared.
- Exceptions in the timing models. The model writer leaves out exceptions
  that name a ``-to`` or ``-through`` point, here the maximum delay and the
  hold false path between ``clk`` and ``hclk``, so a port path that crosses
  between the two clocks inside the block is modelled tighter than the
  block was closed.
- The synchronous release of the resets, and clock jitter or skew beyond
  the uncertainties of section 4.
- Any timing relation between ``clk`` and ``hclk`` outside the block.
- The design rules where the chip's TopMetal2 straps and TopVia2 cuts meet
  the block's stripes.
- Crosstalk on data nets. No sign-off check measures crosstalk, and no
  own check covers data nets: neither a glitch at a register's D nor a
  coupled change of delay. On the reset and clock trees own checks stand
  in (runs/reset_noise.rst). The layout tool's repair steps estimate
  crosstalk on nets that lead to set or reset pins, and their last
  estimate on the routed base (the routed ECO stage, tools/logs/
  crosstalk_warnings.txt) names one net, net29349, a 150 um Metal5 hop of
  the core reset tree between two sg13g2_buf_2 buffers, which switching
  neighbours could move by 0.62 of the supply (0.63 in the saturation
  revision). ``make reset-noise`` simulates every net of the reset trees
  at transistor level, with the kit's cells and models at the slow and
  fast corners, its driver held, every coupled neighbour switching at once
  as an ideal step and then a ramp, and its loads as cells. It passed on
  all three revisions (runs noise-base-2, noise-metal-2 and noise-eco-2):
  net29349 dips by 0.71 of the supply at its receiver's input, and the
  receiver's output moves by 0.01; over all 2,629 nets no flop lost its
  level, and no glitch passed a receiving cell by more than 0.083 of the
  supply (three nets of the base were judged with their receiving
  inverter's own net in full, since with a lumped load it let more than
  0.1 of the supply through). With ten times its coupling the named net
  fails the check.
  ``make clock-noise`` does the same for the 2,532 nets of the clock trees,
  each held high and low, and fails on a register that takes a false
  edge: no register did, and no buffer's or gate's output moved by more
  than 0.068 of the supply (runs clock-noise-base-3, clock-noise-metal-2,
  clock-noise-eco-2; a revision runs the nets that differ from the
  base's). Both checks are
  bounds without timing windows. The SRAMs' clock pins see up to 0.26 of
  the supply; the kit has no transistor netlist of the macros, so that
  glitch is reported and not judged. A later base release could still
  give the named hop a stronger driver or wider spacing.
- A clock buffer without load. The tree builder left one sg13g2_buf_8,
  tree_split_037613 on clknet_27_1_0_clk, driving a net with no load and
  no wire (tree_split_037154) in all three revisions. It costs its own
  switching power and a little load on its input net, which the timing
  and power figures include; it was found by the clock-tree check.
