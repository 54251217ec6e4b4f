.. ===========================================================================
.. verification.rst : testbench, checks and coverage of the partition
.. ===========================================================================

==========================
Halfmoon-IPE verification
==========================

1 Design under test
===================

The partition is verified at its ports against the partition specification
and the interface specification, with a bit-exact reference model standing
in for the function. The top-level testbench drives the sample stream, the
AHB-Lite slave and both resets, and checks every record word, every AHB
response and every register read. Unit tests, a proof of the clock-domain
crossing and the reference model's own checks sit below it. The sign-off
command (``signoff``) builds and runs the testbench, measures coverage and
draws mutants.

Every figure below comes from the working tree with ``WINDOW_POSITIONS`` = 7
in the RTL package and in the reference model. The case files of the
testbench were written by the model at that value.

2 Top-level testbench
=====================

2.1 Structure
-------------

The testbench (top ``ipe_tb`` in tb/) is written from the specifications
alone. It does not reach inside the design, override parameters or write
files. Its units are listed below.

.. list-table:: Testbench units
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - Function
   * - ipe_tb
     - clocks (``clk`` from ``+period_ns``, ``hclk`` at 20.0 ns with an
       unrelated phase), the design, a watchdog and the runs
   * - ipe_tb_sample_driver
     - sample words, gaps, stray words and core resets, driven a short skew
       after the clock edge; random data and start flags while
       ``smp_valid`` is low
   * - ipe_tb_framing_model
     - framing, acceptance and the core counters of the interface
       specification, section 3; queue of expected records with their
       cycle 0
   * - ipe_tb_record_checker
     - east port: exactly 4,096 cycles from cycle 0 to ``rec_first``, four
       words, zero data outside records, nothing unknown, quiet during a
       core reset, and each record equal to the model's for a threshold
       word allowed at that event
   * - ipe_tb_ahb_master
     - pipelined AHB-Lite transfers, wait states inserted by another slave,
       IDLE and BUSY transfers and fabric resets at any phase
   * - ipe_tb_ahb_checker
     - every response (OKAY, two-cycle ERROR, zero ``hrdata`` outside read
       data phases), the THRESH register, counters within the 20 ``hclk``
       lag window, STATUS.CORE_RESET and STATUS.THRESH_LOADED
   * - ipe_tb_pkg
     - case files, the threshold words in force over time, record fields

A threshold word written by software reaches the core within 20 ``hclk``
cycles (partition specification, section 9.3). For each event the checker
therefore accepts the word in force 20 ``hclk`` cycles before cycle 0 and
any word written after that up to cycle 3, and nothing else. A counter read
must return a value that the model's counter held within the last 20
``hclk`` cycles.

2.2 Cases
---------

Each run reads tests/cases/bench/RUN.hex, written by tb/gen_bench_cases.py
from the reference model (``python3 tb/gen_bench_cases.py``). A file holds
the threshold words, the images and one record for each image and threshold
word that the run can meet. An image is a noise stream of the testbench's
own (xorshift, one draw a sample) with single samples set over it, or all
3,072 words, and carries a checksum. The generator refuses a set in which
neighbouring threshold words, or a mix of two words, give the same record,
so a record proves which word the event used.

The images are elliptical showers at several angles, lengths, widths,
brightness and time gradients, the reference model's event cases (section
3) and images of the testbench's own, listed below.

.. list-table:: Images of the testbench's own (images run)
   :header-rows: 1
   :widths: 28 72

   * - Image
     - Purpose
   * - tilted_triangle
     - A = 3B with C not zero, which is not round
   * - two_blobs_far, bright_broad_*
     - moments that need the widest normalization
   * - bright_row, bright_pairs_apart
     - normalization set by a alone, with b, c, d and e zero
   * - uniform_25
     - every pixel equal
   * - odd_sum_above
     - three pixels whose neighbour sum meets the seed threshold exactly
       with the help of an odd own sum in the row above, one for each row
       buffer
   * - faint_row, faint_column, faint_row_wide, faint_diagonal
     - charges of 4 to 8 at thresholds 4 and 2, so that lambda1 is in the
       hundreds and the gradient shows the low bits of d', e' and g
   * - faint_triangle_zero_angle
     - three faint pixels (charges 8, 4 and 4) whose rotation by -theta
       (program step 46) brings the angle register to exactly zero at
       iteration 21, where the sign of zero picks the direction; with Y
       negative (-311) the late shifts of Y give -1, so a rotation that
       starts one unit of 2^-24 turn off moves X by 2 and the gradient
       field by one (189 against 188, lambda1 = 995). The model's
       self-checks (section 3) hold the image to that purpose.

2.3 Runs
--------

The runs are the ``plusargs`` entries of design.json. Each ends with
``BENCH PASS`` only when no check failed and a stated least number of
records matched the model.

.. list-table:: Runs
   :header-rows: 1
   :widths: 20 64 16

   * - Run
     - Stimulus and checks
     - Records
   * - workload
     - six showers back to back at the 4,096-cycle interval with registers
       polled; every interval between records must be 4,096 cycles
       (throughput figure, power activity)
     - 6
   * - core_reset
     - core resets in mid-event, mid-record (word 0 and word 2), at ten
       points of the processing schedule, for 200 cycles while the counters
       are read, swept across the handshake period, inside a fabric reset,
       and with the fabric held in reset (default thresholds must be used);
       a start word or an AHB access in the first cycle after each reset
     - 9
   * - fabric_reset
     - fabric resets during write and read data phases, during an ERROR
       response, swept across the handshake period and across cycle 0 of an
       event while showers stream; an access in the first cycle after each
     - 7
   * - framing
     - stray words, gaps inside events, an event 4,095 cycles after the
       accepted one (dropped) and events 4,096 to 4,099 apart (accepted),
       a start word inside an event and in place of word 3,072, an idle gap
       over 8,192 cycles
     - 10
   * - images
     - the 54 images of section 2.2, each at its own threshold word
     - 54
   * - thresholds
     - threshold writes well before cycle 0, inside the capture window, at
       cycle 0, in cycles 0 to 3, after cycle 3, back to back, and a byte
       write that must change nothing
     - 8
   * - ahb
     - reset values, write then read, every ``hsize``, unmapped addresses,
       undecoded ``haddr[1:0]``, writes to read-only registers, IDLE, BUSY
       and another slave's wait states; counters after traffic; then 32
       stray words, each followed by back-to-back reads of STRAY_COUNT at a
       different phase of the handshake loop, so that a copy older than the
       lag window is read
     - 1
   * - stream seed 1, 2
     - 40 random steps: events on time, early and late, partial events,
       stray words, core resets at any point, gaps; on the fabric side
       writes, reads, bad sizes and addresses, fabric resets
     - 1

