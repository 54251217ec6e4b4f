.. ===========================================================================
.. release_1_2.rst : sign-off runs of release 1.2
.. ===========================================================================

===========================================
Run record: sign-off runs of release 1.2
===========================================

Release 1.2 was judged first in four runs (sections 1 to 4), all in a
clean clone with an empty home and the build folders of the working tree
copied in, so that make rebuilt only what the committed files changed (the
GDS files, streamed again). After the saturation revision was changed to
move release 1.2's spares (commit 7b67bd1, runs/metal_change_1_2.rst,
section 5) it was judged again in the runs of section 5, in the working
tree at each commit, clean, with its build folder.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - full-8-try
     - 75f0254
     - ``make signoff SIGNOFF_ARGS="--release --record"``
     - SIGNOFF ERROR on all three configurations: the command refuses a
       release together with a record, since a release compares its
       figures with the record
   * - full-8
     - 4bd4527
     - ``make signoff SIGNOFF_ARGS=--record``, the three configurations
       side by side at 5 jobs each
     - ipe PASS (28), ipe_metal OPEN (electrical); the ipe_eco run was
       killed when the machine ran out of memory (three runs and the
       extra DRC side by side); every own check passed; make exit 2 after
       3,499 s
   * - full-8-eco
     - dc53bf5
     - ``signoff run signoff/ipe_eco.toml -j 8 --record``, alone
     - ipe_eco OPEN (goals: cells_added)
   * - release-ipe-1
     - dc53bf5
     - ``signoff run signoff/ipe.toml -j 5 --release``
     - ipe PASS, 29 checks with the record

