.. ===========================================================================
.. drc_extra.rst : the kit's extra DRC rules on the 1.1 layouts
.. ===========================================================================

==========================================================
Run record: extra DRC rules on the 1.1 GDS (drc-extra-2, 3)
==========================================================

The whole sign-off runs keep to the kit's main rules (``[decks] extra_rules
= false`` in signoff/ipe.toml and signoff/ipe_eco.toml). The extra rules
run apart, ``--only drc`` with every tool's time-out tripled, each run with
its own output folder:

.. code-block:: text

   signoff run signoff/ipe_drc_extra.toml --only drc -j 4 --out build/drc_extra_base
   signoff run signoff/ipe_eco_drc_extra.toml --only drc -j 4 --out build/drc_extra_eco

Both ran on GDS streamed from the same DEF as run full-7's (sha256 of the
DEF eaa061ff... for the base and e3d7315c... for the saturation revision).
The GDS of full-7 differ from them only in their date records.

1 Runs
======

.. list-table:: Extra DRC runs on the 1.1 layouts
   :header-rows: 1

   * - Run
     - GDS
     - Start
     - Result
   * - drc-extra-3a
     - saturation revision of run spare-3
     - 23:48
     - stopped after 19 minutes, since that layout was replaced (run
       spare-4-eco)
   * - drc-extra-2
     - base revision (spare-3, as full-7)
     - 23:48
     - every group but the latch-up rules passed with no marker; the latch-up group had not finished when the run was stopped for the release
   * - drc-extra-3
     - saturation revision (spare-4-eco, as full-7)
     - 00:07
     - every group but the latch-up rules passed with no marker; the latch-up group had not finished when the run was stopped for the release

   * - drc-extra-4
     - base revision (as full-7), second run
     - 05:28 (next day)
     - every group but the latch-up rules passed with no marker; the latch-up group had not finished when the run was stopped to land the release record
   * - drc-extra-5
     - saturation revision (as full-7), second run
     - 05:28 (next day)
     - every group but the latch-up rules passed with no marker; the latch-up group had not finished when the run was stopped to land the release record

2 Groups
========

The command splits the rules into groups, each on one core. The times are
those that each group's log gives; the groups ran beside the whole sign-off
runs and the proofs of release 1.1, at a one-minute load of up to 25 on 15
cores for the first three hours.

.. list-table:: Groups, markers and times
   :header-rows: 1

   * - Group
     - Rules
     - Base
     - Saturation revision
   * - main rules, back end
     - 540
     - 0 markers, 15 minutes
     - 0 markers, 11 minutes
   * - main rules, front end
     - 41
     - 0 markers, 10 minutes
     - 0 markers, 17 minutes
   * - wells
     - 9
     - 0 markers, 13 minutes
     - 0 markers, 23 minutes
   * - extra 1, 2, 3
     - 1 each
     - 0 markers, 20 to 29 minutes
     - 0 markers, 22 to 28 minutes
   * - extra 5
     - 88
     - 0 markers, 12 minutes
     - 0 markers, 15 minutes
   * - extra 0
     - 181 front-end rules
     - 0 markers (179 rules reported), 221 minutes
     - 0 markers (179 rules reported), 239 minutes
   * - extra 4
     - latch-up rules LU.c and LU.c1
     - not finished after 299 minutes
     - not finished after 280 minutes

Every group that finished found no marker on either layout. The latch-up group (LU.c and LU.c1), which alone took 276 minutes on the
1.0 base, had not finished on either layout when the runs were stopped for
the release, so those two rules are not checked on the 1.1 GDS, and
neither run gave a verdict. The front-end group took 221 and 239 minutes
against 155 on the 1.0 base, since the first three hours shared the machine
with the whole runs; the latch-up group was slowed in the same way.

3 Second runs (drc-extra-4, drc-extra-5)
=========================================

Both were started together at the beginning of the next working day, on
GDS streamed from the same DEF as full-7's as before, with the same
commands and their own output folders. Beside them ran only the project's
equivalence and mutant runs of up to 12 threads on 15 cores, and one CI
run; each group kept its core at 99 to 100% throughout.

.. list-table:: Groups, markers and times of the second runs
   :header-rows: 1

   * - Group
     - Base (drc-extra-4)
     - Saturation revision (drc-extra-5)
   * - main rules, back end
     - 0 markers, 10 minutes
     - 0 markers, 11 minutes
   * - main rules, front end
     - 0 markers, 11 minutes
     - 0 markers, 11 minutes
   * - wells
     - 0 markers, 15 minutes
     - 0 markers, 15 minutes
   * - extra 1, 2, 3
     - 0 markers, 24 to 33 minutes
     - 0 markers, 23 to 32 minutes
   * - extra 5
     - 0 markers, 14 minutes
     - 0 markers, 14 minutes
   * - extra 0 (front-end rules, 194 rules reported)
     - 0 markers, 240 minutes
     - 0 markers, 235 minutes
   * - extra 4 (LU.c, LU.c1)
     - not finished after 356 minutes
     - not finished after 356 minutes

Every group but the latch-up group finished with no marker on both GDS.
The latch-up group (LU.c and LU.c1) ran alone on its core from the
start, with no other job near the machine's core count, and had still
not finished after 318 and 356 minutes, when the runs were stopped so that the
record could land within the session. On the 1.1 GDS the front-end
group took 240 and 235 minutes against 155 on the 1.0 base; the
latch-up group, 276 minutes on 1.0, seems slowed in the same
proportion, which would put it near seven hours, more than a session
leaves before its results must land. LU.c and LU.c1 therefore stay
unchecked on the 1.1 GDS of both revisions.

4 Third run on the 1.1 base (drc-extra-6)
=========================================

Release 1.2 keeps the front-end and grid layers of 1.1 (``make
mask-report``: only Metal1 to Metal4 and Via1 to Via3 change), so one run
on the 1.1 base GDS covers both. Run drc-extra-6 (``signoff run
signoff/ipe_drc_extra.toml --only drc -j 4``, GDS streamed from the DEF of
full-7, commit 749f8ff) started at the beginning of a session. Layout and
release runs went beside it on the other cores.

.. list-table:: Extra rule groups, drc-extra-6
   :header-rows: 1

   * - Group
     - Result
   * - main rules (front, back, wells)
     - 0 markers
   * - extra 0 (front-end rules)
     - 0 markers, 219 minutes
   * - extra 1, 2, 3, 5
     - 0 markers, 12 to 30 minutes
   * - extra 4 (LU.c, LU.c1)
     - not finished when stopped (section below)

The latch-up group started at 13:08 and was stopped unfinished at 17:59,
after 291 minutes, to free memory for the release's sign-off runs before
the session's results had to land; it would have needed about seven hours.
LU.c and LU.c1 stay unchecked on the 1.1 GDS, and so on release 1.2's.