2.4 Commands
------------

The testbench is run by the sign-off command, ``signoff run
signoff/ipe.toml --only lock,design,bench``, or alone by ``bash tb/run.sh
[RUN ...]``, which builds it in the simulator and prints each run's verdict,
time and figures (``BUILD_DIR`` moves its build folder). It takes its
files and runs from design.json, or from the design description named by
``DESIGN``, such as a revision's patched copy. The case files are rewritten
by ``python3 tb/gen_bench_cases.py`` whenever the reference model or
``WINDOW_POSITIONS`` changes.

2.5 Clock gate bench
--------------------

The gated clocks and the macro enables cannot be seen at the ports, and a
gate held open changes only power. The clock gate bench (top
``ipe_tb_gates``) therefore holds the testbench of section 2.1 unchanged and
binds checkers into the design's cells and macros.

A gate checker (``ipe_tb_gate_checker``) is bound into every clock gate
cell. It finds its unit from the instance path and takes the unit's enabled
cycles from the partition specification, section 8.3. At every rising edge
of the gated clock it requires that the core has been out of reset since the
falling edge before, that an event has been accepted since the last core
reset, and that the edge ends an enabled cycle of the latest accepted event,
counted from the framing model's cycle 0. While ``scan_en`` and
``test_mode`` are both high the gate must instead pass every edge. In the
cycle after the last enabled cycle the checker requires exactly the stated
number of edges, unless a core reset has cut the event or a shift has
opened the gate during it. At the end of a run every gate of the schedule
must have been found once, with at least as many windows judged as the run
matched records.

A macro checker (``ipe_tb_macro_checker``) is bound into every SRAM macro
and requires the macro enable to be low at every clock edge while
``scan_en`` is high (partition specification, section 9.1).

A failed check is an error of the run, which then ends with ``BENCH
FAIL``. The checkers are bound to the kit's cells and macros rather than
connected to named nets, so they find every instance in any hierarchy,
flattened or not. Since the bench reaches inside the design, it is not part
of the sign-off configuration, and the sign-off command's bench,
gate-level, coverage and mutant runs use the testbench of section 2.1
alone. ``TOP=ipe_tb_gates bash tb/run.sh`` runs the clock gate bench in the
simulator, with the runs of the design description and the shift run below,
and fails when any run fails. With ``DESIGN=build/eco/src/design.json`` it
runs the saturation revision's patched copy (section 9.5).

The shift run (``+test=shift +cases=workload``) holds ``test_mode`` high from
its start, so the design must work as in functional mode while ``scan_en``
is low, and the gates must keep to their windows. The first event runs
whole. In the sweep of the second event, while the words of a third arrive,
``scan_en`` is raised for 16 cycles, which finds all 13 macros enabled by
the design. A core reset then drops both events, and the event after it
must come out whole, so two records must match.

The checks were seen to fail on copies of the RTL with one change each,
built with ``TOP=ipe_tb_gates RTL_LIST=COPY/files.f bash tb/run.sh``. The
results are listed below.

.. list-table:: Clock gate bench on changed RTL
   :header-rows: 1
   :widths: 30 14 56

   * - Change
     - Runs failed
     - First error
   * - moment gate enable tied to 1 in ``ipe``
     - 10 of 10
     - ``moments clock edge with the core in reset`` (core cycle 1)
   * - parameter gate enabled to cycle 4,080
     - 10 of 10
     - ``parameters clock edge in event cycle 4080, outside cycles 2759
       to 4079``
   * - sweep gate enable without reset
     - 4 of 10 (core_reset, shift, both stream runs)
     - ``neighbor_sum clock edge with the core in reset``
   * - moment gate enabled from cycle 1,120
     - 10 of 10
     - ``moments clock gave 1640 edges in cycles 1119 to 2759 ..., not
       1641``
   * - gate test enable taken from ``test_mode`` alone
     - 1 of 10 (shift)
     - ``moments clock edge with no event accepted since reset``
   * - ``~scan_en`` left out of the three SRAM wrappers
     - 1 of 10 (shift)
     - ``...u_pixel_table.u_sram.u_macro_checker enabled while scan_en is
       high``, and the same for all 13 macros
   * - parameter gate test enable tied to 0
     - 1 of 10 (shift)
     - ``parameters clock gate closed during a shift``
   * - gate test enable inverted in ``ipe``, so every gate is open in
       functional mode
     - 10 of 10
     - ``moments clock edge with the core in reset`` (core cycle 1)
   * - ``~scan_en`` left out of the sample buffer wrapper alone
     - 1 of 10 (shift)
     - ``...u_smp_b0_w1.u_sram.u_macro_checker enabled while scan_en is
       high``, and the same for the other five sample macros

The testbench of section 2.1 passes all its runs on every copy, so none of
these changes is seen at the ports. A copy of the bench whose parameter
window ends at cycle 9,000 fails the workload run with ``BENCH FAIL
workload: clock gate windows``, since no window of that unit is judged. The
last two changes were run with the bench's present file and run lists, and
the bench passes all ten runs on the unchanged RTL (build 64 s, runs 4.3 s).

2.6 Checks that stay outside the testbench
------------------------------------------

None of the gate and macro checks could be turned into a check at the
ports, for the reasons below.

- A gate held open or opened early gives its unit clock edges outside its
  slot. The units' counters start from the sequencer's start pulses, the
  moment sums are cleared by the first pair of the third pass, and the
  record fields are loaded only by the parameter program, so the extra
  edges change only power. With every gate open in functional mode the
  testbench passes all nine runs, which include resets at every step of the
  schedule and events at the 4,096-cycle interval.
- A gate closed while ``scan_en`` and ``test_mode`` are high, or a macro
  enabled then, matters only during a scan shift. A port test would have to
  raise ``scan_en`` in functional operation, for which the interface
  specification defines no result. On the stitched netlist ``scan_en`` also
  switches every flip-flop to its scan input, so such a run could not pass
  on the netlists, where the sign-off command runs the same testbench.
