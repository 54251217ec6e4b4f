.. ===========================================================================
.. base_closure.rst : whole sign-off runs of the base revision
.. ===========================================================================

=======================================================
Run record: closure of the base revision (full-3 to -5)
=======================================================

Run full-3 was ``make signoff`` from a clean checkout of commit 15dd626
(eight threads, empty build folder), the first whole sign-off on the
layout of full-2. Runs full-4 and full-5 followed the fixes below.

1 First whole run (full-3)
==========================

The sign-off ended SIGNOFF OPEN with 27 checks passed and two open, both on
the pending list. The project's clock report, pin check, scan flush and
four-state reset run passed. The crossing proof failed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 206 s
   PASS  clocks       16 of 16 items passed, 307 s
   PASS  ir           2 of 2 items passed, 836 s
   PASS  lvs          12 of 12 items passed, 1126 s
   OPEN  drc          2 of 3 items passed, 1800 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN ipe (not signed off): 27 passed; open: drc, record
   crossing safety: PASS 0 24
   crossing delivery: NO RESULT
   crossing cover: PASS 0 72

Setup slack was +0.432 ns (slow corner), hold slack +0.195 ns (slow),
+0.093 ns (typical) and +0.009 ns (fast). Port skew was 0.412 ns against
0.5, static IR drop 0.03% (VDD) and 0.02% (VSS) at 52.3 mW.

The DRC item that did not pass was the kit's extra rules. Their processes
were stopped after 17 minutes in favour of the separate attempt of
section 3, which gives them three times the time-out on fewer busy cores.

2 Classes and fixes
===================

2.1 Timing: hold room for the saturation revision
-------------------------------------------------

The worst hold paths at the fast corner all ran from the line-buffer read
capture registers into the neighbour-sum unit:

.. code-block:: text

   0.0088  u_line_r1_h0.rdata[52]$_DFF_P_ -> u_neighbor_sum.own_3[50]$_DFF_PN0_
   0.0279  u_neighbor_sum.far_0[54]$_DFF_PN0_ -> u_neighbor_sum.near_0[61]$_DFF_PN0_
   0.0287  u_line_r1_h0.rdata[47]$_DFF_P_ -> u_neighbor_sum.own_2[36]$_DFF_PN0_

The routed repair held hold to a 30 ps margin on its own extraction, which
reads the nominal RC at both corners. The sign-off times the fast corner
with the minimum RC (0.88 times the capacitance), and read hold about 40 ps
lower on these short paths. The saturation revision adds flops to existing
clock leaves and reroutes some 700 nets with the tree frozen. A flop's
clock pin adds about 3 fF to a leaf net, which delays that leaf by about
10 ps at the fast corner, and the rerouted nets change by a few
picoseconds. The routed repair's hold margin was therefore raised from
0.03 to 0.10 ns, so that the sign-off keeps about 0.1 ns at the fast corner,
several times what the revision can take.

.. list-table:: Sign-off slack before and after (ns)
   :header-rows: 1

   * - Figure
     - full-3 (15dd626)
     - full-4 (a719c2a)
   * - Setup, slow corner
     - +0.432
     - +0.430
   * - Hold, slow corner
     - +0.195
     - +0.405
   * - Hold, typical corner
     - +0.093
     - +0.232
   * - Hold, fast corner
     - +0.009
     - +0.121

Setup kept 0.43 ns at the slow corner, over 4% of the period, which the
revision's added loads on the sample macros' read pins (four full-scale
checks of 3 or 6 samples each) cannot use up. Full-4 ran the slack,
electrical, clocks, routing and antenna groups, and all passed.

2.2 Clocks: insertion delay and the trunk
-----------------------------------------

The ``clk`` tree's register arrivals at the slow corner span 3.22 to
3.73 ns (mean 3.39 ns, ``make clock-report``), and 1.39 to 1.60 ns at the
fast corner. The path to the latest register shows where the delay comes
from (slow corner, late arrivals with the 5% derate):

