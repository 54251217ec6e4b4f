.. ===========================================================================
.. eco_saturation.rst : the saturation revision's ECO on the routed base
.. ===========================================================================

=============================================
Run record: saturation revision ECO (eco-1)
=============================================

The saturation revision is the RTL patch eco/rtl.patch on the frozen base,
built as an ECO on the base's final routed database (``make eco``). The
logic that the patch adds is written as one small module
(eco/ipe_saturation_delta.sv), synthesized alone with the base script, and
joined to the base netlist by the hook table eco/ipe_saturation_hooks.txt.
The patched RTL is synthesized whole as well, for the equivalence proofs.

1 Stages
========

.. list-table:: ECO stages (flow/eco.mk)
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - 1_delta
     - flow/eco_delta.tcl
     - cells and nets of the added module, hooks, new flops on the nearest
       clock leaf with a free load, reset and scan enable joins, scan
       stitching, placement in free sites with every base cell locked,
       incremental global route
   * - 2_route
     - flow/eco_route.tcl
     - detailed route of the touched nets, antenna check
   * - 3_repair
     - flow/eco_repair.tcl
     - setup, hold, slew, load and fanout repair on the touched nets only
   * - 4_fill
     - flow/eco_fill.tcl
     - base fillers back under their own names, new fillers in the gaps
   * - 5_final
     - flow/finish.tcl
     - final database, netlists and SPEF, then the GDS

2 Changes
=========

The counts come from the stage logs of run eco-1 (commit bd2e793 on the
base of full-4). Run full-5 (``make signoff`` of commit fbe6479) rebuilt
the revision with the same counts, and its frozen check agrees, with 735
nets rerouted by its own count.

.. code-block:: text

   eco_delta: 184 cells in the delta netlist
   eco_delta: 349 hooks
   eco_delta: 183 cells added, 19 of them registers
   eco_repair: 467 nets open to repair
   eco_repair: setup met, hold met after the load repair
   eco_fill: 522722 base fillers put back, 983 covered by new cells
   eco_fill: against the base: 225 cells added, 0 removed, 0 moved,
             0 resized, 724 nets routed anew; fillers 140 added, 983 removed

.. list-table:: Cells and nets
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Cells added (logic 164, flops 19, repair buffers 42)
     - 225
     - 250
   * - Base cells moved
     - 0
     - 400
   * - Base cells resized or removed
     - 0
     -
   * - Nets routed anew
     - 724
     -
   * - Fillers removed under new cells, and added
     - 983, 140
     -

The 19 new flops are scan flops on existing clock leaves, stitched into the
existing chains, and the scan flush passes through all eight chains
(6,916 flops). No clock leaf within 50 um of the sample macros' read pins
had a free load, so the four full-scale flags joined leaves 282 to 292 um
from the pins, and the count's bits leaves 100 to 200 um from their logic.
Most of the 42 repair buffers drive these long wires.

3 Slack and IR drop
===================

.. list-table:: Before and after (ns)
   :header-rows: 1

   * - Figure
     - Base (full-4)
     - Revision (eco-1)
   * - Setup, slow corner, flow's extraction
     - +0.585
     - +0.575
   * - Hold, fast corner, flow's extraction
     - +0.135
     - +0.135
   * - Setup, sign-off, slow / typical / fast
     - +0.430 / +2.193 / +3.198
     - +0.418 / +2.185 / +3.194
   * - Hold, sign-off, slow / typical / fast
     - +0.405 / +0.232 / +0.121
     - +0.405 / +0.232 / +0.122
   * - Port skew, clk, slow
     - 0.394
     - 0.407
   * - IR drop, VDD / VSS (%)
     - 0.028 / 0.023
     - 0.028 / 0.023
   * - Power (mW)
     - 52.5
     - 52.6

The sign-off figures are those of run full-5. The revision used 12 ps of
the base's setup slack and none of its hold slack, against the 0.1 ns of
hold room that the base kept for it (runs/base_closure.rst, section 2.1).

4 Proofs and sign-off
=====================

