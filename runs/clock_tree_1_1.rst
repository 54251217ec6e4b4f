.. ===========================================================================
.. clock_tree_1_1.rst : why the 1.1 clock tree comes later than 1.0's
.. ===========================================================================

==========================================================
Run record: the later clock tree of release 1.1
==========================================================

The clk tree of the 1.1 base reaches its registers about 0.8 ns later than
1.0's. Global placement is the same in both releases (4_global.def, sha256
f38e408d...), so the difference arises from the spare stage on. The runs
below rebuilt the stages from the spare stage to the tree stage and its
repair in a clone of commit 749f8ff, with four threads, after the stages up
to global placement had been copied from the release build once their input
sums matched. The spare groups were chosen with the make variable SPARES of
section 5.

Unless a row says otherwise, an arrival is the tree stage's own figure: the
late arrival at register clock pins at the slow corner, with the 5% derate,
on placement estimates, after the SRAM taps (the line ``SRAM clock lead at
the slow corner ... (mean register X ns)`` of 7_cts.log). The clock report
of the final layouts takes each arrival midway between early and late on
extracted parasitics, which gives lower figures, so the two kinds are not
compared with each other.

1 Cause
=======

Without spare groups the tree returns to 1.0's. In run cts-nospare-2 the
spare stage makes no cell, and the stitched and detailed placements are
bit-identical to those of a rebuild of 1.0 (commit 9215a6a): 5_stitch.def
sha256 d4584b4f..., 6_detail.def 4cc6e8cc.... The tree then has 1.0's
straight trunk of sg13g2_inv_8 along y = 1,085 um, and its mean register
arrival is 3.613 ns against 1.0's 3.548 ns. The tree stage's only other
input that differs from 1.0 is the leaf cluster of 7 instead of 8, which
was not run apart.

The spare cells act on the tree by standing in the rows when it is built,
not through the design's own cells that they displaced. The 1.1 placement
with all 418 spare cells deleted before the tree stage (cts-nospare-12)
gives 3.278 ns and a 1.0-like trunk, although 5,404 of its 6,897 registers
stand elsewhere than in cts-nospare-2 (mean 4.1 um, at most 168 um, moved
by the detailed placement around the groups and its repair). The placement
of cts-nospare-2 with the 418 spare cells added, unconnected and fixed at
their 1.1 places (cts-nospare-13), gives 4.079 ns and the southward trunk.
Neither the spare flops as sinks, nor the tie cells, nor the moved
registers are therefore the cause. Run cts-nospare-1 (Run record: spare
cells and clock-leaf room (1.1), section 2) took only the spare flops off
the clock and left every spare cell standing, which is why its tree stayed
late, and the conclusion drawn there, that the moved cells of the design
are the cause, does not hold.

No single group is the cause either. Each group alone moves the mean
arrival by -0.26 to +1.26 ns (section 2), and one spare inverter alone,
added at the place of spare_neighbor_w1_inv_1_0 (1,352.6, 344.0 um), gives
4.906 ns, while the same cell at three other spare places changes nothing
(3.612 ns). The tree builder flips between an early and a late solution on
a change of one cell. The three channel A groups each gave a late tree
(4.06 to 4.87 ns), and the region groups gave 3.36 to 3.81 ns, but with
six trials this is not shown to be more than chance.

The added delay lies between the clk pin and the five clock gates, behind
which 5,473 of the 6,704 clk registers stand. In the five trees traced
gate by gate (1.0, 1.1, cts-nospare-2, -11 and -17), the subtrees below the
gates take 1.1 to 2.1 ns. The neighbour-sum gate's subtree, which sets the
insertion delay, takes 1.648 ns in 1.1 against 2.083 ns in 1.0, but the
gate itself is reached at 2.706 ns against 1.461 ns. The late trees have a
trunk of mostly sg13g2_inv_1 and sg13g2_inv_2 at 0.10 to 0.30 ns a stage,
against 0.05 ns for sg13g2_inv_8. The southward bend to a fork near
y = 640 um is not the cost itself: cts-nospare-5 has its fork there at
3.706 ns, and cts-nospare-4 has it at 1.0's place at 4.055 ns.

Why the tree builder chooses the slower top was not found. Restricting it
to buffers and inverters of drive 4 to 16 made every tree later (runs
cts-cells-1 to -4, 4.38 to 4.86 ns). A buffer distance of 180 um instead of
the 151.2 um that it takes from the setting of 120 um gave 3.122 ns on the
1.1 placement and 3.27 to 3.73 ns on three others (runs ``cts-distance-*``).

2 Runs
======

