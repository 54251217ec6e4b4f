.. ===========================================================================
.. spare_cells.rst : spare groups and clock-leaf room in the 1.1 base
.. ===========================================================================

===================================================
Run record: spare cells and clock-leaf room (1.1)
===================================================

Release 1.1 adds spare-cell groups and free clock loads to the base layout,
so that a later fix can be made in the metal layers alone (floorplan,
section 8). Four runs led to the layouts that release 1.1 ships. Each was
built with eight threads from synthesis, and the saturation revision was
rebuilt on each by its own scripts. Slack in the table is the flow's own,
from the final stage's log, except where sign-off is named.

1 Runs
======

.. list-table:: Runs of the spare groups and the saturation ECO on them
   :header-rows: 1
   :widths: 10 36 18 36

   * - Run
     - Change
     - Base (flow)
     - Saturation ECO on it
   * - spare-1
     - 11 groups, channel A groups in the middle of all read pins of a
       column; leaf clusters of 7
     - setup +0.840, hold +0.135 ns; mean register clock 3.45 ns
     - 227 cells added, 0 moved, +0.837 / +0.135 ns; full-scale flags on
       leaves 243 to 288 um away
   * - spare-2
     - channel A groups beside the unread read pins, where the base layout
       of release 1.1 stands from here on; the ECO takes the
       nearest leaf among its unit's and the same root's
     - setup +0.713, hold +0.123 ns; mean register clock 4.39 ns
     - 264 cells added (over 250), recovery miss of -0.100 ns
   * - spare-3
     - the ECO takes its unit's nearest leaf within 150 um, else the
       nearest leaf of the same root
     - as spare-2 (same DEF)
     - 240 cells added, 0 moved, +0.369 / +0.120 ns; flags on leaves 78
       to 93 um away; port skew 1.07 ns at sign-off (limit 0.5)
   * - spare-4
     - the ECO's registers no longer join a clock gate's net
     - as spare-2 (same DEF)
     - 234 cells added, 0 moved, +0.712 / +0.123 ns; flags on leaves 78
       to 93 um away

spare-1 showed why the flags found no near leaf. Their aims lie at the
unread read pins (samples 0 to 2 of column 0, 13 to 15 of column 2), where
the base has no register and so no leaf at all: no leaf with a free load
lay within 50 um of any of the four aims. Groups in the middle of all read
pins, 210 um from those pins, did not change that. spare-2 moved the
channel A groups of columns 0 and 2 beside the unread pins, so that their
spare flops bring leaves there. The ECO's first rule still took the
nearest leaf of the flag's own unit, the read-capture leaves 243 um and
more away, since the capture registers stand in a packed row with no free
sites around them. Taking the nearest leaf of the same root instead brought
the flags within 93 um, but also moved the saturated count's registers
onto an earlier leaf (3.03 ns against about 3.4 ns), where the reset's
recovery check failed:

.. code-block:: text

   Endpoint: saturated_count[8]$_DFFE_PN0P_ (recovery check against rising-edge clock clk)
                            3.030   12.463   clock network delay (propagated)
                                    -0.100   slack (VIOLATED)

spare-3 keeps a register on its unit's leaves, whose clock arrival its
paths were timed with, where one lies within 150 um, and only otherwise
takes the nearest leaf of the same root. The four flags kept their near
leaves, but two count registers joined the net that clocks the parameter
unit's clock gate, which the tree brings 1.1 ns ahead of the registers.
They drive record ports, so sign-off's port skew check failed (``signoff
run signoff/ipe_eco.toml --only slack,electrical,clocks,frozen,goals``):

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/clk: 1.07 ns (at most 0.5),
        saturated_count[9]$_DFFE_PN0P_/CLK at 3.308, mean 4.378

spare-4 leaves clock gates' nets out of the leaves that a new register may
join. The count registers then joined register leaves, among them the
spare flops' leaf of group parameters.

2 Sign-off figures of spare-3
=============================

The whole sign-off of release 1.1 is recorded in runs/runs.csv and the
README. Before it, ``signoff run signoff/ipe.toml --only
slack,electrical,clocks,routing,antenna`` on the spare-3 base gave a pass
on all five groups. The table sets it beside release 1.0 (run full-5).

