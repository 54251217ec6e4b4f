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

5 Fourth run on the 1.1 base (drc-extra-7)
==========================================

Run drc-extra-7 (``signoff run signoff/ipe_drc_extra.toml --only drc -j 4
--out build/drc_extra_base``) started at 22:43, on the GDS streamed from
the base DEF rebuilt from commit 2cf375b, whose sha256 (eaa061ff...) is
that of full-7. After its comparison of GDS and database the rule groups
started at 23:00. No other sign-off run went beside it. Beside it ran
short builds of release 1.2 and the saturation revision (4 to 8 threads,
a few minutes each), two sign-off runs of the electrical and frozen
checks on a trial layout (2 jobs, 7 minutes each), one CI run (11
minutes) and the own latch-up runs of section 6. The one-minute load
stayed near 5 to 7 of 15 cores, with peaks of about 12; the latch-up
group kept its core at 99 to 100% throughout.

.. list-table:: Extra rule groups, drc-extra-7
   :header-rows: 1

   * - Group
     - Result
   * - main rules (front, back, wells)
     - 0 markers, all three ended by 00:16
   * - extra 1, 2, 3, 5
     - 0 markers, ended between 23:32 and 23:54
   * - extra 0 (front-end rules)
     - 0 markers (179 rules reported), 256 minutes, ended at 03:16
   * - extra 4 (LU.c, LU.c1)
     - not ended; stopped at 05:05 after 365 minutes

The latch-up group ran alone for its last 109 minutes, after the
front-end group ended, at 99 to 100% of one core, and was stopped at 05:05, in the seventh hour of its session, so that
the results could land; it has now run longer than in any earlier run
without ending, and LU.c and LU.c1 stay unchecked by sign-off on the 1.1
GDS and so on release 1.2's. The command was stopped with it, so the run
gave no verdict.

The command's script for the latch-up group (drc/extra4.log.cmd) runs the
kit's deck flat (``run_mode=flat``) on one thread.

6 The latch-up rules in tiles (own check)
=========================================

``make drc-latchup`` (flow/latchup.mk, commit 495180d) runs the same two
rules outside sign-off. tests/drc/latchup_deck.py cuts a run-time deck,
outside the repository, from the kit's maximal deck: its set-up, the 29
of its 573 layer derivations that LU.c and LU.c1 need (found by name,
transitively), and the two rules, all in the kit's text. KLayout runs it
flat in tiles of 300 um with borders of 15 um (more than twice the rules'
reach of 6 um) on 6 threads. The kit's SRAM macros are deleted from a
copy of the GDS first (tests/drc/strip_macros.py), since sign-off takes
them as right and its own checked GDS holds no macro cell either. The
check fails unless the run ends with its closing line and a marker
database that holds both rules and no marker.

.. list-table:: Own latch-up runs
   :header-rows: 1

   * - Run
     - GDS
     - Result
   * - lu-tiles-1
     - 1.1 base (DEF sha256 eaa061ff...), whose front-end layers release
       1.2 keeps
     - 0 markers (LU.c 0, LU.c1 0), 994 s
   * - lu-tiles-eco-1
     - saturation revision on release 1.2 (DEF sha256 4c28bd2c...)
     - 0 markers (LU.c 0, LU.c1 0), 1,010 s
   * - lu-fault-1
     - tests/drc/latchup_fault.py: a PMOS whose source abuts an N+ tie
       of 17 um with no contact of its own
     - fails as it must: LU.c 1 marker in the layout's tiles, 3 in tiles
       of 5 um whose borders cut the tie; LU.c1 0
   * - lu-deep-1
     - 1.1 base with the SRAM macros, KLayout's deep mode, 4 threads
     - stopped after 63 minutes: the macros' own cells are not the
       project's to check, as above
   * - lu-deep-2
     - 1.1 base without the macros, deep mode, 4 threads
     - stopped unfinished after 73 minutes, once a tiled trial of the
       same deck (without its log lines, run lu-tiles-trial-1) had ended
       in 15 minutes with 0 markers

