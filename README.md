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

The picture shows the final routed base revision of run full-5 (commit
fbe6479): three columns of sample and line-buffer macros, one for each
sample word, the pixel table at the bottom of the third column and the
logic in the channels and the east region.

The block ships in two revisions with one outline and one pin placement.
The base revision is built by the main flow. The saturation revision
clamps and counts pixels with a full-scale sample (specification,
section 12), and is built as an ECO on the base's routed database from the
patches in eco/.

## Status

One `make signoff` from a clean checkout of commit fbe6479 (run full-5,
eight threads) gave SIGNOFF PASS for signoff/ipe.toml with 28 checks passed
and for signoff/ipe_eco.toml with 29, none open, and every one of the
project's own checks passed on both revisions: clock report, pin check,
views and their check, scan flush through all eight chains, four-state
reset run, the revision's equivalence proof, its runs on the base RTL
(which must fail), the pixel-table tests and the crossing proof, whose
delivery task took 2,376 s. By that run both revisions are signed off.

A second `make signoff` on commit 95ee54f (run full-6), which differs from
fbe6479 in documents, the run record and CI's check list only, gave SIGNOFF
PASS again for both (29 and 30 checks, the record check now comparing
against runs/signoff.csv), and every own check passed except the crossing
proof's delivery task, which ended undecided at its 60-minute limit. An
undecided proof is not a pass, so that task is listed in signoff/pending
and its limit was raised to two hours. No `make signoff` has run with the
new limit; one `make formal` on commit 33f6cb8 with it was stopped
undecided after 56 minutes when the session ended.

The signed-off DRC runs the kit's main rules, and leaves the kit's extra
rules out as the command provides for IHP blocks of over 10,000 cells,
since their slowest groups take hours. The extra rules were run once in
full on the base revision's final GDS with three times the time-out
(run drc-extra-1 of commit a719c2a, `--only drc` with
signoff/ipe_drc_extra.toml): all three DRC items
passed with no marker after 285 minutes, the latch-up rules LU.c and LU.c1
taking 276 of them (runs/base_closure.rst, section 3). They have not been
run on the saturation revision's GDS.

The RTL has not changed since commit 40ec72a, and the saturation revision
changes it only through eco/rtl.patch. The outline is a core of
3,130.56 x 1,568.70 um inside a die of 3,150.72 x 1,591.38 um.

## Targets

The figures are those of run full-5 (commit fbe6479) unless the row names
another run. Slack is the worst over both modes, with extracted parasitics
and 5% OCV.

| Target | Specification | Base revision | Saturation revision | State |
|---|---|---|---|---|
| Setup, slow corner | 106 MHz (9.433 ns), 0.30 ns uncertainty | +0.430 ns | +0.418 ns | met |
| Setup, typical and fast corners | as above | +2.193 ns, +3.198 ns | +2.185 ns, +3.194 ns | met |
| Hold, slow, typical, fast corners | 0.05 ns uncertainty | +0.405, +0.232, +0.121 ns | +0.405, +0.232, +0.122 ns | met |
| Port budgets | west 4.2 ns in, east 3.8 ns out, AHB 9.0 ns each way | every port path met; worst output setup +1.115 ns (slow), output hold +0.152 ns (fast) | every port path met; worst output setup +1.114 ns (slow), output hold +0.152 ns (fast) | met |
| Port skew | 0.5 ns (clk), 0.6 ns (hclk) | 0.394 ns, 0.008 ns | 0.407 ns, 0.008 ns | met |
| SRAM clock lead | about 1.0 ns slow, at least 0.35 ns fast | 0.96 to 1.26 ns slow, 0.41 to 0.53 ns fast (`make clock-report`) | 0.96 to 1.27 ns slow, 0.41 to 0.53 ns fast | met |
| Static IR drop | 2% a rail | VDD 0.028%, VSS 0.023% at 52.5 mW | VDD 0.028%, VSS 0.023% at 52.6 mW | met |
| DRC, main rules | no marker, no waiver | 0 markers (590 rules) | 0 markers (590 rules) | met |
| DRC, extra rules | no marker | not in the whole runs; 0 markers in run drc-extra-1 (commit a719c2a, same DEF as full-5), 285 minutes | not run | met on base, not run on the revision |
| LVS | clean | 0 opens, 0 shorts, 576,822 instances | 0 opens, 0 shorts, 576,204 instances | met |
| Throughput, latency | an event every 4,096 cycles, record exactly 4,096 cycles after the last word | 4,096, 4,096 to 4,096 | 4,096, 4,096 to 4,096 | met |
| Cells | about 31,000 | 31,645 at the sign-off's synthesis, 6,897 flops | 225 added, 0 moved (at most 250 and 400) | met |
| Macros | 13 | 13 | 13 | met |
| Outline | 2:1, 53% of the core at RTL freeze | die 3,150.72 x 1,591.38 um, core 3,130.56 x 1,568.70 um; 53.0% at synthesis (`make check-floorplan` on the full-5 layout), 58.4% placed | same, frozen | met |
| Layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | routing check passes | routing check passes | met |
| Crossing proof | safety, delivery, cover | all three pass in full-5, fbe6479 (delivery in 2,376 s); delivery undecided at 60 minutes in full-6, 95ee54f | same crossing RTL | open |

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
- the four-state reset run and the scan flush through every chain.

Outside CI, `make signoff` builds both revisions from synthesis to GDS, runs
the whole sign-off on each, and then the project's own checks on each final
layout: `make clock-report` (insertion delay, skew and SRAM clock lead at
each corner), `make check-pins`, `make views` and `make check-views`, the
scan flush and the four-state reset run on each final netlist, the
revision's equivalence proof (`make eco-equivalence`), its saturation runs
on the base RTL, which must fail (`make eco-bench-on-base`), the pixel-table
tests, and the crossing proof (`make formal`). `make signoff
SIGNOFF_ARGS=--record` also writes runs/signoff.csv.

## Hand-off

`make views` and `make views REVISION=eco` write each revision's views into
build/handoff/: GDS, abstract LEF, Liberty at the slow, typical and fast
corners, netlists, SPEF at each RC corner, the SDC of each mode written from
the final database, and the pin order. doc/integration.rst gives the
chip team the pins, clocks, port budgets, supply straps, scan chains and the
checks that were not run.

## Release 1.0

Release 1.0 is tag v1.0. It ships both revisions as built by make from that
commit: the base revision is the default, and the saturation revision is
the base's routed database with the ECO of eco/ applied, for use once the
saturation rule is approved. Their figures are those of run full-5 above.
Not covered at the release: the kit's extra DRC rules on the saturation
revision's GDS, and the crossing proof's delivery task of run full-6 (see
Status).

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
