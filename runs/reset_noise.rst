.. ===========================================================================
.. reset_noise.rst : crosstalk on the reset and clock trees, transistor-level runs
.. ===========================================================================

=============================================================
Run record: crosstalk on the reset trees and the clock trees
=============================================================

Sign-off measures no crosstalk. The layout tool's repair steps estimate it
on nets ahead of set and reset pins, by charge sharing, and their last
estimate on the routed base names one net of the core reset tree,
net29349, a 150 um Metal5 hop between two sg13g2_buf_2 buffers, which
switching neighbours could move by 0.62 of the supply (0.63 in the
saturation revision; tools/logs/crosstalk_warnings.txt). Until now that
estimate was not checked by other means. The own check ``make reset-noise``
(tests/noise/reset_noise.py, commit 6ec6913) simulates every net of the
reset trees at transistor level with ngspice, the kit's cell netlists and
its MOS corner models. It is no sign-off and does not run in ``make
signoff`` or CI; it is run apart, as below.

1 Method
========

- The reset trees are every net that reaches a flop's RESET_B through
  buffers and inverters alone, traced back from the pins: 2,629 nets in
  the base, each with the level that it carries in operation (every reset
  pin inactive).
- Each net is one simulation a corner: its driver from the kit's netlist,
  its input held so that the net sits at its level; its resistors and
  ground capacitors from the layout's SPEF (the flow's extraction, times
  1.12 at the slow corner and 0.88 at the fast, as the hand-off
  parasitics); every coupling capacitor tied to one ideal source that
  switches toward the asserting level, first as a 1 ps step and later as
  a ramp of 30 ps (slow) or 15 ps (fast). All neighbours switch together
  and at once, with no resistance of their own: a bound, not an estimate.
  No timing window and no slew of the layout was read.
- Each load is its own cell: a flop is clocked to the level opposite its
  reset value beforehand and must hold it; a buffer or an inverter drives
  its own net's capacitance lumped (without the pins beyond it).
- A net passes when no flop's output moves by more than half the supply
  and no buffer's or inverter's output glitch exceeds 0.1 of the supply.
  Where such an output exceeds it, the net is simulated again with that
  load's own net in full (wires, neighbours switching too, loads as
  cells), one level deeper each time, up to three levels; the deepest run
  judges it.
- Corners: slow (mos_ss, 1.08 V, 125 C) and fast (mos_ff, 1.32 V, -40 C).

2 Runs
======

.. list-table:: Runs of the reset-tree check
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - noise-base-1
     - ``make reset-noise REVISION=base NOISE_JOBS=10`` (build/ipe/13_final, base DEF sha256 eaa061ff...)
     - NOISE PASS: 2,629 nets simulated at both corners, 1,341 s on 10 jobs
   * - noise-fault-1
     - ``make reset-noise-fault NOISE_JOBS=4``: net29349 of the base with ten times its coupling
     - NOISE FAIL as required: 82 flops three levels down the tree lose their level at each corner; reset-noise-fault PASS
   * - noise-eco-1
     - ``make reset-noise REVISION=eco NOISE_JOBS=10`` (build/eco/5_final, DEF sha256 4c28bd2c...)
     - NOISE PASS: 2,629 nets at both corners, 1,290 s on 10 jobs
   * - noise-metal-1
     - ``make reset-noise REVISION=metal NOISE_JOBS=10`` (build/metal/final, DEF sha256 961d71a1...)
     - NOISE PASS: 2,629 nets at both corners, 1,292 s on 10 jobs

The runs were made from the working tree on 2026-12-24 with the script
that commit 6ec6913 holds but for one comment and two unused imports, which
that commit changed after the runs had started. They ran beside run
drc-extra-9, whose four rule groups took four cores (runs/drc_extra.rst,
section 8).

3 Results on the base
=====================

.. code-block:: text

   named net29349 at slow: coupled share 0.804, 37.42 fF; glitch 0.733 at the load pins, 0.008 after them
   named net29349 at fast: coupled share 0.804, 29.40 fF; glitch 0.700 at the load pins, 0.010 after them
   net33707 at slow: simulated with 1 levels of loads in full, 0.011 of the supply at the last outputs
   net10882 at slow: simulated with 1 levels of loads in full, 0.007 of the supply at the last outputs
   net617 at slow: simulated with 1 levels of loads in full, 0.067 of the supply at the last outputs
   worst after a load: net12539 at fast, 0.085 of the supply (glitch 0.643 at its load pins)
   NOISE PASS: 2629 reset-tree nets, 0 passed by charge sharing below 0.00, 2629 simulated at 2 corners;
       every register kept its level and every buffer's glitch stayed within 0.10 of the supply