- The macro contents that a shift must keep are never seen at the ports
  afterwards either. After the core reset that ends a shift, every event
  writes all 3,072 words of its bank before the sweep reads it, every sweep
  writes each row buffer entry before it reads it, and every pixel-table
  entry is written once in each sweep before the cleaning passes read it.

The clock gate bench is therefore the project's own check of the clock
gates and macro enables, run apart from the sign-off command. Its survivors
in the mutant draws are listed in section 7.3.

3 Reference model
=================

The reference model (model/) computes one event bit for bit as the partition
specification defines it, from the samples to the four record words, with
every intermediate, and checks each stated register width. Its port model
runs framing, acceptance, resets and counters cycle by cycle. Its event
cases stand in tests/cases/ with an index, and ``python3
tests/model/test_model.py`` runs its self-checks (57 passed, 0 failed).
Three of them hold the testbench's image faint_triangle_zero_angle
(section 2.2) to its purpose: the model's rotation of that image reaches
an angle of exactly zero with Y negative, starting it one unit lower
changes the gradient field and nothing else, and tests/cases/bench/images.hex
holds the image's record. Each was seen to fail on a bad input (runs
start-angle-model-fault-1 and -2): pointed at
faint_row, the first two fail (Y is +15 there, and the record does not
change); with the gradient bit 48 of that record flipped in a copy of the
file, the third fails.

4 Unit tests
============

Each unit test builds its units alone in the simulator, with the kit's SRAM
models where the unit has macros, and checks them against a reference of its
own or the reference model. The results below are from one run of each
script.

.. list-table:: Unit tests
   :header-rows: 1
   :widths: 22 52 26

   * - Script
     - Units and checks
     - Result
   * - tests/unit/sweep/run.sh
     - window-sum and neighbour-sum units with line buffers and pixel table:
       lint, then the pixel-table entries of the model's event cases and of
       random events, and the cycle of the last table write
     - 76 passed, 0 failed
   * - tests/unit/cleaning/run.sh
     - cleaning and moment units: lint, directed and 12 random events
       against an own reference; a reference with the row shift on the
       wrong rows must be rejected
     - 40,328 passed, 0 failed; corrupted reference rejected (807
       mismatches)
   * - tests/unit/parameters/run.sh
     - parameter unit against 723 vectors from the model's microprogram,
       and the program length against its slot
     - 726 passed, 0 failed; done 1,072 cycles after start (slot 1,319)
   * - tests/unit/control/run.sh
     - lint of the control units and the crossing halves; sample writer,
       sequencer and AHB registers
     - 21, 337,234 and 53 passed, 0 failed

5 Proof of the crossing
=======================

tests/formal/run.sh proves the handshake between the domains with both
halves and their synchronizers. Each domain clock is a free choice of a
global clock, the resets are free, and every signal that crosses is seen
through a view that makes a sample free on every bit while the signal is
unsettled, which covers metastability and skew between bits. The safety
task proves that no mixed threshold word is used, that a status copy is
taken only while settled, that the counters read zero while the core is
seen in reset and that no status from before the latest core reset is
shown. The delivery task holds the clocks to the ratio of the design, two
or three ``clk`` edges in every ``hclk`` cycle, and proves that a written
word is committed to the core copy within 20 quiet ``hclk`` cycles, the
bound of the partition specification, section 9.3. The cover task reaches
the main sequences. The three tasks run side by side, each in a folder of
its own, and a task that has not ended after 30 minutes fails. Beside other
jobs at a load of 13 to 18 on 15 cores, every task ends within two minutes
and the delivery task within about a minute.

The delivery task leaves out the threshold word. A write is a free choice at
any fabric edge, since neither the delivery check nor the handshake reads
the word's value. In the same assertion as the bound, the task proves the
timeline of the slowest delivery, where the write comes just after the old
word was loaded and the old request has to finish first. Before the
timeline was added, the task took from 40 minutes to over an hour or ended
undecided, for the reasons given in the run record of the crossing proof.
The timeline is listed below, and each figure in it is the smallest that
holds.

.. list-table:: Timeline of the slowest delivery
   :header-rows: 1
   :widths: 16 84

   * - From cycle
     - Condition, with ``hclk`` cycles counted from the write
   * - 4
     - an old request still raised has the core's acknowledge
   * - 6
     - an old request still raised sees that acknowledge through the
       fabric's synchronizer
   * - 7
     - the written word is loaded, or the old request is dropped (WAIT_LOW
       or CONFIRM_LOW)
   * - 9
     - the written word is loaded, or the core's acknowledge is low
   * - 11
     - the written word is loaded, or the fabric's synchronizer shows the
       acknowledge low
   * - 12
     - the written word is loaded, or the fabric is in CONFIRM_LOW
   * - 13
     - the written word is loaded
   * - 14
     - the word is committed, or the new request is raised (REQUEST)
   * - 16
     - the word is committed, or the core has captured it
   * - 20
     - the word is committed

The commit itself comes by cycle 17 in the slowest case, three cycles inside
the bound: a run with the bound at 17 passes and one at 16 fails.

``make formal-mutant`` (tests/formal/mutant.sh) runs the delivery task on a
copy of the RTL whose core half never raises its acknowledge, and passes
only when the task fails. The task fails at cycle 4 of the timeline, and the
bound alone fails on the same copy.

The proof also answers three surviving mutants that the top-level
simulation cannot see (section 7). For each, the RTL was copied with the
mutant written in by hand and the safety task run on the copy.

.. list-table:: Crossing mutants in the safety proof
   :header-rows: 1
   :widths: 44 56

   * - Mutant
     - Result of the safety task
   * - status bundle loaded in every IDLE step instead of in COMMIT
     - fails at step 50: a status copy taken while the bundle changes
   * - no settle after the core is seen leaving reset
     - fails at step 38: a stale synchronizer sample is used
   * - CONFIRM_LOW goes to LOAD without a second low sample
     - fails at step 52: a stale synchronizer sample is used

6 Coverage
==========

``signoff run signoff/ipe.toml --only coverage`` runs every testbench run
on the RTL with line and branch coverage. All 1,098 lines (100%) and 500 of
503 branches (99.4%) are reached, against 90% each, by the testbench of
section 2.1 alone (run mut-own-1). No exclusion is used.
The three branches that are not reached are listed below.

