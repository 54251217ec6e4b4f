.. ===========================================================================
.. after_release_1_1.rst : checks run on the 1.1 layouts after full-7
.. ===========================================================================

=================================================
Run record: checks on the 1.1 layouts after full-7
=================================================

These runs used the layouts of run full-7 (base DEF sha256 eaa061ff...,
saturation revision e3d7315c...) and changed neither layout.

.. list-table:: Runs
   :header-rows: 1
   :widths: 18 14 68

   * - Run
     - Commit
     - Command and result
   * - eco-negative-3
     - a37a331
     - ``make eco-equivalence-negative EQ_START=coupled`` (3 threads,
       budget 1,500 s): the unchanged netlist (``SWAP_GATE=no``) EQUIVALENT
       in 35 s, so the target fails as it must; eco_saturation_0171
       swapped: undecided after 1,195 s; eco_saturation_0206 swapped (job
       file written by hand as the target writes it): undecided after
       1,259 s, and after 1,006 s with a shorter relation search. Failed
       run: the check did not end as not equivalent.
   * - eco-negative-4
     - a37a331
     - the same with ``EQ_START=settled``: unchanged netlist EQUIVALENT;
       eco_saturation_0171 undecided after 642 s, eco_saturation_0206
       undecided after 612 s. Failed run.
   * - eco-negative-5
     - a37a331
     - registers paired one to one (job by hand), unchanged netlist:
       undecided in 20 s, 305 registers without partner (the 44 spare flops
       among them), so this form cannot serve as a negative check.
   * - cts-nospare-1
     - 6c78a8c
     - the tree stage again on the spare-3 placement with the spare flops'
       clock pins taken off the clock net: mean register clock 4.285 ns
       against 4.348 ns, same trunk (runs/spare_cells.rst, section 2)
   * - mutants-eco-gates-1, -s3, -s1
     - fba3860 and signoff/ipe_eco_gates.toml of 2e1800b
     - ``signoff run signoff/ipe_eco_gates.toml --only
       lock,design,bench,mutants[,coverage] -j 4 [--seed N]``: default 29
       of 30 and 17 of 20, seed 3 27 and 20, seed 1 26 and 15, all pass;
       by the testbench alone 93.3/80%, 86.7/95%, 80/75%
       (doc/verification.rst, section 9.5)
   * - drc-extra-4, -5
     - fba3860
     - extra DRC rules on both GDS (runs/drc_extra.rst, section 3): 0
       markers in every finished group; LU.c and LU.c1 unfinished after
       356 minutes, stopped. Failed to decide.
   * - ci-10, ci-11, ci-12
     - 0192f5e, 2e1800b, see runs.csv
     - ``bash .ci/run`` from clean clones with an empty home: 10 steps
       passed (runs/release_1_1.rst)

Log excerpts of the equivalence runs are in
tools/logs/eco_equivalence_negative.txt.