.. list-table:: Base layout, release 1.0 against spare-3
   :header-rows: 1

   * - Figure
     - 1.0 (full-5)
     - spare-3
   * - Setup slack, slow corner
     - +0.430 ns
     - +0.452 ns
   * - Hold slack, fast corner
     - +0.121 ns
     - +0.116 ns
   * - Port skew, clk, slow corner
     - 0.394 ns
     - 0.424 ns (limit 0.5)
   * - Mean register clock arrival, slow corner
     - 3.39 ns
     - 4.37 ns
   * - Clock tree buffers of clk at the tree stage
     - 2,577
     - 2,390
   * - Global route, overflow of the first routes
     - 11,773 tracks
     - 14,047 tracks
   * - Global route, overflow at the end
     - 0
     - 0
   * - Static IR drop, VDD and VSS (run full-7 for 1.1)
     - 0.028%, 0.023% at 52.5 mW
     - 0.032%, 0.025% at 53.2 mW
   * - Design area in the final stage (macros included)
     - 2,866,113 um2
     - 2,877,884 um2

Setup and the end of global routing are as good as in 1.0. Hold at the fast
corner is 5 ps lower, so about 0.1 ns stays for a change, as in 1.0. The
first routes overflow 19% more, from the spare groups in the channels, and
the router cleared them as before. The static drop rose by 0.004 points on
VDD and 0.002 on VSS, with 0.7 mW (1.4%) more power on the workload; its
worst VDD point is now an input buffer at the west edge beside the clock
entry (12.9, 1133.8 um), and its worst VSS point a trunk inverter of the
clock tree. The run does not split the added power between the spare
flops, their tie cells and the changed tree. Both rails stay under 2% by
a factor of over 60.

The clock tree came out about 1 ns later at the slow corner. flow/clock_path.py
prints the path from the clk port to a register as a DEF draws it. To
u_window_sum.window[2][12] it gives 46 cells on 1.0's tree stage (the build
of commit 9215a6a) and 51 on spare-3's:

.. code-block:: text

   python3 flow/clock_path.py build/ipe/7_cts.def 'u_window_sum.window\[2\]\[12\]$_DFF_PN0_'

.. list-table:: The trunk of the clk tree, from the tree stage's DEF
   :header-rows: 1

   * - Figure
     - 1.0
     - spare-3
   * - First fork
     - after 11 inverters, at the twelfth, (1,624.3, 1,084.9) um
     - after 12 inverters, at the thirteenth stage, (1,391.5, 642.6) um
   * - Way of the trunk
     - straight east along y = 1,085 um
     - east to x = 805 um, south to y = 643 um, east again
   * - Trunk inverters
     - all sg13g2_inv_8
     - 9 of 12 sg13g2_inv_1 or sg13g2_inv_2
   * - From the fork to the window-sum gate
     - east and south, 19 cells with the gate; 15 below it
     - back west to x = 876 um, north, then east, 25 cells with the
       gate; 13 below it

The top of the tree moved: its first fork lies 442 um further south and
233 um further west, and the trunk bends through the channel west of the
middle column on its way there, with smaller inverters at 0.10 to 0.15 ns
each against 0.05 ns (report_checks with the expanded clock path to the
same register on both tree stages). spare-1, whose channel A groups stood
in the middle of the read pins, had a mean register clock of 3.45 ns with
the same settings, so the later tree came with moving those groups beside
the unread read pins; group sample_w0 now stands 213 um from the clk pin
(x = 202 to 241 um, y = 1,149 to 1,168 um), but on neither trunk's way.
The spare flops as sinks are not the cause: the tree stage run again on
spare-3's placement with the 44 spare flops' clock pins taken off the
clock net (run cts-nospare-1, four threads) gave a mean register clock of
4.29 ns against 4.35 ns with them, and the same southward trunk. The
change therefore lies in where the design's own registers and gates were
placed around the moved groups. Why the tree builder then roots the tree
further south and sizes the trunk down was not found. The port skew grew by 30 ps with it and stays
within its limit, and every port budget is met. The later tree was seen
after the extra DRC rules had been started on this layout, which take five
hours, so the tree was not built again for this release.

3 Spare check
=============

The final stage's spare check fails on a bad layout. On the spare-3 final
database, with one spare removed, one spare's input taken off its tie net
and one spare's placement released, it reported:

.. code-block:: text

   check_spares: FAIL spare_cleaning_xor2_1_1 is missing
   check_spares: FAIL spare_moments_nand2_1_0/A is not on a tie cell of its group
   check_spares: FAIL spare_ahb_inv_1_2 is PLACED, not fixed
   check_spares: 3 faults

4 Not done
==========

No metal-only change has yet been made with the spares, so the procedure of
the floorplan's section 8.3 is written but not exercised. The tree was not
rebuilt to recover the 1 ns of insertion delay (section 2).
