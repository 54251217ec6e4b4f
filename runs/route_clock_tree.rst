.. ===========================================================================
.. route_clock_tree.rst : first routed runs and the whole sign-off
.. ===========================================================================

=====================================================
Run record: first routed layout and its tree (full-1)
=====================================================

Run full-1 took the placed design of place-3 through the clock and reset
trees, timing repair on both corners, global and detailed routing, the
routed repair, fill and GDS, with the clock tree's buffers 400 um apart and
SRAM tap chains at 250 um stretches. The whole sign-off
(``signoff run signoff/ipe.toml -j 8``) then ran on its final DEF and GDS.

Results
=======

Every group ran. The verdict was SIGNOFF FAIL with 26 checks passed and
four failed. The lines below are the failed items of the report.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
         rebuffer23023/X 69.13 fF (at most 64), max_cap26992/X 65.78 fF
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.74311 ns (at most 0.5),
         u_neighbor_sum.own_1[17]$_DFF_PN0_/CLK at 4.711, mean 3.968;
         559 of 5977 port registers over
   ERROR drc          2 of 3 items passed, 11472 s
         error run: klayout had not finished after 180 minutes
   ERROR record       runs/signoff.csv has no row for ipe

Setup slack was +0.236 ns and hold slack +0.076 ns over every mode and
corner, and the slack, corners, grid, antenna, power, ir, lvs, routing,
crossings, coverage, equiv, gatesim and mutants checks passed.

Cause
=====

The register clock arrivals at the slow corner fell into two groups, about
3.5 ns (moments, parameters, window sum, sequencer) and 4.1 to 4.3 ns
(neighbor sum, cleaning, line buffers). After detailed routing the spread
of the tree was still 0.18 ns. The routed repair then found 63 tree nets
over the load limit less its margin, mostly single-fanout trunk nets
between repeaters 400 um apart and tree nets that carried an SRAM tap, and
split each with a buffer. Every split delays the whole subtree behind it,
so the spread grew to about 1.4 ns.

The two capacitance misses were repair buffers that the last routed round,
which repaired hold and setup only, had sized down.

The SRAM taps were chosen on placement estimates, and the routed register
clocks came 0.9 ns later than estimated, so the SRAM clock leads spread
from 0.90 to 1.81 ns at the slow corner, and the smallest fast-corner lead
was 0.343 ns.

Fix
===

Tree buffers 120 um apart and tap chains at 150 um stretches keep the routed
tree nets under the limit, so that the ECO splits fell to 3. A new part of
the ECO stage moves each SRAM tap, on extracted wires, to the tree net of
the same phase whose arrival brings the lead nearest 1.1 ns, in up to
three rounds. The last routed round repairs load too.

.. list-table:: Before and after, flow's own extraction
   :header-rows: 1

   * - Figure
     - full-1
     - full-2
   * - ECO tree splits
     - 63
     - 3
   * - Register clock spread, slow corner
     - 1.4 ns (sign-off)
     - 0.53 ns
   * - SRAM clock lead, slow corner
     - 0.90 to 1.81 ns
     - 0.96 to 1.26 ns
   * - SRAM clock lead, fast corner
     - 0.34 to 0.70 ns
     - 0.41 to 0.53 ns
   * - Setup and hold slack after the ECO
     - +0.426 / +0.089 ns
     - +0.601 / +0.050 ns

Sign-off of full-2
==================

The slack, electrical, clocks, routing and antenna groups
(``signoff run signoff/ipe.toml --only slack,electrical,clocks,routing,antenna``)
ran on full-2. Port skew and capacitance now pass, as do all 42 slack items.
The project's clock report (insertion, skew and SRAM lead at both corners),
pin check, scan flush and four-state reset run on the final netlist passed
on full-2 too.

Not run
=======

The whole sign-off has not been run on full-2, so its DRC, LVS, IR drop and
the remaining groups stand as run on full-1. The DRC extra rules, which run
on one core, did not finish in 180 minutes there.