.. list-table:: Latest register's clock path, slow corner
   :header-rows: 1

   * - Section
     - Stages
     - Arrival at its end (ns)
   * - West pin to the trunk's fork near x = 1,630 um
     - 12 inverters (mostly sg13g2_inv_8, about 150 um apart)
     - 0.65
   * - Fork to the neighbour-sum clock gate at (1,405, 533) um
     - 10 buffers and inverters
     - 1.60
   * - Gate to the register at (738, 537) um
     - 26 stages, most with a fanout of one, within about 250 um
     - 3.92

The gated neighbour-sum subtree sets the insertion delay. Its sinks spread
over the three line-buffer columns, and the tree builder balances them
through long single-fanout chains. Every other branch is padded to match it,
for example the moment unit's registers at 3.38 ns through their own gate.
A shorter trunk, with the clock entering near the middle of the north edge,
would remove most of the 0.65 ns from the west pin to the fork, about 0.5 ns
at the slow corner and 0.2 ns at the fast, and leave the skew as it is.
The block closes with the present tree, with port skew at 0.41 ns against
0.5 and the SRAM clock leads within their window, so the tree and the pins
were not changed. The figures stand in the integration notes, since the
chip's tree must balance against them.

2.3 DRC: the kit's extra rules
------------------------------

See section 3.

2.4 Function: the crossing proof
--------------------------------

In full-3 the delivery task stopped at once with a disk I/O error from
the status database that the three tasks of one proof file share when they
start together. Each task now runs in a folder of its own. Run by itself
beside the DRC attempt and other jobs (load about 10), the delivery task
then reached its 60-minute limit undecided. ``make signoff`` now starts the
proof beside the sign-off runs, and in full-5 all three tasks passed, the
delivery task in 2,376 s. The formal_delivery row was removed from
signoff/pending. An induction attempt outside the flow (``smtbmc`` to a
depth of 40) found no counterexample in its base case, but its induction
step failed, since the property is not inductive without strengthening
invariants; it was not pursued.

2.5 Record
----------

The record row of runs/signoff.csv is written by the whole run of full-5,
which runs with ``--record``.

3 DRC attempt with the extra rules
==================================

The configuration signoff/ipe_drc_extra.toml is the base configuration with
every tool's time-out tripled (``patience = 3``). It ran ``--only drc`` on
the GDS of full-4 with five jobs, from 16:22, with its own output folder.
The command splits the extra rules into six groups, each on one core.

.. list-table:: DRC groups on the base GDS
   :header-rows: 1

   * - Group
     - Rules
     - Time
     - Markers
   * - main rules, front and back end
     - the kit's main deck
     - about 8 minutes each
     - 0
   * - wells
     - well and buried-layer tables
     - about 30 minutes
     - 0
   * - extra 1, 2, 3, 5
     - extra rules, among them LU.d and the TopMetal2 slots
     - 9 to 21 minutes
     - 0
   * - extra 0
     - 181 front-end rules (NW, PWB, NBL, Act, Gat, pSD, Sal, Cnt and more)
     - 155 minutes
     - 0
   * - extra 4
     - latch-up rules LU.c and LU.c1
     - 276 minutes
     - 0

.. code-block:: text

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   KLayout DRC run for maximum ruleSet completed in 16547.64 seconds
   PASS  drc          3 of 3 items passed, 17092 s

The whole attempt took 285 minutes and passed with no marker. The
decision on the whole runs had to be taken after 90 minutes, when the
front-end and latch-up groups were still running, so that those runs could
start. The sign-off is therefore configured as the command provides for
IHP blocks of over 10,000 cells (``[decks] extra_rules = false`` in
signoff/ipe_common.toml), which is the scope of its release. The extra
rules are not part of the whole runs full-5 and full-6. They pass on the
base layout by this attempt, whose GDS was streamed from the same DEF as
full-5's (same checksum), and they have not been run on the saturation
revision's GDS. This is not a waiver.

