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

The picture shows the routed base revision (the final DEF of commit
1d1619e, drawn by `make picture PICTURE_DEF=build/ipe/13_final.def`):
three columns of sample and line-buffer macros, one for each sample word,
the pixel table at the bottom of the third column and the logic in the
channels and the east region. Release 1.2 changes only wires on Metal1 to
Metal4 around the parameters spare group, which this scale does not show,
so the picture stands for it too.

The block ships in three revisions with one outline and one pin placement.
The base revision, with the function of release 1.1, is built by the main
flow. Release 1.2 adds the small-image flag in record word 0 bit 42
(specification, section 13) by a change of the metal layers alone on the
base's routed database, with 12 of the spare cells that the base layers
hold beside the units (doc/floorplan.rst, section 8). The saturation
revision clamps and counts pixels with a full-scale sample (specification,
section 12), and is built as an ECO on release 1.2's routed database from
the patches in eco/small and eco/, so it carries the flag too.

## Status

No revision is signed off. Each configuration is SIGNOFF OPEN on one item
that the sign-off command cannot serve: the scan enable is timed in shift
mode against each clock, and the command's crossing check fails on the
paths that the constraints cut between the two clocks' budgets (below).
Release 1.2 also keeps its load limit open. The figures come from run
full-12, `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit
36e9bef, with the locked limits beside it (lock passed), an empty home
and an empty build folder: make built the three layouts from the committed files (base DEF
sha256 95b1a5fd..., release 1.2 4610652f..., saturation revision
136d7023...), ran the three configurations and then every own check, in
1 h 23 min. It wrote runs/signoff.csv. The release bars were not run,
since each configuration has an open item, which they do not allow. The
commits after 36e9bef change the pending list (a row for the early run
that CI makes), the tools notes, run records, documents and this file;
commit 9eace34 adds one image to the testbench's images run and three
model self-checks that hold it to its purpose (Halfmoon-IPE verification,
sections 2.2 and 7.4). None of them changes the RTL, the constraints or
the flow; the bench, mutant and coverage figures of full-12 come from the
images run without that image.
`.ci/run` (`make ci`) passed from clean clones with an empty home of
commit eca4dbd (run ci-28, 11 steps in 7 min 34 s), of commit 15f5895
(run ci-29, 11 steps in 7 min 17 s), of commit fc3c28f (run ci-30, 11
steps in 7 min 58 s) and of commit 9eace34 (run ci-31, 11 steps in 5 min
48 s; the default mutant draw caught 28 of 30 and 16 of 20 with the new
image), of commit 2058775 (run ci-32, 11 steps in 6 min 15 s) and of
commit 69e4800 (run ci-33, 11 steps in 5 min 58 s). The commits after
9eace34 change documents, run records and this file.

The shift mode times `scan_en` from its port to the 6,941 scan
flip-flops, the 5 clock gates and the 13 SRAM enables against its budget
of 40% of each clock's period, and the routed ECO stage splits the nets of
its tree that extraction puts over the 64 fF load limit (51 buffers)
(runs/scan_enable_timing.rst). So the base layers differ from those of the
release 1.1 layout (DEF eaa061ff...) from the routed ECO stage on, in
those buffers, their wires and two more splits of clock-tree nets; stages
1 to 10 are the same. Release 1.2 and the saturation revision are built on
this base by their scripts.

- signoff/ipe.toml, the base layers that every revision starts from:
  SIGNOFF OPEN, 28 checks passed, constrained open on
  `crossings/shift` alone (full-12).
- signoff/ipe_metal.toml, release 1.2: SIGNOFF OPEN, 28 checks passed,
  open on the same item and on electrical: the design's 64 fF load limit is
  broken at 12 pins (119.2 fF worst, u_parameters.npix_held[5] at the slow
  corner). Frozen base layers, clock tree, ports, pins, pin order, outline
  and the grid's layers (Metal5, TopMetal1, Via4, TopVia1) pass; 0 cells
  added, removed, moved or resized; 34 nets routed anew.
- signoff/ipe_eco.toml, the saturation revision on release 1.2: SIGNOFF
  OPEN, 29 checks passed, open on the same item alone: 235 cells added
  against the goal of 250 and 12 moved against 400, frozen against release
  1.2, electrical, mutants with the design's own testbench (28 of 30, 16
  of 20), equivalence and the rest pass. The revision moves the 12 spares
  that release 1.2 used beside the registers that they serve
  (runs/metal_change_1_2.rst, section 5).

The project's own checks passed in full-12 on all three revisions: clock
report, the scan enable report (every pin timed in shift mode at both
corners) and its fault (the report fails with the functional
constraints), pin check, views and their check, scan flush through all
eight chains, four-state reset run, the equivalence proofs of release 1.2
(13 s) and the saturation revision (15 s) against their patched RTL, the
proofs that must find a swapped gate near the AHB read data on both (not
equivalent in 50 and 46 s), the mask report (7 changed masks, Metal1 to
Metal4 and Via1 to Via3, no front-end or held layer) and its fault (a
moved cell fails it), the latch-up rules in tiles on the base's and the
saturation revision's GDS (0 markers, 632 and 708 s) and their fault,
the small-image model check (78 cases) and its runs on the 1.1 RTL and
netlist, which must fail at bit 42, the saturation runs on the base RTL,
the pixel-table tests, the crossing proof (safety, delivery in 28 s,
cover) and its mutant. runs/signoff.csv holds the recorded figures,
runs/full12_signoff_excerpt.txt the verdict lines and the report lines of
the open items, and runs/scan_enable_timing.rst the runs that time the
scan enable.

Open items and known weaknesses:

- The sign-off's crossing check fails in shift mode on every revision
  (`constrained`, item `crossings/shift`, 6,959 pins on the base). The
  scan enable has one budget against each clock, 16 ns in shift mode, and
  the shift constraints time it at each pin against that pin's own clock,
  which meets it (in full-12, setup +14.29 ns by the own report and hold
  +0.068 ns at the fast corner by the sign-off). The two clocks are asynchronous, so the constraints cut the
  paths from the budget against one clock to the other clock's registers
  by two false paths through the port. The command takes those pairs as
  clock crossings, which need a bound of at most 9.433 ns (the
  specification's crossing limit) that would hold the 16 ns input delay,
  so no constraint can meet it: a bound in place of the false paths
  failed by 16.4 ns (runs se-try-1, se-try-2). signoff/pending lists it as
  a fault of the command ('tool:'), for the early run too, and `make
  scan-enable-report` stands in: it walks the port's fan-out in each final
  database and fails unless each of its pins has a timed setup and hold
  path from the port at both corners (runs se-base-1, se-metal-1,
  se-eco-1, and in full-12); with the functional constraints, which hold
  the port at 0, it fails (se-fault-1). That check is no sign-off.
- Release 1.2 breaks the design's 64 fF load limit at the eleven npix_held
  register outputs and one inverter (119.2 fF worst, runs full-9,
  full-11 and full-12, commits 7b67bd1, cc0b623 and 36e9bef). The parameters spare group, the nearest, lies 326 um from the
  record register and about 440 um from those registers, and a change in
  metal can add no buffer. Three routes of different kind missed the
  limit: the plain route on Metal2 to Metal4 (above), triple spacing on
  Metal3 and Metal4 (54 to 91 fF at nominal extraction, run
  metal-spacing-1, trial scripts on commit 75687d8) and Metal4 with Metal5
  (101 fF worst, run metal-m5-1, commit 690f4d6), which would also change
  the held Metal5 and Via4 masks. A driver may carry about 47 fF of wire at
  nominal extraction; each wire's 140 to 214 um north or south on Metal4
  takes most of that alone. A later base release would place a spare
  group by the record register (runs/metal_change_1_2.rst, section 4).
- Sign-off has not checked the kit's latch-up rules LU.c and LU.c1: the
  command runs that group flat on one core, and on a base GDS, whose
  front-end layers release 1.2 keeps, it has not ended in any run. On the
  present base's GDS, run drc-extra-10 (command version 1.6d) was stopped
  after 234 minutes so that the results could land; every other extra
  group found no marker, the front-end group in 163 minutes. On the GDS
  of the earlier base layout (DEF eaa061ff...) the longest run was
  stopped after 365 minutes (drc-extra-7, with no other sign-off run
  beside it), and drc-extra-8 and drc-extra-9, with the same flat
  one-thread script of version 1.6d, after 313 minutes each
  (runs/drc_extra.rst). This stands in
  signoff/pending as a fault of the command ('tool:'), and an own check
  stands in for it: `make drc-latchup` runs the same two rules, cut
  unchanged from the kit's deck, flat in 300 um tiles on 6 threads, and
  found 0 markers on the earlier base GDS in 994 s (run lu-tiles-1) and on
  the saturation revision's in 1,010 s (run lu-tiles-eco-1), both on
  commit 495180d; its fault, a 17 um abutted tie without a contact, fails
  LU.c (run lu-fault-1); inside run full-12 it found 0 markers on the
  present base and saturation GDS (632 and 708 s). That check is no
  sign-off.
- The equivalence proof has not been seen to end not equivalent on a
  swapped gate in the saturation revision's added logic, which acts only
  in a sweep over 3,000 cycles after reset: it ended undecided in every
  start tried (runs eco-negative-1 to -4, commits cefa2ac and a37a331). It
  does end not equivalent on a gate near the AHB read data in each
  revision (full-12, commit 36e9bef, doc/verification.rst, section 9.6).
- With the design's own testbench alone, the mutant draws of seeds 1 and 3
  stay below the 85% bar (24 and 25 of 30, runs mut-own-2 and -3 in the
  working tree of commit 2ce6e43); no survivor can be seen at the ports.
  The default draw passes (28 of 30, 16 of 20, mut-own-1, same tree). The
  clock gate bench, which kills the held-open gate mutants, reaches inside
  the design and so runs outside sign-off (`make gate-bench`, in CI).
  A fault given from outside the draws, the rotation of program step 46
  started one unit of 2^-24 turn low (the angle adder's first operand at
  load all ones), passed every CI test; the images run now fails on it
  (faint_triangle_zero_angle, run start-angle-1 on commit 9eace34's case
  files; Halfmoon-IPE verification, section 7.4; runs/start_angle.rst).
  The seeds 1 and 3 draws were not run again with that image.
- Crosstalk is not checked by sign-off. The layout tool's repair estimates
  that switching neighbours could move one net of the core reset tree
  (net29349, a 150 um Metal5 hop between two buffers) by 0.62 of the
  supply in the base and 0.63 in the saturation revision. Two own checks
  simulate the trees at transistor level (ngspice, the kit's cells and
  models, slow and fast corners), with all coupled neighbours switching
  at once. `make reset-noise` passed on all three present layouts (runs
  noise-base-2, noise-metal-2, noise-eco-2, commit 36e9bef's layouts):
  net29349 dips by 0.705 of the supply at its receiver and the receiver's
  output by 0.009, no flop lost its level, and no glitch passed a
  receiving cell by more than 0.083 of the supply; with ten times its
  coupling the named net fails it (noise-fault-1, on the earlier layout).
  `make clock-noise` found no register taking a false edge on the 2,532
  clock-tree nets of the base, nor on the nets that release 1.2 (142) and
  the saturation revision (822) change, and no buffer's or gate's output
  moving by more than 0.068 of the supply (runs clock-noise-base-3,
  clock-noise-metal-2, clock-noise-eco-2); with sixty times the coupling
  of a leaf net its registers take a false edge (clock-noise-fault-1, on
  the earlier layout). The glitch at the SRAMs' clock pins (up to 0.26 of the supply)
  is not judged, since the kit has no transistor netlist of the macros.
  Both checks are bounds without timing windows and no sign-off; crosstalk
  on data nets stays unchecked (doc/integration.rst, section 10;
  runs/reset_noise.rst).
- The base's clock tree holds one buffer that drives nothing
  (tree_split_037613, sg13g2_buf_8, in all three revisions), left by the
  tree builder; it costs its own switching power and a little load on
  its input net (doc/integration.rst, section 10).
- The 1.1 clock tree is about 0.8 ns later than 1.0's on the final
  layouts. Without the spare stage it returns to 1.0's (3.613 against
  3.548 ns at the tree stage, run cts-nospare-2, a clone of main with an
  uncommitted spare-stage switch); the spare cells act by standing in the
  rows while the tree is built, and no single group is the cause
  (runs/clock_tree_1_1.rst). Port skew is 0.418 ns (full-12), within 0.5
  ns. The tree stages were not run again in this change, whose layout is
  the same as the earlier one up to detailed routing. The runs used a make
  switch for the spare stage that is not committed, since it would rebuild
  the base's stages.

The RTL has not changed since commit 40ec72a; release 1.2 changes it only
through eco/small/rtl.patch and the saturation revision through
eco/rtl.patch as well. The outline is a core of
3,130.56 x 1,568.70 um inside a die of 3,150.72 x 1,591.38 um.

## Targets

The figures come from run full-12 (`make signoff SIGNOFF_ARGS=--record`, commit 36e9bef), each read from the sign-off report of its configuration or from make's output; the scan enable's slack of the own report from runs se-base-1, se-metal-1 and se-eco-1 (runs/scan_enable_timing.rst); the extra DRC rules from run drc-extra-10 on the base GDS of the same DEF.

| Target | Specification | Base | Release 1.2 | Saturation revision on 1.2 | State |
|---|---|---|---|---|---|
| Setup, slow corner | 106 MHz (9.433 ns), 0.30 ns uncertainty | +0.444 ns | +0.443 ns | +0.440 ns | met |
| Setup, typical corner | as above | +2.211 ns | +2.211 ns | +2.209 ns | met |
| Setup, fast corner | as above | +3.151 ns | +3.150 ns | +3.150 ns | met |
| Hold, fast corner | 0.05 ns uncertainty | +0.068 ns (scan enable, shift mode; functional mode +0.116) | +0.068 ns | +0.068 ns | met |
| Scan enable, shift mode | 40% of each clock's 40 ns period, against that clock's registers | 6,959 pins timed; setup +14.29 ns, hold +0.043 ns (own report, hand-off parasitics) | the same | 6,978 pins timed; +14.29 ns, +0.043 ns | met against each clock; the sign-off's crossing item open (command) |
| Port skew | 0.5 ns (clk) | 0.418 ns | 0.418 ns | 0.417 ns | met |
| Static IR drop | 2% a rail | 0.0315% VDD, 0.0248% VSS | the same | 0.0316% VDD, 0.0248% VSS | met |
| Power (workload) | reported | 53.2 mW | 53.2 mW | 53.4 mW | reported |
| DRC, main rules | no marker, no waiver | 0 markers | 0 markers | 0 markers | met |
| Load limit | 64 fF a driver (design SDC) | met in both modes | 12 pins over, 119.2 fF worst | met (release 1.2's spares moved beside their registers) | open on 1.2 |
| LVS | clean | clean | clean | clean | met |
| DRC, extra rules | no marker | every group but the latch-up rules 0 markers (drc-extra-10); LU.c and LU.c1 not ended by sign-off; own tiled run 0 markers (full-12) | front-end layers of the base (mask report) | latch-up rules by the own tiled run 0 markers (full-12); other extra rules not run | open (latch-up rules in sign-off) |
| Throughput, latency | an event every 4,096 cycles, record exactly 4,096 cycles after the last word | 4,096, 4,096 to 4,096 | 4,096, 4,096 to 4,096 | 4,096, 4,096 to 4,096 | met |
| Cells | about 31,000; a change in metal adds none; the saturation revision at most 250 added and 400 moved | 31,645 at synthesis, 6,897 flops | 0 added, removed, moved or resized; 12 spares used | 235 added, 12 moved (release 1.2's spares) | met |
| Nets routed anew | reported | | 34 (31 connected by the change, 3 that lay over used spare pins) | 795 against release 1.2 | reported |
| Masks changed | metal and vias below Metal5 only | | Metal1 to Metal4, Via1 to Via3 (`make mask-report`) | | met |
| Spare cells (not in the cell count) | room for a fix of about 20 gates and 4 flops in any unit | 11 groups: 330 spares (286 logic cells, 44 scan flops), 88 tie cells, 6,027 um2 | 12 logic spares of the parameters group used, 318 left | none more used; the 12 used ones moved beside their registers | met |
| Clock-leaf room | free loads for added or moved flops | 2,263 free loads | the same | less the 19 loads that the revision's flops take | met |
| Macros, outline | 13; 2:1 | 13; die 3,150.72 x 1,591.38 um, core 3,130.56 x 1,568.70 um | same, frozen | same, frozen | met |
| Crossing proof | safety, delivery, cover | all three pass (delivery 28 s in full-12); fails on a dropped acknowledge | same crossing RTL | same crossing RTL | met |
| Equivalence to the patched RTL | proved | | EQUIVALENT in 13 s | EQUIVALENT in 15 s | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: crossings/shift (command) | SIGNOFF OPEN: electrical (load limit), crossings/shift | SIGNOFF OPEN: crossings/shift | open |
| Release bars (`--release`) | nothing open | not run: an item is open | not run | not run | open |

Spare cells by group, read from the base DEF of full-12 and from the list of used
spares that release 1.2's spare stage writes (build/metal/1_spares.spares):

| Group | Logic spares | Scan flops | Tie cells | Used by release 1.2 | Left |
|---|---|---|---|---|---|
| parameters | 26 | 4 | 8 | 12 logic (four NOR2, two NAND2, two A21OI, one AND2, one OR2, two inverters) | 14 logic, 4 flops |
| ahb, cleaning, moments, pixel_table | 26 each | 4 each | 8 each | none | all |
| neighbor_w0, neighbor_w1, neighbor_w2 | 26 each | 4 each | 8 each | none | all |
| sample_w0, sample_w1, sample_w2 | 26 each | 4 each | 8 each | none | all |
| All 11 groups | 286 | 44 | 88 | 12 | 274 logic, 44 flops |

## Tests

The test command is `make ci`. It runs:

- `signoff run signoff/ipe.toml --only lock,design,bench,mutants,coverage`:
  the locked limits, the design description, the testbench on the RTL
  (which fails on a record that is not exactly 4,096 cycles after its
  event), the mutation check and coverage with that testbench alone;
- the clock gate bench (`make gate-bench`), which checks every gated
  clock against its unit's window and the SRAM enables during a scan shift
  from inside the design, and so runs outside sign-off (Halfmoon-IPE
  verification, sections 2.5 and 2.6). The goals, among them the
  outline's die area, need the layout and are judged in `make signoff`;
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

Outside CI, `make signoff` builds the three revisions from synthesis to GDS,
runs the whole sign-off on each, two at a time, and then the project's own
checks on each final layout: `make clock-report` (insertion delay, skew and
SRAM clock lead at each corner), `make scan-enable-report` (a timed setup
and hold path in shift mode from `scan_en` to each pin that it reaches)
and, once, its fault, `make check-pins`, `make views` and `make
check-views`, the scan flush and the four-state reset run on each final
netlist, each change's equivalence proof (`make metal-equivalence`, `make
eco-equivalence`) and the proof that must find a swapped gate (`make
equivalence-negative`), the mask report and its fault, the kit's latch-up
rules in tiles on the base's and the saturation revision's GDS and their
fault (`make drc-latchup`, `make drc-latchup-fault`), the small-image and
saturation runs on the 1.1 RTL, which must fail, the pixel-table tests, and
the crossing proof (`make formal`) and its mutant. The final stage of each
layout fails unless every spare cell stands fixed and tied, or is listed
as used. `make signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv;
the release bars run in a make signoff of their own (`make signoff
SIGNOFF_ARGS=--release`, last run in full-11 on commit cc0b623), since
the command refuses them
together with `--record`. Apart from make signoff, `make reset-noise
REVISION=base` (or metal, eco) simulates every reset-tree net of a final
layout at transistor level, about 22 minutes on 10 jobs, and `make
reset-noise-fault` must see it fail on a net with ten times its coupling;
`make clock-noise` and `make clock-noise-fault` do the same for the clock
trees, about 32 minutes on 11 jobs for the base, and a revision runs only
the nets that differ from the base's (runs/reset_noise.rst). Three runs side by side
with the crossing proof ran this 48 GB machine out of memory twice (full-8
and full-9), so the saturation revision's run starts when the base's
ends.