Each run below names the command that made it. Runs cts-nospare-2 to -11
and cts-spare-all-1 ran ``make cts SPARES=... NUM_THREADS=4`` in the clone.
Runs cts-nospare-12 to -17 edited a detailed placement in a session of the
place-and-route tool and then ran flow/cts.tcl on it with the Makefile's
environment. The edit was a short script that is not kept in the
repository: it deleted the spare cells and their tie nets and joined the
scan chains across the deleted spare flops, or it added copies of spare
cells from the 1.1 DEF, with no connection, placed and fixed. Runs
``cts-cells-*`` and ``cts-distance-*`` ran a copy of flow/cts.tcl whose clk
tree command had ``-buf_list`` or ``-distance_between_buffers`` added.

.. list-table:: Runs, with the tree stage's mean register arrival at the slow corner
   :header-rows: 1
   :widths: 18 40 10 20 12

   * - Run
     - Command or change
     - Mean (ns)
     - First fork (um)
     - Neighbour-sum gate (ns)
   * - cts-nospare-2
     - ``SPARES=none``
     - 3.613
     - (1,687.7, 1,028.2)
     - 1.688
   * - cts-nospare-3
     - ``SPARES="sample_w0 sample_w1 sample_w2"``
     - 4.215
     - (1,652.2, 642.6)
     - 2.550
   * - cts-nospare-4
     - ``SPARES=sample_w0``
     - 4.055
     - (1,645.4, 1,084.9)
     - 2.124
   * - cts-nospare-5
     - the eight groups other than channel A's
     - 3.706
     - (1,630.1, 650.2)
     - 1.830
   * - cts-nospare-6
     - ``SPARES=ahb`` (hclk only)
     - 3.579
     - (1,712.6, 907.2)
     - 1.858
   * - cts-nospare-7
     - ``SPARES=none`` again, after other runs
     - 3.613
     - as cts-nospare-2
     - 1.688
   * - cts-nospare-8
     - ``SPARES=sample_w1``
     - 4.518
     - (1,644.5, 635.0)
     - 2.676
   * - cts-nospare-9
     - ``SPARES=sample_w2``
     - 4.868
     - (1,595.0, 650.2)
     - 2.966
   * - cts-nospare-10
     - ``SPARES=cleaning``
     - 3.814
     - (1,485.1, 638.8)
     - 2.122
   * - cts-nospare-11
     - ``SPARES=neighbor_w0``
     - 3.356
     - (1,655.5, 1,084.9)
     - 1.536
   * - cts-spare-all-1
     - ``SPARES=all``: 4_spare.def to 8_repair.def identical to the release
       build
     - 4.375
     - (1,391.5, 642.6)
     - 2.706
   * - cts-nospare-12
     - 1.1 placement, all spare cells deleted
     - 3.278
     - (1,654.1, 1,084.9)
     - 1.530
   * - cts-nospare-13
     - cts-nospare-2 placement, the 418 spare cells added unconnected
     - 4.079
     - (1,684.3, 650.2)
     - 2.414
   * - cts-nospare-14 to -16
     - cts-nospare-2 placement, one spare inverter added at the place of
       spare_ahb_inv_1_0, spare_sample_w2_inv_1_0 or
       spare_sample_w0_inv_1_0
     - 3.612
     - as cts-nospare-2
     - 1.682
   * - cts-nospare-17
     - the same at the place of spare_neighbor_w1_inv_1_0
     - 4.906
     - (1,681.0, 646.4)
     - 3.111
   * - cts-cells-1 to -4
     - ``-buf_list`` of sg13g2_inv and sg13g2_buf of drive 4, 8 and 16, on
       the 1.1, cts-nospare-17, -2 and -9 placements
     - 4.859, 4.379, 4.457, 4.504
     - not traced
     - not traced
   * - cts-distance-ipe-160, -180, -200
     - ``-distance_between_buffers`` 160, 180 and 200 um on the 1.1
       placement
     - 3.936, 3.122, 3.692
     - at 180: (1,709.3, 1,050.8)
     - at 180: 1.706
   * - cts-distance-none-160, -180, -200
     - the same on the cts-nospare-2 placement
     - 3.656, 3.269, 3.401
     - not traced
     - not traced
   * - cts-distance-nospare-9-180, -17-180
     - 180 um on the cts-nospare-9 and -17 placements
     - 3.725, 3.288
     - not traced
     - not traced

Runs cts-nospare-7 and cts-spare-all-1 show that the stages are
repeatable: the first gives exactly the figures of cts-nospare-2, and the
second gives DEFs identical to those of the release build made with eight
threads. The no-spare layout was also taken through routing with ``make
final SPARES=none NUM_THREADS=4`` (run cts-nospare-2-final). Its final
stage stopped on the spare check, as it must for a layout without spares:

.. code-block:: text

   check_spares: FAIL spare_ahb_sdfrbpq_1_3 is missing
   check_spares: 330 faults
   Error: finish.tcl, 53 finish: spare cells are not as the spare stage left them

3 Before and after
==================