.. list-table:: Branches not reached
   :header-rows: 1
   :widths: 40 60

   * - Place
     - Reason
   * - ipe_handshake_fabric, ``acknowledge_seen ? WAIT_LOW : LOAD``, then
       arm
     - the acknowledge rises between two low samples only through a
       metastable first sample, which the simulation does not model; the
       crossing proof covers it
   * - ipe_parameters, ``length_clipped ? 16'hFFFF``
     - no image reaches the clip: the standard deviation along an axis of a
       set of diameter D is at most D / 2, and the diameter of the array is
       41.4 pitches, so length stays below 21,190 (1/1,024 pitch)
   * - ipe_parameters, ``width_clipped ? 16'hFFFF``
     - width is at most length (lambda2 is at most lambda1)

7 Mutants
=========

7.1 Draws
---------

``signoff run signoff/ipe.toml --only design,bench,mutants -j 3 [--seed N]``
draws 30 mutants over all modules and 20 in control logic, and runs every
run of the testbench of section 2.1 on each. The bars are 85% of the first
group and 70% of the second, at a release as in every run. A mutant proved
to change no output is replaced, and one set aside by rule is redrawn. The
clock gate bench (section 2.5) is not run by the draws.

The draws below ran one at a time with three jobs, on a working tree whose
RTL, testbench, case files and configuration are those of commit 86bf7ed,
in which signoff/ipe.toml has no extra bench. The default draw's run also
measured coverage (section 6).

.. list-table:: Mutant draws
   :header-rows: 1
   :widths: 12 16 14 14 12 32

   * - Draw
     - Run
     - All modules
     - Control logic
     - Time
     - Result
   * - default
     - mut-own-1
     - 28 of 30
     - 16 of 20
     - 10 min
     - pass
   * - ``--seed 1``
     - mut-own-2
     - 24 of 30
     - 15 of 20
     - 13 min
     - fail, 80% against 85%
   * - ``--seed 3``
     - mut-own-3
     - 25 of 30
     - 19 of 20
     - 10 min
     - fail, 83.3% against 85%

The ``--seed 1`` and ``--seed 3`` draws miss the first bar, and so the
release bars, by two mutants and one. They stay listed misses. Each of
their survivors is argued in section 7.3 and none of them can be seen at
the ports, so no test was added for them. Four of them (``--seed 1``
numbers 7 and 9, ``--seed 3`` numbers 14 and 92) are macro enables that
ignore ``scan_en`` or clock gates held open, which the clock gate bench
catches outside the sign-off command. With it both draws reached 26 of 30
(runs mutants-s1-2 and mutants-s3-2 below).

The ``--seed 2`` draw was not run again. Before the clock gate bench was
taken out of the configuration, the draws counted it as an extra bench and
all four passed: default 29 of 30 and 17 of 20 (run mutants-default-2),
``--seed 2`` 30 of 30 and 18 of 20 (mutants-s2-2), ``--seed 3`` 26 of 30 and
20 of 20 (mutants-s3-2), ``--seed 1`` 26 of 30 and 15 of 20 (mutants-s1-2).
The testbench alone caught 28 of 30 and 18 of 20 of the ``--seed 2`` draw in
that run.

7.2 Survivors answered by tests
-------------------------------

The survivors below were killed by tests added to existing runs. Each kill
was first shown with the mutant's simulation on the new cases and then by
a draw. The default draw's 4 and the ``--seed 1`` draw's 97 are caught by
the images run in runs mut-own-1 and mut-own-2, and the ``--seed 3`` draw's
21 and 102 by the images and ahb runs in mut-own-3. The ``--seed 2`` rows
come from run mutants-s2-2.

.. list-table:: Survivors killed
   :header-rows: 1
   :widths: 10 40 50

   * - Draw, no.
     - Mutant
     - Test
   * - default 4
     - ipe_parameters: bit 3 of the stored d' forced to 1 in every
       parameter cycle, which also forces bit 3 of the stored ``|g|``
     - faint images (images run): with lambda1 in the hundreds, 8 more in
       ``|g|`` moves the gradient (faint_row gives 0x1FE against 0x1FD)
   * - 1, 97
     - ipe_parameters: size register follows Y in every cycle, so the
       normalization ignores a + b
     - bright_row and bright_pairs_apart (images run): a alone sets s = 6
       and 8; the mutant leaves length, width and theta wrong
   * - 2, 98
     - ipe_handshake_fabric: two settle cycles after every LOAD
     - lag sweep of the ahb run: STRAY_COUNT read older than 20 ``hclk``
       cycles
   * - 2, 105
     - ipe_handshake_fabric: settle counter decrements without end, so the
       loop stalls three cycles at every step
     - lag sweep of the ahb run
   * - 3, 21
     - ipe_neighbor_sum: bit 0 of the own sum at position 6 read from the
       row above lost in one row buffer
     - odd_sum_above (images run): the seed flag of one pixel changes
   * - 3, 102
     - ipe_handshake_fabric: no settle after the core is seen leaving reset
     - ahb run, after the lag sweep was added

7.3 Survivors that cannot be seen at the ports
----------------------------------------------

The survivors of the draws of section 7.1 are listed below, with those of
the ``--seed 2`` draw from run mutants-s2-2. They change no port in
functional mode, or change one only through effects that the zero-delay
simulation cannot show. Each is argued from the RTL and, where marked,
shown by simulation, by the crossing proof or by the clock gate bench. They
are not counted as caught.