## Hand-off

`make views` and `make views REVISION=eco` write each revision's views into
build/handoff/: GDS, abstract LEF, Liberty at the slow, typical and fast
corners, netlists, SPEF at each RC corner, the SDC of each mode written from
the final database, and the pin order. doc/integration.rst gives the
chip team the pins, clocks, port budgets, supply straps, scan chains and the
checks that were not run.

## Releases

Each release ships its revisions as make builds them from its commit: the
base revision is the default, release 1.2 is the base's routed database
changed in metal by eco/small, and the saturation revision is release
1.2's database with the ECO of eco/ applied, for use once the saturation
rule is approved.

| Version | Commit | Signed off by | Changes |
|---|---|---|---|
| 1.0 | 9215a6a | run full-5 (`make signoff` of commit fbe6479), confirmed by full-6 (commit 95ee54f) | first release of both revisions; the extra DRC rules were run on the base GDS only, and the crossing proof's delivery task ended undecided in full-6 |
| 1.2 | cc0b623, which makes the release's sign-off reproducible from a clean clone (the layouts are those of 495180d); later commits change documents, run records and the pending list, and add the crosstalk checks of the reset and clock trees, run apart | not signed off: run full-11 (`make signoff SIGNOFF_ARGS=--release` of commit cc0b623) gave signoff/ipe_metal.toml SIGNOFF FAIL at the release bars on the load limit alone (119.2 fF against 64; three routes of different kind missed it), and SIGNOFF PASS for signoff/ipe.toml and signoff/ipe_eco.toml, with the record of full-9 and full-9-eco | small-image flag in record word 0 bit 42 by a change in metal with 12 spares (7 masks: Metal1 to Metal4, Via1 to Via3); saturation revision rebuilt on it, with those spares moved beside their registers; clock gate bench outside sign-off; proofs that must fail near hrdata; mask report; own tiled check of the latch-up rules, which sign-off cannot end |
| 1.1 | 9651aff; later commits change documents, run records, an equivalence-job option whose default job is unchanged, an analysis script and a separate mutant configuration, not the build or the signed-off configurations | run full-7 (`make signoff SIGNOFF_ARGS=--record` of commit 9651aff) | spare-cell groups and clock-leaf room in the base; the saturation revision rebuilt on it (234 cells added, 0 moved, flags 78 to 93 um from their leaves); delivery task of the crossing proof restructured; gate-window bench; extra DRC rules on both GDS (runs drc-extra-2 to -5), the latch-up rules unfinished |

## Tools

The project needs the `signoff` command, which is its sign-off, together
with the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD, KLayout, Yosys with SymbiYosys, Verilator,
ngspice (the crosstalk checks of the reset and clock trees) and Python 3. Only SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review, floorplan, verification, integration notes |
| rtl/ | SystemVerilog RTL, one module per file; rtl/files.f lists them |
| eco/ | the saturation revision (RTL and bench patches, its added logic and hook table) and, in eco/small, release 1.2's patches, delta and hooks |
| model/ | bit-exact reference model and case generator |
| tb/ | top-level testbench |
| tests/ | generated cases, model checks, unit tests, formal proof, own checks |
| constraints/ | SDC by mode |
| flow/ | one Tcl script per layout stage, settings by stage, ECO stages, views |
| tools/ | tool commands, synthesis script, tool notes |
| signoff/ | sign-off configurations, locked limits and pending items |
| runs/ | table of runs and run records |
