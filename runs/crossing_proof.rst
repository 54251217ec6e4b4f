.. ===========================================================================
.. crossing_proof.rst : delivery task of the crossing proof
.. ===========================================================================

===================================================================
Run record: crossing proof delivery task (formal-1 to formal-4)
===================================================================

The crossing proof (``make formal``) has a safety, a delivery and a cover
task, run side by side with ``abc pdr`` for the two proofs. The delivery
task passed in 2,376 s in run full-5, ended undecided at its 60-minute limit
in run full-6, and was stopped undecided after 56 minutes in a later
``make formal``, all on the same RTL. A check whose verdict depends on the
load of the machine cannot sign off the crossing. The crossing RTL is
unchanged by this work.

1 Cause
=======

The delivery property is a bounded response: within 20 quiet ``hclk``
cycles of a write, the word is committed to the core copy. A solver step is
half a period of the global clock and an ``hclk`` cycle holds at least two
of its edges, so the bound spans about 80 steps. In the early frames the
solver can exclude a high cycle count with short clauses that say only that
the count cannot have grown yet. These clauses stop holding near frame 80,
and only there does it have to relate the count to each step of the
handshake, with several hundred clauses in every frame. Of the 185 latches
in the task's model, 64 were the threshold word and its sampled next value,
kept only to see a write, and they entered those clauses too. The status
words were already outside the cone of the property.

The unchanged task, run by itself with a 25-minute limit beside other jobs
while the load rose from 3 to 16, ended undecided with these lines:

.. code-block:: text

   engine_0: Timing out on output 0 in frame 47 (retrying in next anytime pass).
   engine_0: 47 : ... 799 800 843 832 893 785 767 737 758 673 -1724 ~7330  264  120  244.02 sec

2 Fix
=====

The delivery task now sets ``FREE_WRITES``, which makes a write a free
choice at any fabric edge instead of a change of the threshold register.
The handshake never reads the word's value, so this leaves out no real
behaviour. The cycle count saturates at the bound instead of at 255, and
the model falls to 115 latches.

The task also proves the timeline of the slowest delivery, listed in
Halfmoon-IPE verification, section 5, in the same assertion as the bound.
Each step there is the smallest cycle count that holds. With any one figure
a cycle lower, the task failed within a minute. The steps give the solver a
chain of short intervals in place of one of 20 cycles. The first steps
tried, written as separate assertions, were solved one after another and
took 100 to 200 s. A run with the bound at 17 cycles passed and one at 16
failed, so the slowest word is committed in cycle 17, three cycles inside
the specification's bound, which the task keeps.

The effect of each change, in single runs beside other jobs, is listed
below.

.. list-table:: Delivery model and result
   :header-rows: 1
   :widths: 50 12 38

   * - Delivery model
     - Latches
     - Result
   * - unchanged
     - 185
     - undecided after 1,500 s at frame 48
   * - free writes
     - 121
     - passed in 414 s at frame 78
   * - free writes and timeline, one assertion
     - 115
     - passed in 38 to 69 s, deepest frame 62 to 71

The time limit of ``tests/formal/run.sh`` was lowered from two hours to
30 minutes. A task that reaches it still fails.

3 Runs
======

``make formal`` ran three times in a row on the working tree of commit
0d6d396, with the build in a folder of its own, while other jobs kept the
machine (15 cores) at a one-minute load of 16 to 18. The task times are
those that ``tests/formal/run.sh`` prints.

.. list-table:: Task times (s)
   :header-rows: 1

   * - Run
     - Load
     - Safety
     - Delivery
     - Cover
   * - full-5, before
     -
     - 19
     - 2,376
     - 57
   * - full-6, before
     -
     - 22
     - undecided at 3,600
     - 55
   * - formal-1
     - 15.9 to 16.7
     - 38
     - 55
     - 81
   * - formal-2
     - 16.2 to 17.9
     - 39
     - 66
     - 94
   * - formal-3
     - 16.3 to 18.0
     - 33
     - 69
     - 84

A further ``make formal`` on the final files, whose comments had changed
since, gave 26, 71 and 107 s at a load of 13, and ``make formal-mutant``
passed after it. Run formal-4, on the same files, ran beside a layout run
of 8 threads (the clock tree stage of the base, rebuilt from its placed
database) at a load of 15 to 18, and gave:

.. code-block:: text

   crossing safety: PASS 0 56
   crossing delivery: PASS 0 53
   crossing cover: PASS 0 96 The delivery task of formal-1 ended with:

.. code-block:: text

   engine_0: 67 : ... 18 19 14 22 14 22 16 9 3 4 2 4 4 5 3 5 1 -903 ~2057  1  78  14.54 sec
   engine_0: Proved output 0 in frame 67.
   engine_0: Property proved.  Time =    55.69 sec

4 Mutant
========

``make formal-mutant`` copies the RTL with a core half that never raises its
acknowledge and runs the delivery task on the copy. It passes only when the
task fails. The task failed in 1 s, at step 42, where cycle 4 of the
timeline finds the old request without its acknowledge:

.. code-block:: text

   crossing delivery: FAIL 2 1
   failed assertion crossing_formal._witness_.check_602 at crossing_formal.sv:479.9-479.29 step 42
   crossing mutant: delivery fails on the dropped acknowledge

The bound alone, without the timeline, also fails on this mutant (in 13 s,
at step 116), so the mutant is caught by the bound as well and not by the
timeline alone.

5 Not checked
=============

- The runs formal-1 to formal-3 shared the machine with other jobs at the
  load above, but the process list was not kept during them, so it is not
  known whether a layout run was among those jobs; formal-4 ran beside one.
  The whole run of release 1.1 (README) runs the task again.
- The timeline's figures are exact. An RTL change that slows one step
  fails the task even where the bound of 20 cycles still holds. The trace
  then shows the step in the bits of ``late``, and its figure must be found
  again.
- The runs that showed each figure to be the smallest, and the runs at 16
  and 17 cycles, were single runs outside ``make formal``.
- The delivery task checks the handshake, not the word's value. That the
  committed word is whole is shown by the safety task, and that a written
  word other than the default reaches the core copy by the cover task.