- The named net dips by 0.733 of the supply at its receiver's input at
  the slow corner, more than the tool's 0.62, since the step here is
  ideal and its neighbours all switch at once. The glitch lasts some tens
  of picoseconds, and the receiving sg13g2_buf_2's output moves by 0.008
  of the supply.
- 848 of the 5,258 runs (net and corner) see a glitch of over half the
  supply at a load pin; the worst is net776 at 0.776 (slow). None of them
  passes the next cell: the worst output or register move of all runs is
  0.085 of the supply (net12539, fast, at the output of an inverter).
- Six runs (three nets, both corners) put an inverter's lumped output over
  0.1 (0.13 to 0.21 of the supply): with the inverter's own net and loads
  in full, the glitch one level down is 0.007 to 0.067.
- Margin on the named net: with three times its coupling the check still
  passes (0.017 one level down, a trial run in a scratch folder); with ten
  times it fails (noise-fault-1).

4 Results on the other revisions
================================

The saturation revision and release 1.2 keep the base's reset trees: the
same 2,629 nets by name (the saturation revision's added flops sit on
existing reset nets). Both passed with the base's figures to three decimals on the named
net and the worst cases: net29349 0.733 and 0.700 at the load pins, 0.008
and 0.010 after them; the same three nets judged one level deeper; worst
after a load 0.085 (net12539, fast). 847 runs of the saturation revision
and 848 of release 1.2 see over half the supply at a load pin. Against the base's table (read by a
comparison of the three nets.txt files), release 1.2's differs in 138 of
the 5,258 runs, by up to 0.132 of the supply at a load pin and 0.007
after it (net30222, slow), and the saturation revision's, whose ECO
routed 752 nets anew, in 823 runs, by up to 0.191 at a load pin and 0.008
after it (net30674, slow).

5 What the check does not cover
===============================

- It bounds the glitch with every neighbour switching at once, as a step,
  at the same supply; it reads no timing windows, so it cannot say how
  likely a glitch is, only that even the bound passes.
- The reset trees and, in section 6, the clock trees are simulated. Data
  nets are not: neither a glitch at a register's D nor a coupled change
  of delay is checked by it.
- The one flop whose D pin hangs on a reset-tree net is loaded but not
  judged, since a glitch at D acts only at a clock edge.
- Parasitics are the flow's extraction scaled to each corner, not the
  sign-off command's own files; pin capacitance is in the cells that the
  deck instantiates, not in the lumped loads, which makes those loads
  lighter than the layout's.
- A glitch that still passed the bound three levels down would fail the
  check rather than be followed further; no run needed more than one level.

6 The clock trees
=================

A glitch on a clock net between its edges can clock a register once too
often. ``make clock-noise`` (tests/noise/clock_noise.py, commit 61f97e3)
runs the same kind of simulation on every net of the clock trees, traced
back from the registers' and SRAMs' clock pins through buffers, inverters
and clock gates: 2,530 nets in the base. Each net is held high and low in
turn (its driver's input takes that level from the other one before the
run, so that clock gates latch their enable), and its neighbours switch
away from that level as a step and then as a ramp. Each register on the
net is reset beforehand with D high, so that a false edge raises its
output; a buffer, inverter or enabled clock gate drives its own net as in
section 1. A net fails when a register's output moves by more than half
the supply or a buffer's or gate's glitch exceeds 0.1 of the supply. The
kit has no transistor netlist of the SRAMs: their clock pins carry the
pin capacitance of the macro's slow view, and their glitch is reported,
not judged.

On a revision built on the base's database, only the clock-tree nets
whose driver, loads or parasitics differ from the base's, and the nets one
cell above them, are run (tests/noise/changed_nets.py); the rest are the
same circuits as in the base. The comparison lists 0 nets for the base
against itself.

.. list-table:: Runs of the clock-tree check
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - clock-noise-fault-1
     - ``make clock-noise-fault NOISE_JOBS=4``: clknet_leaf_156_clk of the base with sixty times its coupling
     - CLOCK NOISE FAIL as required: its registers take a false edge (20 items over the bound); clock-noise-fault PASS. With twenty times its coupling (a trial run) the net still passed, with 0.83 of the supply at the clock pins for too short a time to clock them.
   * - clock-noise-base-1
     - ``make clock-noise REVISION=base NOISE_JOBS=10``
     - CLOCK NOISE FAIL: 2,529 nets passed, 1 could not be simulated (below); 2,941 s on 10 jobs
   * - clock-noise-base-2
     - tests/noise/clock_noise.py of commit 61f97e3 with ``--only clknet_27_1_0_clk`` on the base
     - CLOCK NOISE PASS: that net, held high and low at both corners; 0.017 of the supply after its loads
   * - clock-noise-metal-1
     - ``make clock-noise REVISION=metal NOISE_JOBS=10``
     - CLOCK NOISE PASS: the 142 of 2,530 nets that differ from the base's; worst after a load 0.026 of the supply; 174 s on 10 jobs
   * - clock-noise-eco-1
     - ``make clock-noise REVISION=eco NOISE_JOBS=10``
     - CLOCK NOISE PASS: the 803 of 2,530 nets that differ from the base's; worst after a load 0.046, at a load pin 0.661, at an SRAM clock pin 0.224 (not judged); 692 s on 10 jobs

