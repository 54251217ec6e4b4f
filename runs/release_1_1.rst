.. ===========================================================================
.. release_1_1.rst : whole sign-off of release 1.1 (full-7)
.. ===========================================================================

==================================================
Run record: whole sign-off of release 1.1 (full-7)
==================================================

``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean clone
of commit 9651aff with an empty home, from 01:46 to 03:03. It built both
revisions from synthesis to GDS, ran the whole sign-off on each and then
the project's own checks. Both configurations gave SIGNOFF PASS and every
own check passed; the make exit status was 0. runs/signoff.csv holds the
figures that the run recorded. The extra DRC rules are left out of the
whole run (runs/drc_extra.rst), and ``make eco-equivalence-negative`` is
not part of it (Halfmoon-IPE verification, section 9.6).

1 Sign-off verdicts
===================

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 131 s
   PASS  antenna      1 of 1 items passed, 173 s
   PASS  crossings    5 of 5 items passed, 204 s
   PASS  placement    3 of 3 items passed, 288 s
   PASS  bench        13 of 13 items passed, 303 s
   PASS  grid         7 of 7 items passed, 340 s
   PASS  parasitics   3 of 3 items passed, 382 s
   PASS  electrical   19 of 19 items passed, 382 s
   PASS  slack        42 of 42 items passed, 389 s
   PASS  corners      12 of 12 items passed, 399 s
   PASS  coverage     3 of 3 items passed, 402 s
   PASS  power        4 of 4 items passed, 563 s
   PASS  rtl          6 of 6 items passed, 690 s
   PASS  exceptions   3 of 3 items passed, 696 s
   PASS  constrained  19 of 19 items passed, 696 s
   PASS  clocks       16 of 16 items passed, 696 s
   PASS  sdc          23 of 23 items passed, 697 s
   PASS  gatesim      18 of 18 items passed, 910 s
   PASS  macros       15 of 15 items passed, 964 s
   PASS  routing      6 of 6 items passed, 1037 s
   PASS  mutants      2 of 2 items passed, 1403 s
   PASS  ir           2 of 2 items passed, 1404 s
   PASS  lvs          12 of 12 items passed, 1693 s
   PASS  drc          3 of 3 items passed, 1745 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS ipe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  bench        15 of 15 items passed, 54 s
   PASS  crossings    5 of 5 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  antenna      1 of 1 items passed, 243 s
   PASS  grid         7 of 7 items passed, 289 s
   PASS  placement    3 of 3 items passed, 298 s
   PASS  parasitics   3 of 3 items passed, 302 s
   PASS  electrical   19 of 19 items passed, 303 s
   PASS  slack        42 of 42 items passed, 308 s
   PASS  coverage     3 of 3 items passed, 316 s
   PASS  corners      12 of 12 items passed, 326 s
   PASS  exceptions   3 of 3 items passed, 419 s
   PASS  constrained  19 of 19 items passed, 419 s
   PASS  clocks       16 of 16 items passed, 421 s
   PASS  sdc          23 of 23 items passed, 427 s
   PASS  frozen       7 of 7 items passed, 462 s
   PASS  rtl          6 of 6 items passed, 573 s
   PASS  macros       15 of 15 items passed, 657 s
   PASS  power        4 of 4 items passed, 722 s
   PASS  routing      6 of 6 items passed, 925 s
   PASS  gatesim      22 of 22 items passed, 1022 s
   PASS  mutants      2 of 2 items passed, 1263 s
   PASS  ir           2 of 2 items passed, 1418 s
   PASS  lvs          12 of 12 items passed, 1870 s
   PASS  drc          3 of 3 items passed, 1901 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS ipe_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

2 Own checks
============

.. code-block:: text

   report_clocks: slow corner PASS
   report_clocks: fast corner PASS
   check_pins: PASS, 236 signal pins
   check_views: PASS
   scan/flush: pass
   xprop_netlist: pass
   Verdict: EQUIVALENT (exit 0)
   eco-bench-on-base: pass
   pixel-table: pass
   eco-pixel-table: pass
   crossing safety: PASS 0 34
   crossing delivery: PASS 0 129
   crossing cover: PASS 0 93
   crossing delivery: FAIL 2 1
   crossing mutant: delivery fails on the dropped acknowledge

Each line appears once for each revision where the check runs on both. The
fourth crossing line is the mutant's delivery task, which must fail.

3 Other runs of the release
===========================

Run pre-7, a ``make signoff`` without ``--record`` of commit c36e8cf, gave
28 passed checks on the base with the record check failing, as it must
before the new layout's figures are recorded (wire length 3.0422e+06 um
against 2.9734e+06 recorded for 1.0). It was stopped in the revision's run
to free memory for full-7 and the extra DRC runs.

CI (``bash .ci/run``, which runs ``make ci``) passed from clean clones with
an empty home: run ci-7 on commit 53c0b7d, 10 steps in 9 min 42 s, and run
ci-8 on commit 1712d4e, 10 steps in 10 min 6 s, run ci-9 on commit
98db029, 10 steps in 10 min 10 s, run ci-10 on commit 0192f5e, 10 steps in
12 min 22 s, run ci-11 on commit 2e1800b, 10 steps in 9 min 33 s, and run ci-12 on
commit b3b7a9f, 10 steps in 10 min 31 s.