.. list-table:: Survivors argued
   :header-rows: 1
   :widths: 10 34 56

   * - Draw, no.
     - Mutant
     - Reason
   * - default 19; 3, 14; 3, 92; 2, 16
     - one or all clock gates held open in functional mode (test enable of
       the window-sum or moment gate inverted or stuck at 1,
       ``gate_test_enable`` inverted, moment enable stuck at 1)
     - The extra edges change only power (section 2.6). The clock gate
       bench fails every run: gated edges in reset and outside the unit's
       window.
   * - default 100
     - ``scan_en`` taken as 1 in ``scan_en & test_mode``
     - Every gate opens while ``test_mode`` is high, which functional mode
       never has. The shift run of the clock gate bench fails.
   * - 2, 12
     - ipe_sequencer: the sweep gate enable without reset
     - Only sweep clock edges while the core is in reset, when the units
       are held in reset. The clock gate bench fails the shift, core_reset
       and stream runs.
   * - 1, 7; 1, 9
     - SRAM wrappers: the macro enable of the bank 1 word 0 sample macro,
       or of row buffer 2's low line macro, ignores ``scan_en``
     - Only during a scan shift (section 2.6). The shift run of the clock
       gate bench fails: the macro is enabled while ``scan_en`` is high.
   * - default 29
     - ipe_parameters: the value loaded into the round test's C flag
       inverted, in every load cycle
     - Equivalent. The mutant also inverts the flag in each of the 39 load
       cycles after the C capture (program steps 21 to 59), an odd number,
       so the flag ends equal to the design's before the record is loaded.
       A core reset clears both. The round and tilted images pass with the
       mutant on.
   * - default 94
     - ipe_handshake_core: the status bundle loaded in every IDLE step
       instead of in COMMIT
     - In simulation the fabric only gets counters a few cycles fresher,
       which the interface specification allows. The fault is a bundle
       that changes while the fabric samples it, which the crossing proof
       catches (section 5).
   * - default 102; 2, 102
     - ipe_parameters: the width clip flag never loaded, or loaded in every
       load cycle
     - Not loaded: the clip cannot be reached (section 6). Loaded every
       cycle: the last load is the mean time division, whose quotient is at
       most 16 x 184, so bit 16 is 0 there as in the design.
   * - default 103
     - ipe_window_sum: ``slot_valid`` without reset
     - After a core reset in the sweep the stale flag presents one slot at
       the first gated edge, before ``sweep_start``. It is slot (0, 0) with
       the reset sums of zero: it writes zeros to column 0 of row buffer 0,
       which row 0 of the sweep rewrites before rows 1 and 2 read it, and
       gives no pixel.
   * - 2, 104
     - ipe_cleaning: ``pair_last`` with every pair of the third pass
     - The third pass sends its 512 pairs in consecutive cycles, whatever
       the image, so the moment unit's finishing count restarts on each and
       runs from the last pair as in the design.
   * - 3, 7
     - ipe_sync: output of the fabric's core-running synchronizer without
       reset
     - It takes the reset value of its first stage at the first edge of a
       fabric reset, and every register that reads it is held in reset
       until then.
   * - 3, 17
     - ipe_handshake_fabric: CONFIRM_LOW goes to LOAD without a second low
       sample
     - The second sample guards against a metastable first one, which the
       simulation does not model; the crossing proof fails with the
       mutant (section 5).
   * - 3, 29; 3, 30
     - moment accumulator low part, and the lambda1 zero flag, without
       reset
     - Both are cleared or loaded in every event before they are read
       (first pair of the third pass, gradient capture).
   * - 1, 4
     - ipe_parameters: the no-spread flag also loaded with T + m = 0
     - T + m = 0 with a + b > 0 needs a' = b' = c' = 0 under a shift set by
       ``|d|`` or ``|e|`` of at least 2^29 (a + b). Since d^2 is at most
       Q^2 var(t) a (and e^2 at most Q^2 var(t) b), that needs Q above
       2^23, beyond 1,024 pixels of 8,188.
   * - 1, 20
     - gradient clip flag inverted at its register's output, and so on its
       hold path (reset value 1)
     - Equivalent. The flag is loaded in the gradient capture and toggles
       at every later parameter clock edge, an odd number in every
       program, so it ends equal to the design's before the record is
       loaded. Every run passes with the mutant on (run mut-own-2).
   * - 1, 22
     - the event threshold copy without reset
     - It is loaded by every parameter program before the record is loaded.
   * - 1, 29
     - bit length of Y wrong for values below 2^15
     - Only sizes above 30 bits change the normalization.
   * - 1, 99
     - ipe_handshake_fabric: no settle after the core is seen leaving reset
     - Stale synchronizer samples only; the crossing proof fails with the
       mutant (section 5).
   * - 1, 101; 1, 103
     - size copy loaded in every parameter cycle but the last load, and the
       sign of e' in every cycle but its capture
     - The moment sums are stable during the parameter slot, and the sign
       of Y last changes in step 32, so both end equal to the design's.
   * - 1, 102
     - the width clip flag loaded in every load cycle
     - As for the default draw's 102.
   * - 1, 111
     - ipe_sample_writer: the registered start flag without reset
     - It is read only with the registered valid flag, which is reset and
       loaded on the same edge.

7.4 A fault given outside the draws
-----------------------------------

The fault below was given from outside the draws as one that every test
of CI passed. The images run now holds an image that shows it.

.. list-table:: Fault given outside the draws
   :header-rows: 1
   :widths: 30 40 30

   * - Fault
     - Test
     - Runs
   * - ipe_parameters_engine, Z adder at load: first operand all ones in
       place of zero, so the rotation of program step 46 starts at
       -256 theta - 1, one unit of 2^-24 turn low
     - faint_triangle_zero_angle (images run, section 2.2): gradient 0xBC
       against 0xBD, no other field changes
     - start-angle-1: the images run on a copy of the RTL with the fault
       written in fails (53 of 54 records match; image 53's gradient
       differs). start-angle-0: the same copy passes the images run with
       the case file of commit a05742a (53 images).

The rotation's directions change only where the angle register is exactly
zero at the start of an iteration. Counted over the angle table, every
one of the 32,768 values of theta reaches zero somewhere in the 24
iterations, but all except 7 first at iterations 15 to 23 (31,749 of them
at 18 to 23). From there X moves only by the late shifts of Y (Y >> 15 to
Y >> 23), a few units at most against an X of up to 2^30. The gradient
field is 32 |g| / lambda1, so such a change shows mostly where lambda1 is
small, as in faint images, whose Y is small too: the shifts then give -1
where Y is negative and 0 where it is positive, so X moves by a unit or
two and the field changes in some of those images only. The reference
model with the rotation started one unit low gives the same record for
all 178 records of the eight case sets of commit a05742a. The
image was found by trying random faint images of three and four pixels in
the model with the rotation started one unit low; that search is not part
of the project. runs/start_angle.rst records the runs.

8 Figures
=========

The testbench prints its figures on ``FIGURE`` lines, which the sign-off
command collects. The figures below are from the default mutant draw's
bench step (``signoff run signoff/ipe.toml --only
lock,design,bench,goals,mutants -j 6``).

.. list-table:: Figures
   :header-rows: 1
   :widths: 36 18 46

   * - Figure
     - Value
     - Source
   * - Interval between records at full rate
     - 4,096 cycles
     - workload run, every interval of six events
   * - Latency, last sample word to ``rec_first``
     - 4,096 cycles
     - minimum and maximum over all nine runs (140 records)
   * - Simulation time of all runs
     - 1.9 s
     - sum of the nine runs' wall times (0.02 to 0.42 s each)
   * - Bench step of the sign-off command
     - 19 s
     - build and all runs