The runs ran beside run drc-extra-9, as those of section 2 did. Runs
clock-noise-fault-1 and clock-noise-base-1 were made with the script before commit 61f97e3,
which adds only the handling of the case below. One buffer of the base's
clock tree, tree_split_037613 (sg13g2_buf_8 on clknet_27_1_0_clk), drives
a net with no load and no wire (tree_split_037154), which the SPEF does
not list, and the script stopped on it for its parent net at each level
and corner. Commit 61f97e3 loads such an output with its own pin alone, and
clock-noise-base-2 ran that parent net again. Every other net's result of
clock-noise-base-1 stands, since the change touches no other deck; no make
clock-noise of the whole base has run with the committed script. The
buffer stands in all three revisions: the tree builder left it behind, it
costs its own switching power and a little load on clknet_27_1_0_clk, and
it is listed in the integration guide (section 10).

.. code-block:: text

   worst after a load: clknet_36_13_0_clk held 1 at slow, 0.068 of the supply (glitch 0.591 at its load pins)
   worst at a load pin: clknet_43_26__f_clk held 1 at slow, 0.663 of the supply
   SRAM clock pins, not judged: worst glitch 0.262 of the supply at u_line_r1_h0.u_sram/A_CLK (sram_clock_2_out, held 1, slow)

No clock net needed a level of its loads in full: no buffer's or gate's
lumped output passed 0.1 of the supply, and no register took a false edge.
56 of the 10,116 runs see over half the supply at a load pin, far fewer
than on the reset trees, whose drivers are weaker. The glitch at the SRAMs'
clock pins, up to 0.262 of the supply, is not judged: the macros' input
stage is not in the kit, so the check does not cover them.


Runs on the layouts of commit 36e9bef
=====================================

Commit 1d1619e splits the scan enable's overloaded nets in the routed ECO
stage (runs/scan_enable_timing.rst), so the layouts of every revision
changed from that stage on (base DEF 95b1a5fd..., release 1.2
4610652f..., saturation revision 136d7023...). Both checks were run again
on them with the committed scripts, while the extra DRC run drc-extra-10
ran beside them on two cores.

.. list-table:: Runs on the present layouts
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - noise-base-2
     - ``make reset-noise REVISION=base NOISE_JOBS=7``
     - NOISE PASS on 2,629 nets; net29349 0.705 (slow) and 0.672 (fast) of the supply at its load pins, 0.008 and 0.009 after them; worst after a load net12539 at fast, 0.083; 1,265 s
   * - noise-metal-2
     - ``make reset-noise REVISION=metal NOISE_JOBS=4``
     - NOISE PASS on 2,629 nets; the same figures as the base; 2,402 s
   * - noise-eco-2
     - ``make reset-noise REVISION=eco NOISE_JOBS=4``
     - NOISE PASS on 2,629 nets; net29349 as the base; worst after a load net12539 at fast, 0.082; 2,418 s
   * - clock-noise-base-3
     - ``make clock-noise REVISION=base NOISE_JOBS=11``
     - CLOCK NOISE PASS on 2,532 nets (two more split nets than before), held high and low at both corners; worst after a load clknet_36_13_0_clk, 0.068 of the supply; at a load pin 0.651; at an SRAM clock pin 0.261 (not judged); 1,899 s
   * - clock-noise-metal-2
     - ``make clock-noise REVISION=metal NOISE_JOBS=6``
     - CLOCK NOISE PASS on the 142 nets that differ from the base's; worst after a load 0.026; 300 s
   * - clock-noise-eco-2
     - ``make clock-noise REVISION=eco NOISE_JOBS=6``
     - CLOCK NOISE PASS on the 822 nets that differ from the base's; worst after a load 0.046; at a load pin 0.652; at an SRAM clock pin 0.224 (not judged); 835 s

The base run is the first whole clock-noise run of the base with the
committed script, and it simulated the loadless buffer's parent net
without a stop. The faults (noise-fault-1, clock-noise-fault-1) were not
run again on these layouts.