1 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS ipe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ipe_metal (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF OPEN ipe_eco (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS ipe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The open items, as the runs printed them:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 12 pins over; worst
       u_parameters.npix_held[5]$_DFFE_PN0P_/Q 119.2 fF (at most 64),
       u_parameters.npix_held[4]$_DFFE_PN0P_/Q 112.5 fF (at most 64)
   fail cells_added: 263 (at most 250)

ipe_metal's frozen check passed on base layers, clock tree, ports, pins,
pin order, outline and the layers Metal5, TopMetal1, Via4 and TopVia1, with
cells_added, cells_removed, cells_moved and cells_resized at 0 and
nets_rerouted 34. ipe_eco's frozen check against release 1.2 passed with
its 19 new flops on existing leaves, 0 cells moved and 772 nets rerouted.

2 Own checks (full-8)
=====================

.. code-block:: text

   report_clocks: slow corner PASS          (each revision)
   report_clocks: fast corner PASS          (each revision)
   check_views: PASS                        (each revision, both checks)
   scan/flush: pass                         (3 of 3)
   xprop_netlist: pass                      (3 of 3)
   equivalence: exit 0 after 19 s           (release 1.2 against its RTL)
   equivalence: exit 0 after 15 s           (saturation revision)
   negative proof: the changed netlist is told apart   (release 1.2, eco)
   MASK REPORT PASS: only free metal and via layers changed (Metal1.drawing,
       Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing,
       Via3.drawing, Metal4.drawing)
   mask-report-fault: PASS, the moved cell failed the report on front-end layers
   metal-bench-on-base: pass
   eco-bench-on-base: pass
   pixel-table: pass
   eco-pixel-table: pass
   crossing safety: PASS 0 27
   crossing delivery: PASS 0 78
   crossing cover: PASS 0 92
   crossing mutant: delivery fails on the dropped acknowledge

3 Not run
=========

signoff/ipe_metal.toml and signoff/ipe_eco.toml were not run with
``--release``: each has an open item, which the release bars do not allow,
and the session's time went to the runs above. The extra DRC rules are
recorded in runs/drc_extra.rst.

4 Continuous integration
========================

``.ci/run`` passed from clean clones with an empty home: run ci-13 on
commit 2f0fd25 (11 steps, 15 min 25 s, with three sign-off runs beside it)
and run ci-14 on commit d383eda (11 steps, 12 min 8 s).

5 Runs on commit 7b67bd1 and later
==================================

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - full-9
     - 7b67bd1
     - ``make signoff SIGNOFF_ARGS=--record``, the three configurations
       side by side at 5 jobs each
     - ipe PASS (29), ipe_metal OPEN (electrical); the ipe_eco run was
       killed when the machine ran out of memory (three runs and the
       crossing proof side by side), which made make exit 2; every own
       check passed
   * - full-9-eco
     - 7b67bd1
     - ``signoff run signoff/ipe_eco.toml -j 6 --record``, beside the end
       of full-9's own checks
     - ipe_eco PASS (30)
   * - release-ipe-2
     - 5661271
     - ``signoff run signoff/ipe.toml -j 5 --release``
     - ipe PASS (30, the record included)
   * - release-eco-1
     - 6487bb8
     - ``signoff run signoff/ipe_eco.toml -j 5 --release``
     - ipe_eco PASS (31, the record included)
   * - release-metal-1
     - 6487bb8
     - ``signoff run signoff/ipe_metal.toml -j 5 --release``
     - ipe_metal FAIL (30 passed; electrical failed, since a release
       allows no open item)

The commits after 7b67bd1 up to 6487bb8 change documents, the order of the
runs in ``make signoff`` and runs/signoff.csv (the saturation revision's
figures of full-9-eco, which its release run compares with); the layouts
and configurations are those of 7b67bd1. Since full-9, ``make signoff``
starts the saturation revision's run when the base's ends.

.. code-block:: text

   SIGNOFF PASS ipe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ipe_metal (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ipe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ipe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ipe_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL ipe_metal (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

Excerpts of the reports (build/signoff/ipe_eco/report.json of full-9-eco,
and the log of full-9's ipe_metal run):

.. code-block:: text

   ipe_eco  goals   cells_added   pass  233 (at most 250)
   ipe_eco  goals   cells_moved   pass  12 (at most 400)
   ipe_eco  frozen  placement     pass  0 changes   (note: frozen.except allows 12 changes)
   ipe_eco  frozen  clock_tree    pass  0 changes   (note: frozen.except allows 19 changes)
   ipe_eco  frozen  listed        pass  0 frozen.except names that match no change
   ipe_metal electrical: fail capacitance/func/slow_1p08V_125C: 12 pins over; worst
       u_parameters.npix_held[5]$_DFFE_PN0P_/Q 119.2 fF (at most 64),
       u_parameters.npix_held[4]$_DFFE_PN0P_/Q 112.5 fF (at most 64)

ipe_metal's open item is unchanged from full-8 (12 pins over the 64 fF
limit, 119.2 fF worst on u_parameters.npix_held[5] at the slow corner).
ipe_eco in full-9-eco: 233 cells added (goal 250), 12 moved (goal 400), 0
removed or resized, 752 nets rerouted; frozen placement passes with the 12
moved spares listed; setup +0.448 / +2.214 / +3.153 ns and hold +0.116 ns
at the fast corner, port skew 0.424 ns, IR 0.031%, 53.3 mW; DRC 0 markers
and LVS clean; mutants pass with the design's own bench.

Own checks of full-9 (``make signoff``), the lines they printed:

.. code-block:: text

   report_clocks: slow corner PASS          (each revision)
   report_clocks: fast corner PASS          (each revision)
   check_pins: PASS, 236 signal pins        (each revision)
   check_views: PASS                        (each revision, both checks)
   scan/flush: pass                         (3 of 3)
   xprop_netlist: pass                      (3 of 3)
   equivalence: exit 0 after 16 s           (release 1.2 against its RTL)
   equivalence: exit 0 after 21 s           (saturation revision)
   equivalence: exit 1 after 56 s           (release 1.2, gate near hrdata swapped: NOT-EQUIVALENT)
   equivalence: exit 1 after 54 s           (saturation revision, the same: NOT-EQUIVALENT)
   MASK REPORT PASS: only free metal and via layers changed (Metal1.drawing,
       Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing,
       Via3.drawing, Metal4.drawing)
   mask-report-fault: PASS, the moved cell failed the report on front-end layers
   metal-bench-on-base: pass
   eco-bench-on-base: pass
   pixel-table: pass
   eco-pixel-table: pass
   crossing safety: PASS 0 61
   crossing delivery: PASS 0 82
   crossing cover: PASS 0 115
   crossing mutant: delivery fails on the dropped acknowledge

The latch-up rules were not run again (README, open items).

``.ci/run`` passed from a clean clone of commit 6487bb8 with an empty home
(run ci-16, 11 steps in 13 min 31 s, beside the release runs of ipe_eco
and ipe_metal), and from a clean clone of commit 745d241 (run ci-17, 11
steps in 13 min 13 s).

6 Runs on commit 690f4d6 and later
==================================

The layouts were built again from a clean build folder at commit 2cf375b
and judged in part; no whole sign-off run was made, since the extra DRC
run drc-extra-7 (runs/drc_extra.rst, section 5) had the machine to itself
apart from the short runs below.

- The base DEF has sha256 eaa061ff..., that of full-7 and so of the 1.1
  base that full-9 judged. Release 1.2's DEF came out the same at 4 and at
  8 threads (sha256 961d71a1...), and again after commit 690f4d6, whose
  stage option is empty by default. The saturation revision's stages gave
  the figures of full-9-eco's layout (233 cells added, 12 moved, 744 nets
  routed anew in the flow). Release 1.2 and the saturation revision were
  so built by the scripts of 7b67bd1 (or, for release 1.2, by those of
  690f4d6 with the same DEF) on the same base DEF; their files' sums were
  not recorded in full-9, so that they are the same files as full-9
  judged is inferred from the flow giving one DEF at 4 and 8 threads, not
  compared.
- Run metal-m5-1 (commit 690f4d6): release 1.2 routed with Metal4 and
  Metal5 for its long nets, ``signoff run signoff/ipe_metal.toml -D
  metal=build/metal_m5 --only electrical,frozen -j 2``: electrical open
  with 11 pins over the 64 fF limit (101 fF worst), frozen failed on
  Metal5 and Via4 (14 changes each); not kept (runs/metal_change_1_2.rst,
  section 4).
- ``.ci/run`` passed from a clean clone of commit 0246f02 with an empty
  home (run ci-18, 11 steps in 11 min 36 s, beside drc-extra-7), and of
  commit 6224133, which adds the latch-up check to the Makefile (run ci-19,
  11 steps in 11 min 32 s, beside drc-extra-7), and of commit 1e3f7e4,
  the last with records of runs (run ci-20, 11 steps in 10 min 21 s).


7 Runs on commit cc0b623: the release bars from a clean clone
==============================================================

Both runs below were made in a clean clone of main with a build folder of
its own, empty at the start, so that make built every layout from the
committed files before judging it. They ran beside the extra DRC run
drc-extra-8 (runs/drc_extra.rst, section 7).

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Result
   * - full-10
     - 92d647b
     - ``make signoff SIGNOFF_ARGS=--release NUM_THREADS=6``
     - stopped after 21 minutes: release 1.2's run found no
       build/metal/synth.v (errors in size, equiv and gatesim), since only
       release 1.2's own equivalence target built its netlist from the
       patched RTL, after the sign-off runs; the base's run had passed
       every check it had ended by then. Commit cc0b623 makes both patched
       netlists prerequisites of make signoff.
   * - full-11
     - cc0b623
     - ``make signoff SIGNOFF_ARGS=--release NUM_THREADS=6``, 06:18 to
       08:37 (2 h 19 min, layouts built in the first 25 minutes)
     - ipe SIGNOFF PASS and ipe_eco SIGNOFF PASS at the release bars,
       ipe_metal SIGNOFF FAIL at the release bars on the load limit alone;
       every own check passed; make exit 2, from release 1.2's verdict
   * - ci-21
     - cc0b623
     - ``.ci/run`` in a clean clone with an empty home
     - 11 steps passed in 10 min 39 s, beside full-11 and drc-extra-8
   * - ci-22
     - f027a6f
     - ``.ci/run`` in a clean clone with an empty home
     - 11 steps passed in 10 min 32 s, alone on the machine; the commit
       after it records this run only

The layouts that full-11 built have the DEFs of the earlier builds: sha256
eaa061ff... for the 1.1 base (full-7, full-9), 961d71a1... for release
1.2 and 4c28bd2c... for the saturation revision (the builds of section 6).
At the release bars each run compared its figures with runs/signoff.csv,
which full-9 and full-9-eco wrote, and the record check passed on all
three: the figures are the recorded ones. The command refuses ``--release``
together with ``--record`` (run full-8-try), so the record was not written
again. The clone had no locked limits beside it, so lock printed N/A; the
same configurations passed lock in the working tree's earlier release runs
(release-ipe-2, release-eco-1, release-metal-1).

.. code-block:: text

   SIGNOFF PASS ipe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL ipe_metal (not signed off): 29 passed; failed: electrical; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS ipe_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

   fail capacitance/func/slow_1p08V_125C: 12 pins over; worst
       u_parameters.npix_held[5]$_DFFE_PN0P_/Q 119.2 fF (at most 64),
       u_parameters.npix_held[4]$_DFFE_PN0P_/Q 112.5 fF (at most 64)

.. list-table:: Figures of full-11, read from each run's report
   :header-rows: 1

   * - Figure
     - 1.1 base (ipe)
     - Release 1.2 (ipe_metal)
     - Saturation revision (ipe_eco)
   * - Setup slack, slow / typical / fast
     - +0.452 / +2.216 / +3.154 ns
     - +0.451 / +2.216 / +3.154 ns
     - +0.448 / +2.214 / +3.153 ns
   * - Hold slack, fast corner
     - +0.116 ns
     - +0.116 ns
     - +0.116 ns
   * - Port skew (clk), slow corner
     - 0.424 ns
     - 0.423 ns
     - 0.424 ns
   * - Static IR drop, VDD / VSS
     - 0.0315% / 0.0248%
     - 0.0315% / 0.0248%
     - 0.0315% / 0.0248%
   * - Power, workload, typical corner
     - 53.21 mW
     - 53.21 mW
     - 53.34 mW
   * - DRC main rules, LVS
     - 0 markers (590 rules), clean
     - 0 markers, clean
     - 0 markers, clean
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     - 233, 0, 12, 0
   * - Nets routed anew
     -
     - 34
     - 752
   * - Mutants (default draw), all / control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - Load limit (64 fF)
     - met
     - 12 pins over, 119.2 fF worst
     - met

The own checks of full-11, as make printed them:

.. code-block:: text

   report_clocks: slow corner PASS, fast corner PASS   (each revision)
   check_pins: PASS, 236 signal pins                   (each revision)
   check_views: PASS                                   (each revision, both checks)
   scan/flush: pass, 8 chains                          (3 of 3)
   xprop_netlist: pass, 0 unknown                      (3 of 3)
   equivalence: exit 0 after 16 s                      (release 1.2 against its patched RTL)
   equivalence: exit 0 after 15 s                      (saturation revision)
   negative proof: the changed netlist is told apart   (release 1.2 in 58 s, saturation revision in 53 s)
   MASK REPORT PASS: only free metal and via layers changed (Metal1.drawing,
       Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing,
       Via3.drawing, Metal4.drawing)
   mask-report-fault: PASS, the moved cell failed the report on front-end layers
   LATCHUP PASS: 0 markers (LU.c 0, LU.c1 0)            (1.1 base GDS, 930 s)
   LATCHUP PASS: 0 markers (LU.c 0, LU.c1 0)            (saturation revision's GDS, 976 s)
   drc-latchup-fault: PASS, the long tie failed LU.c in both tilings
   small-image model: 78 passed, 0 failed
   rtl.test=images: fails on release 1.1 as required (10 records differ from the model at bit 42 alone)
   netlist.test=images: fails on release 1.1 as required (10 records differ from the model at bit 42 alone)
   test=saturation: fails on the base RTL as required (17 record mismatches)
   metal-bench-on-base: pass; eco-bench-on-base: pass
   pixel-table: pass; eco-pixel-table: pass
   crossing safety: PASS 0 36
   crossing delivery: PASS 0 59
   crossing cover: PASS 0 91
   crossing mutant: delivery fails on the dropped acknowledge