These figures predate the image of section 7.4. The bench step of run
ci-31 (``make ci``, commit 9eace34, images run with 54 images) gave the
same interval and latency, 4,096 cycles, over 141 records in all nine
runs, and took 14 s.

The interval of 4,096 cycles at 106 MHz is 25.9 kHz.

9 Saturation revision
=====================

9.1 Testbench of the revision
-----------------------------

The saturation revision (partition specification, section 12) is verified
with the base testbench and eco/bench.patch, which ``make eco-sources``
applies with the RTL patch to the copy of the sources under build/eco/src.
``signoff run signoff/ipe_eco.toml`` runs that copy. The patch keeps every
base run and changes the testbench in three ways:

- Every run reads its case file from tests/cases/bench_saturation/, written
  by ``python3 tb/gen_bench_cases.py --saturation`` from the model with the
  rule on. An image without a sample at +2,047 has the same record in both
  revisions, and the base files are written byte for byte as before when
  the option is left out.
- The record checker counts the pixels of each image that hold a 12-bit
  sample field of 0x7FF and compares the count with word 0 bits 37:27 of
  every record, a check that does not rest on the model.
- Two runs are added, listed below.

The runs that the revision adds to those of section 2.3 are listed below.

.. list-table:: Runs of the saturation revision
   :header-rows: 1
   :widths: 24 60 16

   * - Run
     - Stimulus and checks
     - Records
   * - saturation
     - the 21 images of section 9.2, each at its own threshold word,
       back to back at the 4,096-cycle interval
     - 21
   * - stream seed 3 (``+cases=stream_saturation``)
     - the random stream of section 2.3 over four bright showers with 9 to
       14 saturated pixels and two base showers, at six threshold words
     - 1

9.2 Cases
---------

The reference model's saturation cases (tests/cases/saturation/, written
by ``python3 model/gen_cases.py``) and eight images of the testbench's own
make up the saturation run. At P = 7 the windows cover samples 3 to 12, so
samples 0 to 2 and 13 to 15 enter no sum.

.. list-table:: Images of the saturation run
   :header-rows: 1
   :widths: 30 70

   * - Image
     - What it shows
   * - sat_sample_00, _02, _13, _15
     - a neighbour of a seed with one full-scale sample outside every
       window (the first and last samples, and the samples next to the
       outer windows): it is saturated with own sums of zero, joins with a
       charge of 65,535 and does not seed
   * - sat_minus_one, sat_near_full_scale
     - samples at -1 (0xFFF, all low eleven bits set) and at +2,046 are not
       full scale: both records equal the base ones
   * - sat_boundary_65535
     - at a boundary threshold of 65,535 the clamped charge still clears it
   * - sat_chain_third_pass
     - a saturated pixel with no charge of its own joins in the third pass,
       and a saturated pixel far from any seed is counted but not accepted
   * - sat_bright_centre
     - a bright saturated pixel: its neighbours seed on its unclamped sum,
       it joins as a boundary pixel, and its arrival time comes from the
       unclamped sums
   * - sat_would_be_seed
     - a saturated pixel whose neighbour sum clears the seed threshold,
       ringed by negative sums so that no other pixel seeds: the image is
       empty with one saturated pixel
   * - sat_shower
     - a shower whose core clips, with 28 saturated pixels
   * - sat_every_pixel, full_scale_positive, sat_every_pixel_shifted
     - 1,024 saturated pixels (the count needs bit 37), with a lone
       full-scale sample at every sample index in both sample banks
   * - sat_near_values_a, _b
     - every value one bit away from full scale (0x7FF with one of bits 0
       to 10 cleared, and 0xFFF) at every sample index, in both banks: no
       pixel is saturated
   * - sat_straddling_samples
     - full-scale samples 5 and 10, which straddle two sample words, and
       samples at -2,048
   * - sat_scattered_noise
     - one full-scale sample at each sample index on corner, edge and inner
       pixels over noise, most of them far from any seed
   * - sat_lattice_zero_thresholds
     - every pixel saturated but a lattice of 64 seeds at thresholds of
       zero: 1,020 pixels are accepted, 956 at 65,535, so the moment sums
       come near their widths
   * - sat_clipped_shower_default, _high
     - a bright shower with seven clipped pixels at two threshold words

The model's checks of the rule derive every revision entry of each
saturation case from the base entry (charge 65,535, seed flag clear,
boundary flag set, bit 30 set), find the saturated pixels from the sample
words, clean from the entries by the rule of section 5 and compare npix,
the seed count, the saturated count, the size and qmax of the record.
Hand-derived values cover the single saturated neighbour, the third pass,
the bright centre (offset 7 from the sums 5,047 and 4,547) and the would-be
seed. A copy of the model with the boundary flag taken before the clamp,
with the count limited to accepted pixels, or with saturated seeds left in
fails 7, 7 and 8 of the checks.

9.3 Pixel table
---------------

The pixel table has no port, so the sign-off command's runs cannot see
bit 30. tests/unit/pixel_table/tb_pixel_table.sv sends each model case
through the top level at its own threshold word, takes every pixel-table
write at the pins of the table's macro wrapper, and compares each entry,
written exactly once with a mask of one whole pixel, and the record's seed
count with the model's tables (tests/unit/sweep/model_tables.py). ``make
pixel-table`` runs it on the base RTL without the rule (41 cases) and ``make
eco-pixel-table`` on the patched copy with the rule (54 cases, the base
cases and the 13 saturation cases).

9.4 Runs on the base RTL
------------------------

``make eco-bench-on-base`` applies the bench patch alone to a copy of the
testbench and simulates the runs that the patch adds, and the pixel-table
test with the rule, on the unpatched RTL. It passes only when each of them
fails through record or pixel-table mismatches alone, with at least one
saturated count and one entry without bit 30 among them. A run that passes,
stops without a verdict or fails on another check fails the target. Its
result on the present RTL is below.

.. list-table:: Saturation runs on the base RTL
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - saturation
     - fails, 17 record mismatches, all in the saturated count
   * - stream seed 3
     - fails, 20 record mismatches, all in the saturated count
   * - pixel table with the rule
     - fails, 12 of 54 cases, 49 entries without bit 30