``make eco-equivalence`` proves the revision's final netlist equal to the
patched RTL (EQUIVALENT, exit 0). It was seen to fail on a netlist with an
undriven net, and ended undecided (exit 2) when given the base netlist
against the patched RTL, so it never passes a netlist that lacks the rule.

The whole sign-off of signoff/ipe_eco.toml in run full-5:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 30 s
   PASS  slack        42 of 42 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  frozen       7 of 7 items passed, 379 s
         ports, clock_tree, placement, pins, pin_order, outline: 0 changes
   PASS  mutants      2 of 2 items passed, 837 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  lvs          12 of 12 items passed, 1200 s
   PASS  drc          3 of 3 items passed, 1295 s
   PASS  goals        7 of 7 items passed, 0 s
         cells_added 225 (at most 250), cells_moved 0 (at most 400)
   SIGNOFF PASS ipe_eco: 29 passed; not applicable: lock, rebuilt, levels,
   faults, record

The own checks of the revision in the same run passed: clock report (SRAM
leads 0.96 to 1.27 ns slow, 0.41 to 0.53 ns fast), pin check, views and
their check, scan flush through all eight chains (6,916 flops), the
four-state reset run on the final netlist, the equivalence proof
(EQUIVALENT), the saturation runs on the base RTL, which failed as they
must (the pixel-table test with 49 entries missing bit 30), and the
pixel-table test on the patched RTL (54 of 54).

The equivalence proof's verdict line for this run stands in
tools/logs/eco_equivalence.txt.

The confirmation run full-6 (commit 95ee54f) gave the same figures and
``SIGNOFF PASS ipe_eco: 30 passed``, its record check now comparing with
runs/signoff.csv, and the revision's own checks passed again.

5 Rebuild on the 1.1 base
=========================

Release 1.1 rebuilds the revision with the same patches and stage scripts
on the 1.1 base, which carries spare groups beside the unread read pins
and a free load on every clock leaf (runs/spare_cells.rst, run spare-3).
Two rules changed in flow/eco_delta.tcl. A new register takes the nearest
leaf of its unit's registers only where one lies within 150 um, and
otherwise the nearest leaf with a free load below the same clock root. The
nets that clock a clock gate are no longer leaves that a register may join:
in run spare-3-eco two saturated-count registers joined the parameter
gate's net, clocked 1.1 ns ahead of the registers, and sign-off's port skew
check failed at 1.07 ns (limit 0.5). Run spare-4-eco is the revision with
both rules.

.. list-table:: The revision on the 1.0 and the 1.1 base
   :header-rows: 1

   * - Figure
     - 1.0 (full-5)
     - 1.1 (spare-4-eco)
   * - Cells added (logic, flops, repair)
     - 225 (164, 19, 42)
     - 234 (164, 19, 51)
   * - Base cells moved, resized, removed
     - 0, 0, 0
     - 0, 0, 0
   * - Nets routed anew
     - 724
     - 794
   * - Full-scale flags: distance to their clock leaf
     - 243 to 288 um
     - 78 to 93 um
   * - Window-sum flags: distance to their clock leaf
     - 32 to 409 um
     - 31 to 410 um
   * - Setup and hold slack in the flow (slow, fast)
     - +0.418, +0.122 ns
     - +0.712, +0.123 ns

The four full-scale flags now join the leaves of the spare flops of groups
sample_w0 and sample_w2 (clknet_leaf_42_clk and clknet_leaf_234_clk), a
third of the way they took on the 1.0 base. The revision uses no spare
cell: it is built by its own scripts as in 1.0, with new cells in free
sites, and the spares stay tied and in place (the final stage's spare check
passes on it). The repair added 9 more cells than on 1.0, 45 of the 51 on
nets over the load limit from the compare logic at the unread read pins.
The window-sum flags are clocked through the window-sum clock gate, whose
leaves the spare flops do not share, so their distances are unchanged.

6 Not done
==========

- On the 1.0 base the flags travelled about 290 um to their leaves; on the
  1.1 base they travel at most 93 um (section 5). The window-sum flags still
  take a leaf up to 410 um away.
- The added logic is written at the netlist boundary by hand, so its
  correctness rests on the equivalence proofs and on the revision's bench.
