# Halfmoon-IPE

Halfmoon-IPE is the image cleaning and parameterization partition of a
Cherenkov camera event processor. It takes triggered events of 1,024
hexagonal pixels with 16 samples each, finds each pixel's integration
window, cleans the image with a seed threshold and three boundary passes,
and sends a four-word record of Hillas parameters exactly 4,096 cycles
after each event's last sample word. It is a flat block in IHP SG13G2 at
106 MHz with 13 SRAM macros and about 31,000 standard cells, with an
AHB-Lite register slave on a 50 MHz fabric clock.

![Routed layout](doc/layout.png)

The picture shows the final routed base revision of release 1.1 (run
full-7, commit 9651aff): three columns of sample and line-buffer macros,
one for each sample word, the pixel table at the bottom of the third column
and the logic in the channels and the east region.

The block ships in two revisions with one outline and one pin placement.
The base revision is built by the main flow. The saturation revision
clamps and counts pixels with a full-scale sample (specification,
section 12), and is built as an ECO on the base's routed database from the
patches in eco/. From release 1.1 the base layers also hold 11 groups of
spare cells beside the units and a free load on every clock leaf, for a
later fix in the metal layers alone (doc/floorplan.rst, section 8).

## Status

Release 1.1 is signed off. One `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of commit 9651aff (run full-7, eight threads, empty home)
gave SIGNOFF PASS for signoff/ipe.toml with 28 checks passed and for
signoff/ipe_eco.toml with 29, none open, and every one of the project's own
checks passed on both revisions: clock report, pin check, views and their
check, scan flush through all eight chains, four-state reset run, the
revision's equivalence proof, its runs on the base RTL (which must fail),
the pixel-table tests, the crossing proof, whose delivery task took 129 s,
and the proof's mutant, which must fail. runs/signoff.csv holds the figures
that the run recorded, and runs/release_1_1.rst the run's verdict lines.
The later commits change documents, run records, log excerpts and
signoff/pending, which no longer lists the delivery task and lists the
open items below that have figures (the latch-up rules and the negative
equivalence check), and add
one option to the equivalence job (`EQ_START`, tools/README.rst), whose
default writes the job file of full-7 unchanged (compared line by line
with full-7's job, which differs only in its thread count). `make ci` passed from clean clones with an empty home
on commits 53c0b7d (run ci-7, 9 min 42 s), 1712d4e (run ci-8, 10 min
6 s), 98db029 (run ci-9, 10 min 10 s), 0192f5e (run ci-10, 12 min
22 s), 2e1800b (run ci-11, 9 min 33 s) and b3b7a9f (run ci-12, 10 min
31 s).

The signed-off DRC runs the kit's main rules, and leaves the kit's extra
rules out as the command provides for IHP blocks of over 10,000 cells,
since their slowest groups take hours. The extra rules were run apart on
each revision's final GDS with three times the time-out (`signoff run
signoff/ipe_drc_extra.toml --only drc` and the same with
signoff/ipe_eco_drc_extra.toml), on GDS streamed from the same DEF as
full-7's (the files differ only in their date records): runs drc-extra-2
(base) and drc-extra-3 (saturation revision), runs/drc_extra.rst. Every
group that finished found no marker, the 179 front-end rules included. The
latch-up rules LU.c and LU.c1 had not finished on either GDS after 299 and
280 minutes, when the runs were stopped for the release. Second runs
drc-extra-4 and drc-extra-5, with a core each and no load beyond the core
count, again found no marker in any finished group (the front-end group in
240 and 235 minutes against 155 on 1.0), and the latch-up group had still
not finished after 356 minutes when they were stopped so that their record
could land. No run gave a verdict, and those two rules are not checked on
the 1.1 GDS. On the 1.0 base GDS they passed in 276 minutes.

Open items and known weaknesses:

- The kit's latch-up rules LU.c and LU.c1 have not been checked on the 1.1
  GDS of either revision (above): unfinished after 356 minutes on one core
  each, longer than a working session leaves for the run.
- `make eco-equivalence-negative` must see the revision's equivalence proof
  end as not equivalent on a netlist with one added gate swapped. On both
  gates tried it ended undecided: from reset (2,478 s and 2,182 s, runs
  eco-negative-1 and -2, commit cefa2ac), with the core's registers
  starting alike in any state (1,195 and 1,259 s, eco-negative-3) and with
  no reset (642 and 612 s, eco-negative-4), both on commit a37a331. The checker names the swapped gate's
  register each time but finds no run to a difference, since the added
  logic acts only in a sweep over 3,000 cycles after reset; the unchanged
  netlist passes each of these starts in about 30 s. The target fails and
  is not part of `make signoff` (doc/verification.rst, section 9.6).
- The clock tree of the 1.1 base came out about 1 ns later at the slow
  corner than in 1.0 (mean register arrival 4.37 ns in full-7, commit
  9651aff, against 3.39 ns in full-5), after the channel A spare groups
  moved beside the unread read pins. Port skew rose from 0.394 to 0.424 ns
  and stays within 0.5 ns. The tree's first
  fork lies about 500 um further south-west than in 1.0 and its trunk bends
  there with small inverters; why the tree builder chose that was not
  found; without the spare flops on the clock the tree stage gives
  4.29 ns (run cts-nospare-1, commit 6c78a8c), so they are not the cause
  (runs/spare_cells.rst, section 2).
- No metal-only change has been made with the spares yet, so the procedure
  of doc/floorplan.rst, section 8.3 is written but not exercised.
- The gate-window bench counts for the mutation check as an extra bench,
  which the sign-off command does not count at a release; by the design's
  own bench alone, the draws of seeds 1 and 3 stay below the 85% bar
  (doc/verification.rst, section 7).
- The saturation revision's whole sign-off runs its mutants without the
  gate-window bench. signoff/ipe_eco_gates.toml adds it and is run apart:
  the default draw and seeds 1 and 3 then pass (29 of 30 and 17 of 20;
  26 and 15; 27 and 20; runs mutants-eco-gates-1, -s1 and -s3 on commit
  2e1800b's configuration), with the base draws' survivors
  (doc/verification.rst, section 9.5; runs/after_release_1_1.rst).

The RTL has not changed since commit 40ec72a, and the saturation revision
changes it only through eco/rtl.patch. The outline is a core of
3,130.56 x 1,568.70 um inside a die of 3,150.72 x 1,591.38 um.

## Targets

The figures are those of run full-7 (commit 9651aff) unless the row names
another run; the crossing proof's runs formal-1 to formal-4 ran on the
task of commit c36e8cf, and the extra DRC runs on the full-7 layouts. Slack is the worst over both modes, with extracted parasitics
and 5% OCV.

| Target | Specification | Base revision | Saturation revision | State |
|---|---|---|---|---|
| Setup, slow corner | 106 MHz (9.433 ns), 0.30 ns uncertainty | +0.452 ns | +0.450 ns | met |
| Setup, typical and fast corners | as above | +2.216 ns, +3.154 ns | +2.214 ns, +3.153 ns | met |
| Hold, slow, typical, fast corners | 0.05 ns uncertainty | +0.366, +0.208, +0.116 ns | +0.366, +0.208, +0.116 ns | met |
| Port budgets | west 4.2 ns in, east 3.8 ns out, AHB 9.0 ns each way | every port path met; worst output setup +1.197 ns (slow), output hold +0.150 ns (fast) | every port path met; worst output setup +1.190 ns (slow), output hold +0.150 ns (fast) | met |
| Port skew | 0.5 ns (clk), 0.6 ns (hclk) | 0.424 ns, 0.007 ns | 0.424 ns, 0.007 ns | met |
| SRAM clock lead | about 1.0 ns slow, at least 0.35 ns fast | 0.89 to 1.21 ns slow, 0.38 to 0.51 ns fast (`make clock-report`) | 0.89 to 1.21 ns slow, 0.38 to 0.51 ns fast | met |
| Static IR drop | 2% a rail | VDD 0.032%, VSS 0.025% at 53.2 mW | VDD 0.032%, VSS 0.025% at 53.3 mW | met |
| DRC, main rules | no marker, no waiver | 0 markers (590 rules) | 0 markers (590 rules) | met |
| DRC, extra rules | no marker | not in the whole runs; runs drc-extra-2 and -4: 0 markers in every group that finished; LU.c and LU.c1 not finished after 299 and 356 minutes | not in the whole runs; runs drc-extra-3 and -5: 0 markers in every group that finished; LU.c and LU.c1 not finished after 280 and 356 minutes | open (latch-up rules) |
| LVS | clean | 0 opens, 0 shorts, 574,195 instances | 0 opens, 0 shorts, 573,567 instances | met |
| Throughput, latency | an event every 4,096 cycles, record exactly 4,096 cycles after the last word | 4,096, 4,096 to 4,096 | 4,096, 4,096 to 4,096 | met |
| Cells | about 31,000 | 31,645 at the sign-off's synthesis, 6,897 flops | 234 added, 0 moved (at most 250 and 400) | met |
| Spare cells (not in the cell count) | room for a fix of about 20 gates and 4 flops in any unit | 11 groups: 330 spares (286 logic cells, 44 scan flops) and 88 tie cells, 6,027 um2 | the same, none used | met |
| Clock-leaf room | free loads for added or moved flops | every leaf at most 7 loads under the fanout limit of 8; 2,263 free loads | the same, less the 19 loads that the revision's flops take | met |
| Macros | 13 | 13 | 13 | met |
| Outline | 2:1, 53% of the core at RTL freeze | die 3,150.72 x 1,591.38 um, core 3,130.56 x 1,568.70 um; 53.0% at synthesis, 58.6% placed | same, frozen | met |
| Layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | routing check passes | routing check passes | met |
| Crossing proof | safety, delivery, cover | all three pass; delivery in 129 s (full-7) and 53 to 69 s in runs formal-1 to formal-4; fails on a dropped acknowledge (`make formal-mutant`) | same crossing RTL | met |

## Tests

The test command is `make ci`. It runs:

- `signoff run signoff/ipe.toml --only lock,design,bench,mutants,coverage`:
  the locked limits, the design description, the testbench on the RTL
  (which fails on a record that is not exactly 4,096 cycles after its
  event), the mutation check and coverage, both also with a second bench
  that checks every gated clock against its unit's window and the SRAM
  enables during a scan shift (Halfmoon-IPE verification, section 2.5).
  The goals, among them the outline's die area, need the layout and are
  judged in `make signoff`;
- the reference model's self-checks (`python3 tests/model/test_model.py`);
- the unit tests in tests/unit/;
- the flow through global placement and scan stitching, which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply pin, followed by the floorplan check
  (flow/check_floorplan.tcl);
- the equivalence proof of the stitched netlist against the RTL;
- `signoff run signoff/ipe.toml --early` on the placed design;
- the four-state reset run and the scan flush through every chain;
- the crossing proof (`make formal`) and its mutant (`make
  formal-mutant`), which passes only when the delivery task fails on a
  core that never acknowledges.

Outside CI, `make signoff` builds both revisions from synthesis to GDS, runs
the whole sign-off on each, and then the project's own checks on each final
layout: `make clock-report` (insertion delay, skew and SRAM clock lead at
each corner), `make check-pins`, `make views` and `make check-views`, the
scan flush and the four-state reset run on each final netlist, the
revision's equivalence proof (`make eco-equivalence`), its saturation runs
on the base RTL, which must fail (`make eco-bench-on-base`), the pixel-table
tests, and the crossing proof (`make formal`) and its mutant. The final
stage of each layout fails unless every spare cell stands fixed and tied.
`make signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv. `make
eco-equivalence-negative` is run apart (see Status).

