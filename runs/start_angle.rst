.. ===========================================================================
.. start_angle.rst : the rotation's start angle one unit off
.. ===========================================================================

=========================================================
Run record: a test for the rotation's start angle
=========================================================

The fault: in rtl/ipe_parameters_engine.sv the Z adder's first operand at
load is all ones in place of zero, so the rotation of program step 46
starts at -256 theta - 1, one unit of 2^-24 turn below -theta. Every step
of ``make ci`` on commit a05742a passed with it. Commit 9eace34 adds the
image faint_triangle_zero_angle to the images run and three model
self-checks; Halfmoon-IPE verification, sections 2.2, 3 and 7.4, gives the
reasoning. The RTL was not changed.

1 Runs
======

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Run
     - Tree
     - Result
   * - start-angle-model-0
     - a05742a
     - The reference model with the rotation started one unit low
       (a replacement of its rotation function in a scratch script that is
       not part of the project) against the unchanged model, on all 178
       records of the eight case sets of tb/gen_bench_cases.py: no record
       differs. This is why no bench run could fail.
   * - start-angle-1
     - 9eace34's case files, a copy of the RTL with the fault written in
     - ``bash tb/run.sh images``: BENCH FAIL, 53 of 54 records match;
       image 53 (faint_triangle_zero_angle) gives gradient 0xBC, the model
       0xBD. The unchanged RTL passes the same run (54 of 54).
   * - start-angle-0
     - the same faulty copy, with the images case file of a05742a
     - ``bash tb/run.sh images``: BENCH PASS (53 images), so the fault was
       not seen before the image was added.
   * - start-angle-model-fault-1
     - 9eace34
     - The three model self-checks of the start angle pointed at the image
       faint_row: the check of the zero angle fails (Y is +15 there) and
       the check of the record fails (no field changes); the check of the
       case file passes, as faint_row is in it.
   * - start-angle-model-fault-2
     - 9eace34
     - The check of the case file on a copy of tests/cases/bench/images.hex
       with bit 48 of the image's record word 2 flipped: fails.
   * - start-angle-patched-1
     - 9eace34, sources of release 1.2 and of the saturation revision
       (``make metal-sources eco-sources``)
     - The images run of each patched testbench passes with the new image
       (npix 17, small flag 0 in both).
   * - ci-31, ci-32, ci-33
     - 9eace34, 2058775, 69e4800
     - ``.ci/run`` from clean clones with an empty home: 11 steps passed in
       5 min 48 s, 6 min 15 s and 5 min 58 s; in ci-31 the default mutant draw caught 28 of 30
       and 16 of 20; the bench saw 141 records, all matching.

2 Image
=======

faint_triangle_zero_angle: pulses of charge 8, 4 and 4 at pixels (16, 16),
(17, 16) and (18, 14), window positions 3, 0 and 1, thresholds 4 and 2.
The model gives a1 = 620, b1 = 420, c1 = -464, d1 = 4,456, e1 = -3,838,
theta = -7,083, lambda1 = 995. The rotation's angle register is zero at
the start of iterations 21 and 23 (at 22 alone when started one unit low);
Xr = 9,679 (9,677), g = 5,877 (5,876), gradient 189 (188).

3 Not run
=========

Whole sign-off was not run again: the layouts do not depend on the change,
and the target figures of the README stay those of run full-12 (commit
36e9bef), whose bench, mutant and coverage steps ran without the image.
The seeds 1 and 3 mutant draws were not run again.