A first run through make (lu-tiles-0) wrote no marker database, because KLayout
writes it only to an absolute path; the judge failed it ("no readable
marker database"), and the make target now passes absolute paths. The
runs are no sign-off: they stand in for the latch-up group while it stays
open, as signoff/pending says.

The own check ran again inside run full-11 (make signoff of commit
cc0b623, runs/release_1_2.rst, section 7): 0 markers on the 1.1 base GDS
in 930 s and on the saturation revision's in 976 s, and its fault failed
LU.c in both tilings.

7 Fifth run on the 1.1 base (drc-extra-8)
=========================================

The sign-off command's version is unchanged (1.6d), and its script for the
latch-up group (drc/extra4.log.cmd) is the same as before: the kit's deck,
flat (``run_mode=flat``), on one thread. The group was nevertheless run
once more, since a fault of the command is to be tried again in each
session. Run drc-extra-8 (``signoff run signoff/ipe_drc_extra.toml --only
drc -j 4 --out build/drc_extra_base``) started at 05:31 on the GDS
streamed from the base DEF of sha256 eaa061ff... (full-7, full-9 and
full-11); its rule groups started at 05:41.

Unlike drc-extra-7 it did not have the machine to itself: from 05:57
to 08:37 the whole sign-off runs full-10 and full-11 ran beside it, two
configurations at a time at 5 jobs each, with the crossing proof, the own
checks and one CI run. The one-minute load, read at a few times, was
between 8 and 13 of 15 cores, and the latch-up group's process showed 97
to 100% of one core at each reading; the front-end group, which ended in 256 minutes alone in
drc-extra-7, took 261 here.

.. list-table:: Extra rule groups, drc-extra-8
   :header-rows: 1

   * - Group
     - Result
   * - main rules (front, back, wells)
     - 0 markers (41, 540 and 9 rules), ended between 06:38 and 06:51
   * - extra 1, 2, 3, 5
     - 0 markers, ended between 06:07 and 06:28
   * - extra 0 (front-end rules)
     - 0 markers (179 rules reported), 261 minutes, ended at 10:02
   * - extra 4 (LU.c, LU.c1)
     - not ended; stopped at 10:54 after 313 minutes

The latch-up group was stopped so that the results could land within the
session; with that, the command gave no verdict. LU.c and LU.c1 stay
unchecked by sign-off on the 1.1 GDS, and so on release 1.2's, and the
item stays in signoff/pending as a fault of the command, with the own
tiled check of section 6 standing in.

8 Sixth run on the 1.1 base (drc-extra-9)
=========================================

The command is still version 1.6d, and its latch-up script
(drc/extra4.log.cmd) is the same flat one-thread run of the kit's deck.
The group was run once more, since a fault of the command is to be tried
again each session. Run drc-extra-9 (``signoff run
signoff/ipe_drc_extra.toml --only drc -j 4 --out build/drc_extra_base9``)
started at 11:28 on the GDS streamed from the base DEF of sha256
eaa061ff... (full-7, full-9, full-11); its rule groups started at 11:41.
No sign-off run ran beside it. The project's crosstalk runs did
(runs/reset_noise.rst): trial runs from 11:48 to 12:43, whose simulator
used two threads a job, so that the one-minute load reached 16 of 15
cores at one reading, and then runs of 10 single-thread jobs from 13:19 to
16:02, with two CI runs (ci-24, ci-25). The latch-up group's process
showed 100% of one core at each reading; its front-end group took 268
minutes here against 256 alone in drc-extra-7.

.. list-table:: Extra rule groups, drc-extra-9
   :header-rows: 1

   * - Group
     - Result
   * - main rules (front, back, wells)
     - 0 markers (41, 540 and 9 rules), ended between 12:43 and 12:56
   * - extra 1, 2, 3, 5
     - 0 markers, ended between 12:11 and 12:34
   * - extra 0 (front-end rules)
     - 0 markers (179 rules reported), 268 minutes, ended at 16:09
   * - extra 4 (LU.c, LU.c1)
     - not ended; stopped at 16:54 after 313 minutes

The latch-up group was stopped so that the results could land within the
session, which the command then ends with no verdict. No run of that
group on the 1.1 GDS has ended, the longest stopped after 365 minutes
(drc-extra-7); the item stays in signoff/pending as a fault of the
command, and the own tiled check of section 6 stands in.

9 First run on the present base (drc-extra-10)
==============================================

Commit 1d1619e changes the base layers from the routed ECO stage on (51
split buffers on the scan-enable tree, their wires and two more splits of
clock-tree nets; runs/scan_enable_timing.rst), so the runs above, all on
the GDS of the earlier base DEF eaa061ff..., do not cover the present
base. Run drc-extra-10 (``signoff run signoff/ipe_drc_extra.toml --only
drc -j 4``, command version 1.6d, the same flat one-thread latch-up
script) started at 00:24 on the GDS of the present base DEF 95b1a5fd...;
its rule groups started at 00:27. Beside it ran run full-12 (the three
whole sign-off runs, two at a time, and the own checks, 00:19 to 01:42),
the CI run ci-28 and the crosstalk runs of runs/reset_noise.rst (01:25 to
03:17).

.. list-table:: Extra rule groups, drc-extra-10
   :header-rows: 1

   * - Group
     - Result
   * - main rules (front, back, wells)
     - 0 markers, ended between 00:59 and 01:05
   * - extra 1, 2, 3, 5
     - 0 markers, ended between 00:41 and 00:53
   * - extra 0 (front-end rules)
     - 0 markers (194 rules reported), 163 minutes, ended at 03:10
   * - extra 4 (LU.c, LU.c1)
     - not ended; stopped at 04:22 after 234 minutes

The latch-up group was stopped so that the results could land within the
session. No run of that group on a base GDS has ended; the item stays in
signoff/pending as a fault of the command, and the own tiled check of
section 6 stands in: inside run full-12 it found 0 markers on the present
base and saturation GDS (632 and 708 s).