The target was seen to fail with the workload run added to its runs (it
passes on the base RTL), on an RTL copy with a syntax error (no verdict)
and on an RTL copy whose AHB read data has bit 0 inverted (errors other
than record mismatches).

9.5 Results
-----------

The results below are from ``signoff run signoff/ipe_eco.toml --only
bench,coverage,mutants -j 4`` on the patched copy.

.. list-table:: Sign-off of the revision's function
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Result
   * - bench
     - all 11 runs pass (41 s with the build), the saturation run with 21
       records matched and stream seed 3 with 31
   * - coverage
     - 1,128 of 1,128 lines and 510 of 513 branches, the three branches of
       section 6
   * - mutants, default draw
     - 28 of 30 and 16 of 20, with the survivors that the base draw had
       before the clock gate bench (section 7). One mutant falls in the
       saturation logic and is caught by the saturation run.

The pixel-table test on the patched copy passes all 54 cases. The other
draws of the revision are below. Neither revision's configuration runs the
clock gate bench of section 2.5, so the draws of both keep the survivors at
the clock gates and macro enables. Every survivor outside the saturation
logic is a survivor of the base draw with the same seed (section 7.3).

.. list-table:: Mutant draws of the revision
   :header-rows: 1
   :widths: 16 22 22 40

   * - Draw
     - All modules
     - Control logic
     - Result
   * - ``--seed 2``
     - 28 of 30
     - 18 of 20
     - pass
   * - ``--seed 3``
     - 26 of 30
     - 19 of 20
     - pass (25 of 30 before the near-full-scale images were added)
   * - ``--seed 1``
     - 24 of 30
     - 15 of 20
     - fail, 80% against 85%, as in the base draw

The ``--seed 1`` draw misses the first bar by two mutants, as the base
draw does (section 7.1), and stays a listed miss.

The clock gate bench runs on the patched copy with ``TOP=ipe_tb_gates
DESIGN=build/eco/src/design.json bash tb/run.sh``, which adds the shift run
to the revision's eleven runs. All twelve runs pass on the present copy
(build 88 s, runs 7.3 s). While it was an extra bench of a copy of the
revision's configuration, every draw of the revision passed with it:
default 29 of 30 and 17 of 20 (run mutants-eco-gates-1), ``--seed 3`` 27 of
30 and 20 of 20 (mutants-eco-gates-s3) and ``--seed 1`` 26 of 30 and 15 of 20
(mutants-eco-gates-s1).

Mutant 13 of the ``--seed 3`` draw held bit 44 of the bank 1 word 2
wrapper at 1 in its full-scale compare, so that sample 14 at 0x7EF would
read as full scale in one bank. No image had such a value, and the
mutant survived. The images sat_near_values_a and _b now give every value
one bit away from full scale at every sample index in both banks, and the
saturation run catches the mutant (saturated count 1 where the image has
none).

The draws place few mutants in the saturation logic, so twelve more were
written by hand into a copy of the patched RTL and run with all 11 runs
and the pixel-table test in the simulator. All but one are caught.

.. list-table:: Mutants of the saturation logic written by hand
   :header-rows: 1
   :widths: 44 56

   * - Mutant
     - Caught by
   * - edge check of a sample wrapper skips its last sample
     - saturation run, pixel table (3 cases)
   * - edge check of word 2 starts one sample late (sample 13)
     - saturation run, pixel table (2 cases)
   * - window check skips sample 12
     - saturation run, pixel table (1 case)
   * - saturated count not cleared at the sweep start
     - images, saturation and stream seed 3 runs
   * - saturated count taken without the neighbour-sum enable
     - none (see below)
   * - boundary flag from the unclamped charge
     - saturation run, pixel table (7 cases)
   * - saturated pixels may seed
     - images, saturation and stream seed 3 runs, pixel table (10 cases)
   * - table charge not clamped
     - saturation and stream seed 3 runs, pixel table (12 cases)
   * - edge flag taken from the filling bank
     - every run, pixel table (10 cases)
   * - saturation flag one stage early
     - saturation and stream seed 3 runs, pixel table (9 cases)
   * - saturation flag not kept in the line buffers
     - images, saturation and stream seed 3 runs, pixel table (12 cases)
   * - boundary flags counted in place of bit 30
     - every run

The count without the neighbour-sum enable differs only while the
pixel-table write flag is high with the neighbour-sum clock stopped. The
last table write of a sweep is in cycle 1,114 (sweep unit test) and the
clock runs to cycle 1,119, so the flag is low whenever the clock stops, and
a core reset clears it. Images whose last pixel is saturated pass with the
mutant. It is equivalent in functional mode.

9.6 Equivalence of the revision
-------------------------------

``make eco-equivalence`` proves the revision's final netlist equal to the
patched RTL. The negative proof of the 1.1 release (now ``make
equivalence-negative REVISION=eco NEGATIVE_REACH= NEGATIVE_ADDED=yes``)
runs the same job on a copy of that netlist in which the first added
two-input NAND or NOR by name (eco_saturation_0171, in the increment of the
saturated count) is swapped for the other, and passes only on a verdict of
not equivalent. The checker
named the count's registers as the points that differ but ended undecided
(exit 2 after 2,478 s), since a run in which the designs part must hold a
saturated pixel-table write of a sweep and it found none. The NOR2 of the
full-scale flag (eco_saturation_0206) ended undecided as well. With the
copy left unchanged (``SWAP_GATE=no``) the proof passes in 26 s and the
target fails too.

The added logic acts only in a sweep, and a run from reset needs over
3,000 cycles (an event of 3,072 sample words, then the sweep) before the
designs can part, which the checker's search for a run does not reach. The
job therefore also takes other starts (``EQ_START``). With ``coupled`` only
the fabric reset is held and the core's registers power up in any state
that is alike in paired bits; with ``settled`` there is no reset at all.
Both claim more than the flow's proof, and both pass on the unchanged
netlist in about 30 s (runs eco-negative-3 and eco-negative-4). On each
swapped gate the checker again named the changed register as the point that
differs, and for eco_saturation_0206 proved the gate a cause, but found no
run to a difference and ended undecided after 612 to 1,259 s. A job with
the registers paired one to one, which would decide a difference in one
frame, is itself undecided on the unchanged netlist (the 44 spare flops and
the clock gates' inverter trees have no partner), so it cannot serve.

On the added logic the proof has therefore not been seen to end as not
equivalent, and that stays a listed miss: what limits it is that the
checker answers "not equivalent" only with a run it can replay, and finds
none to the sweep. The checker's diagnosis, which names the swapped gate
and the register behind it each time, is the strongest evidence so far
that the proof sees a change in the added logic.

``make equivalence-negative`` shows that the job can fail on each
revision's netlist. ``REVISION`` picks the netlist (eco, metal, or base for
the 1.1 base). The target first proves the unchanged netlist, which must
pass, so that a later verdict is due to the swap alone. It then swaps one
two-input NAND for the NOR of the same size, or the other way round, in a
copy and runs the job again. It passes only if the checker exits with 1
and reports not equivalent. A pass, an undecided end or a crash fails it,
and with ``SWAP_GATE=no`` it fails on the passing proof.