4 Whole run full-5
==================

Run full-5 was ``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of commit fbe6479, with eight threads and an empty home folder. It built
both revisions from synthesis to GDS, ran the whole sign-off on each and
then the project's own checks. The base revision's layout is that of
full-4.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 195 s
         recovery/func/slow_1p08V_125C  0.42984 ns, rst_n to u_moments.s3_square_base[20]$_DFF_PN0_/RESET_B
         setup/func/slow_1p08V_125C     0.67789 ns
         hold/func/fast_1p32V_m40C      0.12141 ns
   PASS  clocks       16 of 16 items passed, 330 s
         port_skew/func/slow_1p08V_125C/clk: 0.3943 ns (at most 0.5)
   PASS  ir           2 of 2 items passed, 892 s
         drop/VDD  0.027917 % (at most 2), 0.335 mV
         drop/VSS  0.023 % (at most 2), 0.276 mV
   PASS  lvs          12 of 12 items passed, 1114 s
   PASS  drc          3 of 3 items passed, 1234 s
         note: the kit's extra rules were not run: decks.extra_rules is
         false in a design of over 10,000 cells
   SIGNOFF PASS ipe: 28 passed; not applicable: lock, frozen, rebuilt,
   levels, faults, record

The record check wrote 16 figures to runs/signoff.csv, which is committed
from this run. The lock check is not applicable in a clone without the
locked folder; ``make ci`` runs it in the working tree. The own checks
passed: clock report at both corners, pin check (236 pins), views and
their check, scan flush through all eight chains (6,897 flops), the
four-state reset run on the final netlist, and the crossing proof
(safety 19 s, delivery 2,376 s, cover 57 s). The saturation revision's
part of the run is recorded in runs/eco_saturation.rst.

.. list-table:: Base revision, full-3 against full-5
   :header-rows: 1

   * - Figure
     - full-3
     - full-5
   * - Verdict
     - SIGNOFF OPEN (drc, record)
     - SIGNOFF PASS
   * - Setup, slow / typical / fast (ns)
     - +0.432 / +2.193 / +3.198
     - +0.430 / +2.193 / +3.198
   * - Hold, slow / typical / fast (ns)
     - +0.195 / +0.093 / +0.009
     - +0.405 / +0.232 / +0.121
   * - Port skew, clk, slow (ns)
     - 0.412
     - 0.394
   * - IR drop, VDD / VSS
     - 0.027% / 0.02%
     - 0.028% / 0.023%
   * - DRC markers, main rules
     - 0
     - 0
   * - Crossing proof
     - delivery stopped (status database)
     - all three tasks pass


4.1 Confirmation run full-6
---------------------------

``make signoff`` ran again from a clean clone of commit 95ee54f, which
differs from fbe6479 in documents, the run record, the pending list and
CI's check list only. Both layouts and every sign-off figure came out the
same, and the record check, now comparing with runs/signoff.csv, passed.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ipe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS ipe_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   crossing safety: PASS 0 22
   crossing delivery: NO RESULT
   crossing cover: PASS 0 55

Every own check passed except the crossing proof's delivery task, which
reached its 60-minute limit undecided (``abc pdr`` at frame 47 after
1,578 s of its own time at 20:03). The same task on the same RTL and proof
passed in 2,376 s in full-5, so its run time lies near the limit. The limit
was raised to two hours and the item listed in signoff/pending. No whole
run has used the new limit. One ``make formal`` with it on commit 33f6cb8,
started at 20:17 beside the DRC attempt, was stopped undecided after
56 minutes when the session ended.

5 Not run
=========

- The kit's extra DRC rules on the saturation revision's GDS.
- No shorter clock trunk was tried; its gain in section 2.2 is an estimate
  from the stage delays of the present tree.
- The attempt of section 3 ran on the GDS of full-4, which full-5 rebuilt
  identically (same DEF checksum), not on a GDS of full-5's own.
