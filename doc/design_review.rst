.. ===========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ===========================================================================

==========================
Halfmoon-IPE design review
==========================

1 Scope
=======

The plan was reviewed before design work against the requirements alone.
Each finding was worked through as a concrete case and is kept only where
the case fails. The table gives the failing case, its severity, the fix in
the specification or the reason for none, and the test or run that covers
it. Rows R1 to R12 come from the first review of the plan, rows S1 to S5
from a second one, row E1 from a review of the saturation revision's
RTL change, and rows M1 to M5 from a review of the small-image change of
release 1.2, which worked concrete images and schedules against the
specification and the change's plan alone.

2 Findings
==========

The findings and their cover are listed below. Test names refer to the
testbench runs (tb/, ``+test=NAME``), the reference model checks
(tests/model/), the unit tests (tests/unit/) and the flow checks.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Unsigned samples make a quiet pixel with samples 0, -3, +1, -2 read
       as 0, 4,093, 1, 4,094, so every pixel seeds; a -1 sample would
       count as full scale in the saturation revision.
     - High
     - Samples are 12-bit two's complement, full scale +2,047; sums are
       signed and a negative peak sum gives charge 0.
     - bench run ``images`` (``noise_only``); saturation model case ``sat_minus_one``
   * - R2
     - One counter for both the record of event A and the hand-over of
       event B lost A's words 1 to 3 when B came exactly 4,096 cycles
       later; a wrapping counter re-released old records.
     - Medium
     - Saturating event timer expired by reset; record register with its
       own output counter.
     - bench assertion on four-word records; bench run ``framing`` (last
       words 4,096 to 4,099 apart, idle gap over 8,192 cycles); bench run
       ``core_reset`` (event in the first cycle after reset)
   * - R3
     - 16-bit sum fields made 9 positions need 16 line-buffer macros.
     - Medium
     - 14-bit sum fields: 13 macros up to 9 positions.
     - elaboration assertion in the neighbour-sum unit; floorplan check
       counts 13 macros
   * - R4
     - "Centred in the 16 samples" has two readings at 6, 8 and 10
       positions.
     - Low
     - s0 = floor((13 - P) / 2).
     - bench run ``images`` and model cases with a single-sample pulse at
       each of the 16 samples
   * - R5
     - A reset of one side in mid-handshake let the fabric take a stale
       acknowledge and pass a threshold that was neither old nor new.
     - High
     - Acknowledge synchronizer resets to busy; crossing copies load only
       on handshake edges; core reset state shown in STATUS.
     - formal proof of the crossing (tests/formal/); bench runs
       ``core_reset`` and ``fabric_reset``
   * - R6
     - Circular vectoring turns a vector by at most 99.9 degrees, so an
       image along 60 degrees read 49.9 degrees; linear quotients above 2
       did not converge.
     - High
     - Quadrant pre-rotation; normalized operands for every linear-mode
       operation.
     - model cases of lines at 0 to 150 degrees; residual assertion in the
       parameter unit; bench run ``images``
   * - R7
     - Zero thresholds with an empty image gave 0/0; a round blob gave a
       firm orientation; five pixels in a row gave a negative eigenvalue.
     - Medium
     - Exact numerators, classes decided on them, clamp before the root.
     - model cases (empty at zero thresholds, one pixel, hexagon, rows of 3
       and 5); square-root operand assertion; bench run ``images``
   * - R8
     - In the saturation revision a pixel whose only full-scale sample is
       outside its window never joins; a 10-bit count reads 0 for 1,024.
     - Medium
     - Boundary flag from the clamped charge; 11-bit count field.
     - model cases of the saturation revision (``sat_sample_00``, ``sat_sample_02``, ``sat_sample_13``, ``sat_boundary_65535``, ``sat_chain_third_pass``, ``sat_every_pixel``); the revision's bench runs ``saturation`` and the seed-3 stream, and the pixel-table test (``make eco-pixel-table``)
   * - R9
     - Two thresholds in two words could reach the core as a pair never
       written.
     - Medium
     - One 32-bit threshold register.
     - bench run ``thresholds``; crossing proof, safety task (no mixed
       word), in run full-7
   * - R10
     - An asynchronous reset through a synchronizer could not give the
       fixed release edge, so a start word in the first cycle was lost.
     - Low
     - Resets released synchronously by the chip and timed as inputs.
     - bench runs ``core_reset`` and ``fabric_reset`` (transfer in the
       first cycle); recovery and removal in sign-off timing
   * - R11
     - Samples outside every window have no read path, so the saturation
       capture cost 268 to 293 cells, over the 250 allowed.
     - High
     - Detection at the macro pins of channel A in columns 0 and 2, free
       sites and clock-leaf fanout reserved there.
     - the revision adds one registered full-scale flag in each of the
       four wrappers instead of capture registers. On the 1.0 base no
       clock leaf lay within 50 um of the pins, so the flags joined leaves
       about 290 um away (run eco-1). The 1.1 base places spare groups
       sample_w0 and sample_w2 beside these pins, whose spare flops bring
       leaves there, and keeps a free load on every leaf: the flags join
       those leaves 78 to 93 um away, and the revision adds 234 cells and
       moves none (run spare-4-eco, runs/eco_saturation.rst section 5;
       SIGNOFF PASS of the revision in run full-7)
   * - R12
     - SRAM hold was read at an 8 ps clock slew; at a realistic slew it is
       about 1.1 ns and the clock lead fell short.
     - Low
     - Macro clocks planned 1.0 ns early (slow) and at least 0.35 ns (fast).
     - sign-off hold at the slow and fast corners on every routed run,
       macro pins included; ``make clock-report`` in each ``make signoff``
       (run full-4: leads 0.96 to 1.26 ns slow, 0.41 to 0.53 ns fast)
   * - S1
     - The hexagonal grid was undefined: a seed at row 1, column 5 and a
       candidate at row 0, column 6 are neighbours only if odd rows are
       shifted east.
     - High
     - Odd rows shifted east; neighbour offsets and coordinates in the
       specification, section 3.
     - model case ``neighbour_row1_col5``; bench run ``images``
   * - S2
     - Exact numerators alone: two equal pixels side by side can give a
       negative smaller eigenvalue and a huge width. Clamp alone: one pixel
       at x = 21 shows a spread of about 41e from rounding.
     - High
     - Both: exact numerators decide the classes and the smaller
       eigenvalue is clamped at zero.
     - model cases ``two_pixels``, ``one_pixel``; bench run ``images``
   * - S3
     - Interpolating the time around "its peak" has a zero denominator for
       sums 1,000, 2,000, 3,000 and no value at the end positions.
     - Medium
     - Peak of the neighbour sum, centroid of the three clamped own sums,
       defined for den = 0 and at both ends.
     - model cases ``late_pixel``, ``peak_first_position``, ``peak_last_position``; bench
       run ``images``
   * - S4
     - With the core released 40 us before the fabric, an event was
       cleaned with an uninitialised threshold copy.
     - High
     - Core flag cleared by reset and set by the first capture; defaults
       used while clear.
     - bench run ``core_reset`` (event before the first capture)
   * - S5
     - After a core reset the fabric showed the old counters for 60 to
       90 ns, between the end of the synchronized reset state and the first
       new bundle.
     - Medium
     - Counters read zero from the reset until a bundle captured after it
       is loaded.
     - crossing proof (safety and delivery tasks, runs
       formal-1 to formal-4 and full-7, with ``make formal-mutant``
       failing the delivery task on a dropped acknowledge); bench run
       ``core_reset`` (AHB read in the first cycles after the reset)
   * - E1
     - The saturation revision's record word 0 bits 37:27 were defined
       only in the specification's section 12; the interface gave no
       value for them, so the ports could not be verified from it.
     - Low
     - The interface states the field for both revisions. The review
       worked full scale in each of the 16 samples at the window edges and
       the image corners, events 4,096 cycles apart in alternating banks,
       counts of 0 and 1,024 and core resets in the sweep through the
       patched RTL against the model, and found no functional fault.
     - bench runs ``saturation`` and ``stream`` seed 3 of the revision,
       which check bits 37:27 in every record against the bench's own
       count; ``make eco-bench-on-base``
   * - M1
     - The plan's gates, a 9-input NOR of npix_held[10:2], give the flag
       for npix = 3 as well (a three-pixel image leaves with bits 17:16 =
       11 and bit 42 = 1), against the definition of 0, 1 or 2.
     - High
     - The delta states npix < 3 over all eleven bits (eco/small/
       ipe_small_delta.sv); its first mapping had the fault and was
       replaced before any layout was kept.
     - ``make metal-equivalence`` (release 1.2 netlist against the patched
       RTL); images ``small_three_pixels`` and ``small_corner_three``
       (npix 3, flag clear) in the revision's ``images`` run
   * - M2
     - The spares that the change takes, and whether the saturation
       revision competes for the same group, were not stated.
     - Medium
     - The change takes 12 of the parameters group's 26 logic spares
       (runs/metal_change_1_2.rst); the saturation revision adds its own
       cells and takes no further spare, and moves the change's 12 spares
       beside their registers. The change's long wires to that group
       break the design's load limit in release 1.2, which stays open.
     - frozen and goals checks of signoff/ipe_metal.toml (0 cells added,
       removed, moved or resized); the final stage's spare check with the
       used spares listed
   * - M3
     - The documents do not state how the 256-bit record maps onto the
       shift register, so a flag wired into word 3 bit 42 (seeds bit 10)
       could not be told from one in word 0.
     - Low
     - The change targets record_words[42], which word 0 bit 42 leaves
       from first, and words 1 to 3 keep their bit 42.
     - record checker of the revision compares whole records against the
       model, including the seeds field of word 3 and cog_x bit 10 of
       word 1
   * - M4
     - Section 7 still called bits 47:42 reserved and zero, and nothing
       said that release 1.1 sends 0 in bit 42.
     - Medium
     - The record table, section 6.3 and the interface give bit 42 and its
       rule; section 13 says that 1.1 sends 0.
     - record checker's rule check (bit 42 against the same record's
       bits 26:16) in every run of the revision; ``make metal-model``
   * - M5
     - The reason given (fewer than three pixels define no ellipse) does
       not match the rule, which counts accepted pixels with charge 0
       too: a three-pixel image with one charged pixel has no ellipse and
       a clear flag.
     - Low
     - The specification states that the flag follows npix alone, for
       every class, and that a trigger that wants every image without an
       ellipse also tests bits 38 and 39.
     - image ``small_corner_three`` (npix 3, no spread, flag clear)