The gate is the NAND2 or NOR2 nearest to the AHB read data output, found
by walking back through the netlist and through registers by their data
input. On all three netlists it is _25984_, which forms the next value of
the ``hrdata[4]`` register. A read of the threshold register in the first
cycle after reset shows the change, since the default threshold has bit 4
set. The table below gives the runs, each with two threads.

.. list-table:: Proofs that must find a swapped gate
   :header-rows: 1

   * - Run
     - Netlist
     - Unchanged
     - Swapped copy
   * - eco-negative-6
     - saturation revision on release 1.2
     - equivalent, 23 s
     - not equivalent, 72 s
   * - eco-negative-7
     - release 1.2
     - equivalent, 29 s
     - not equivalent, 138 s
   * - eco-negative-8
     - 1.1 base
     - equivalent, 16 s
     - not equivalent, 103 s

In each trace both resets are held over two clock edges. They end together
with a read of the threshold register, and the designs differ at
``hrdata[4]`` at the first rising edge of hclk after reset. With the copy
unchanged, both proofs passed in 19 to 23 s and the target failed. The
trace's waves of ``hrdata`` do not show the read value in either design,
so the cycle count rests on the stated frame and the input waves.

These runs show that the comparison works on each netlist and ends in a
verdict when a difference can be reached within a few cycles. They show
nothing about a difference in logic that acts late. A netlist without the
small-image flag compared with sources that have it also ended undecided
(293 and 1,480 s, run eco-negative-9), naming the record register's bit
42: a fault that acts only at a record load leaves the proof undecided,
and since only a pass counts, the revision's own proof then fails rather
than passing.

10 Small-image revision
=======================

10.1 Testbench of the revision
------------------------------

Release 1.2 (partition specification, section 13) is verified with the
base testbench and eco/small/bench.patch, which ``make metal-sources``
applies with the RTL and model patches of eco/small to the copy under
build/metal/src. ``make eco-sources`` applies them to the saturation
revision's copy before its own patches. Each copy writes its own cases
from its patched model (``model/gen_cases.py``, then
``tb/gen_bench_cases.py``, with ``--saturation`` in the saturation copy),
and the testbench reads them from the folder of its own package file, so
the checkout's cases stay those of release 1.1. The patch keeps every run
and changes the testbench in three ways:

- The record checker names word 0 bit 42 ``small`` and bits 47:43
  ``reserved0`` in a mismatch.
- The record checker compares bit 42 of every record with its own bits
  26:16 (1 below 3), a check that does not rest on the model.
- Four images are added to the images run, listed below. With them the run
  holds images with npix 0 (noise_only and seven more), 1, 2, 3 and up to
  1,024.

The images that the patch adds are listed below.

.. list-table:: Images of the small-image flag (images run)
   :header-rows: 1
   :widths: 30 70

   * - Image
     - What it shows
   * - small_one_pixel
     - a lone seed ringed at distance 2 by own sums of -2,000, so that no
       neighbour seeds: npix 1, flag set
   * - small_two_pixels
     - the same seed with one boundary pixel of charge 200: npix 2, flag
       set
   * - small_three_pixels
     - the same seed with two boundary pixels: npix 3, flag clear
   * - small_corner_three
     - a charge of 600 on pixel (0, 0), whose two neighbours seed on it:
       npix 3, No spread, flag clear

``make metal-model`` models every image of the images and saturation runs
with the release 1.1 model and the patched one. The records must be equal
but for bit 42, which must follow the rule, and npix 0 to 3 and both flag
values must be met (78 images pass). A copy with the bench patch but the
release 1.1 model fails 15 of the checks.

10.2 Runs on release 1.1
------------------------

``make metal-bench-on-base`` applies the bench and model patches alone to a
copy and simulates the images run on the release 1.1 RTL and on its routed
netlist (build/ipe/13_final.v, kit cell models without timing). It passes
only when each fails through bit 42 alone: every printed error is a model
mismatch in the field ``small`` alone, a flag error against npix, or the
shortfall of matched records, with as many flag errors as mismatches and
no error left unprinted. Its result on the present design is below.

.. list-table:: Small-image runs on release 1.1
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - images on the RTL
     - fails, 10 records differ at bit 42 alone (npix 0 on eight images,
       npix 1 and 2), each also breaks the flag rule
   * - images on the routed netlist
     - fails, the same 10 records

The target was seen to fail with the release 1.2 RTL in place of the base
(the run passes), on an RTL copy whose word 0 bit 43 is set (errors beyond
the bench's print limit), and its check of the log on logs with an AHB
error added, with a second field in a mismatch, with the flag errors
removed and with the verdict removed. The release 1.1 testbench passes the
images run on the same netlist.

11 What is not verified
=======================

The following was not run or cannot be seen by the checks above:

- the testbench on the synthesized and final netlists (``gatesim``), which
  needs the layout's netlists;
- the saturation revision's testbench on its netlists, and the rule on
  window positions other than P = 7;
- pixel-table bit 30 in the sign-off command's runs, which cannot see the
  table (the pixel-table test covers the model's cases only, not the
  testbench's own images or random events);
- scan shift through the chains, which exist only in the stitched netlist
  (tests/scan/ holds its own check);
- the gated clocks and the macro enables, which only the clock gate bench
  checks, on the RTL alone and outside the sign-off command's runs (sections
  2.5 and 2.6);
- the ``--seed 1`` and ``--seed 3`` mutant draws, which miss the first bar
  with the testbench alone (section 7.1);
- metastability and skew at the crossing, which the top-level simulation
  does not model and the crossing proof covers;
- power, timing and everything after synthesis;
- ``WINDOW_POSITIONS`` other than the value in the package; the case files
  must be rewritten when it changes.