The table sets 1.0 (the rebuild of commit 9215a6a up to the tree stage),
the 1.1 release build and run cts-nospare-2 side by side. The trunk figures
come from the tree stage's DEF. The last two rows come from
flow/report_clocks.tcl at the slow corner on the routed layouts with their
extracted parasitics: 1.0's from the closure record of the base revision
(section 2.2), 1.1's from
13_final.odb, and cts-nospare-2's from 12_fill.odb with the parasitics that
its final stage wrote before the spare check stopped it.

.. list-table:: clk tree, 1.0, 1.1 and 1.1 without spare groups
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.0
     - 1.1
     - cts-nospare-2
   * - Mean register arrival, tree stage
     - 3.548 ns
     - 4.375 ns
     - 3.613 ns
   * - Latest register arrival, tree stage
     - 3.678 ns
     - 4.530 ns
     - 3.807 ns
   * - Register span (latest less earliest), tree stage
     - 0.188 ns
     - 0.228 ns
     - 0.274 ns
   * - Registers apart over all ways and edges, derates included (tree
       builder's report)
     - 0.416 ns
     - 0.485 ns
     - 0.424 ns
   * - First fork
     - (1,624.3, 1,084.9) um, 12th trunk cell
     - (1,391.5, 642.6) um, 13th trunk cell
     - (1,687.7, 1,028.2) um, 13th trunk cell
   * - Arrival at the first fork
     - 0.663 ns
     - 1.555 ns
     - 0.777 ns
   * - Arrival at the neighbour-sum clock gate
     - 1.461 ns
     - 2.706 ns
     - 1.688 ns
   * - clk tree cells made by the tree builder
     - 2,577
     - 2,390
     - 2,459
   * - Mean register arrival after the tree repair stage
     - not run
     - 4.378 ns
     - 3.614 ns
   * - Setup and hold slack after the tree repair stage
     - not run
     - +0.670, +0.100 ns
     - +0.528, +0.100 ns
   * - Mean register arrival, routed layout, clock report
     - 3.39 ns
     - 4.185 ns
     - 3.470 ns
   * - Register arrival span, routed layout, clock report
     - 3.22 to 3.73 ns
     - 4.056 to 4.639 ns
     - 3.244 to 4.131 ns

4 What a later base release would change
========================================

The base layers of release 1.2 are frozen, so its tree stays as it is. Its
port skew (0.424 ns against 0.5) and every port budget are met. A later
base release would keep the spare groups and make the tree's insertion
delay a chosen result rather than a chance one:

* The tree stage builds the clk tree with a few buffer distances (for
  example 151, 180 and 200 um) and keeps the tree with the earliest mean
  register arrival whose skew is within its limit. One build of the clk tree
  took 15 to 45 s here. A single fixed distance of 180 um helped on all four
  placements tried here, but the spread of sections 1 and 2 makes a fixed
  value as fragile as the present one.
* The tree stage stops when the mean register arrival exceeds a limit (for
  example 3.8 ns by its own estimate), so that a late tree is seen when it
  is built and not at sign-off.
* The clock enters at the middle of the north edge, as the closure record of
  the base revision (section 2.2) proposes, which shortens the trunk in
  which the late solutions lose their time.

Each change moves the SRAM taps, the port budgets that follow the mean
register arrival, and hold, so the whole sign-off would run again.

5 The spare switch
==================

The make variable SPARES chooses the spare groups that the spare stage
makes: ``all`` (the default and the release), ``none``, or a list of group
names. Any other choice than all is written into the spare stage's input
sum, so the folder is rebuilt from the spare stage when the choice
changes, and an unknown name stops the stage (``spares: no group
sampel_w1``). The final stage rejects a layout without every group, as
shown in section 2. Run cts-nospare-2 can be made again from a checkout
with:

.. code-block:: text

   make cts SPARES=none BUILD=build/ipe_nospare NUM_THREADS=4

which also redoes synthesis and the stages before the spare stage in the
new folder. This command was not run as such, since the runs here used the
copied stages. A separate rebuild of commit 9215a6a gave the same netlist
and global placement as the release build (same checksums), and runs
cts-nospare-7 and cts-spare-all-1 found the later stages repeatable.

6 Not done
==========

* No sign-off ran on a layout without spares or with another buffer
  distance, so their port skew and fast-corner hold are not known. The
  buffer distance trials stopped at the tree stage, before repair.
* The 65 ps between cts-nospare-2 and 1.0 at the tree stage was not split
  between the leaf cluster size and anything else.
* The routed no-spare layout has a register span of 0.89 ns by the clock
  report against 0.58 ns in 1.1, and its tree stage had 0.27 ns. Where the
  routing stages widen it was not looked into.
* Why the tree builder builds a slow top on some placements stays
  unexplained. Only its outcome was measured.