## Hand-off

`make views` and `make views REVISION=eco` write each revision's views into
build/handoff/: GDS, abstract LEF, Liberty at the slow, typical and fast
corners, netlists, SPEF at each RC corner, the SDC of each mode written from
the final database, and the pin order. doc/integration.rst gives the
chip team the pins, clocks, port budgets, supply straps, scan chains and the
checks that were not run.

## Releases

Each release ships both revisions as make builds them from its commit: the
base revision is the default, and the saturation revision is the base's
routed database with the ECO of eco/ applied, for use once the saturation
rule is approved.

| Version | Commit | Signed off by | Changes |
|---|---|---|---|
| 1.0 | 9215a6a | run full-5 (`make signoff` of commit fbe6479), confirmed by full-6 (commit 95ee54f) | first release of both revisions; the extra DRC rules were run on the base GDS only, and the crossing proof's delivery task ended undecided in full-6 |
| 1.1 | 9651aff; later commits change documents, run records, an equivalence-job option whose default job is unchanged, an analysis script and a separate mutant configuration, not the build or the signed-off configurations | run full-7 (`make signoff SIGNOFF_ARGS=--record` of commit 9651aff) | spare-cell groups and clock-leaf room in the base; the saturation revision rebuilt on it (234 cells added, 0 moved, flags 78 to 93 um from their leaves); delivery task of the crossing proof restructured; gate-window bench; extra DRC rules on both GDS (runs drc-extra-2 to -5), the latch-up rules unfinished |

## Tools

The project needs the `signoff` command, which is its sign-off, together
with the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD, KLayout, Yosys with SymbiYosys, Verilator and
Python 3. Only SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, floorplan, verification, integration notes |
| rtl/ | SystemVerilog RTL, one module per file; rtl/files.f lists them |
| eco/ | the saturation revision: RTL and bench patches, its added logic and hook table |
| model/ | bit-exact reference model and case generator |
| tb/ | top-level testbench |
| tests/ | generated cases, model checks, unit tests, formal proof, own checks |
| constraints/ | SDC by mode |
| flow/ | one Tcl script per layout stage, settings by stage, ECO stages, views |
| tools/ | tool commands, synthesis script, tool notes |
| signoff/ | sign-off configurations, locked limits and pending items |
| runs/ | table of runs and run records |
