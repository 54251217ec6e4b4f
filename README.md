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

The picture shows the routed design of run full-2 (commit cf2ec55): three
columns of sample and line-buffer macros, one for each sample word, the
pixel table at the bottom of the third column and the logic in the channels
and the east region.

## Status

The RTL is frozen at this point, with 31,645 cells at the sign-off's
synthesis (31,658 at the first synthesis with `WINDOW_POSITIONS` = 7),
566,022 um2 of standard cells and 2,036,714 um2 of SRAM macros. At 53%
utilization this gives a core of 3,130.56 x 1,568.70 um inside a die of
3,150.72 x 1,591.38 um. From here on an RTL change needs a reason from a
report, a review or a failing test, given in its commit.

The base revision is routed to GDS but not signed off. The whole sign-off
(`make signoff`) ran once, on run full-1, and gave SIGNOFF FAIL with four
checks failed. The clock skew and load misses were mended in full-2, on
which the slack, electrical, clocks, routing and antenna groups pass. Open
items stand in signoff/pending: the DRC extra rules, which did not finish in
180 minutes, the run record of a passing whole run, and the crossing proof's
delivery task, which runs outside CI. The saturation revision is not built.

The table gives the targets against the last figures. Full-1 was run with
the routed stages of commit cf2ec55 before their tree settings changed.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 106 MHz (9.433 ns), slow corner, 5% OCV, 0.30 ns setup uncertainty | setup slack +0.432 ns over every mode and corner, extracted | full-2, cf2ec55 (sign-off slack group) | met |
| Hold | slow and fast corners, 50 ps uncertainty | hold slack +0.009 ns | full-2, cf2ec55 (sign-off slack group) | met |
| Port budgets and skew | west 4.2 ns in, east 3.8 ns out, AHB 9.0 ns each way | port skew within the limit | full-2, cf2ec55 (sign-off clocks group) | met |
| SRAM clock lead | about 1.0 ns at the slow corner, at least 0.35 ns at the fast | 0.96 to 1.26 ns slow, 0.41 to 0.53 ns fast | full-2, `make clock-report` | met |
| Throughput | one event every 4,096 cycles | 4,096 cycles between records in the workload run | bench, CI | met |
| Latency | exactly 4,096 cycles after the last word | 4,096 minimum and maximum over all runs | bench, CI | met |
| Cells | about 31,000 | 31,658 at synthesis (6,897 flops) | synth-2, 5f18c43 | met |
| Macros | 13 | 13 | floorplan check | met |
| Outline | 2:1, long side east-west, 53% at RTL freeze | core 3,130.56 x 1,568.70 um, die 3,150.72 x 1,591.38 um | place-3, 5f18c43 | met, frozen |
| Layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as set; routing check passes | full-2 | met |
| Static IR drop | 2% a rail | ir check passes | full-1 | met on full-1 |
| DRC and LVS | no waiver | LVS passes; DRC extra rules did not finish | full-1 | open |
| Saturation revision | both revisions signed off | not built | | open |

## Tests

The test command is `make ci`. It runs:

- `signoff run signoff/ipe.toml --only lock,design,bench,goals,mutants,coverage`:
  the locked limits, the design description, the testbench on the RTL, the
  throughput and latency goals, the mutation check and coverage;
- the reference model's self-checks (`python3 tests/model/test_model.py`);
- the unit tests in tests/unit/;
- the flow through global placement and scan stitching, which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply pin, followed by the floorplan check
  (flow/check_floorplan.tcl);
- the equivalence proof of the stitched netlist against the RTL;
- `signoff run signoff/ipe.toml --early` on the placed design;
- the four-state reset run and the scan flush through every chain.

Outside CI, `make formal` runs the proof of the clock-domain crossing in
tests/formal/, and `make signoff` builds the layout from synthesis to GDS,
runs the whole sign-off and then the project's own checks on the final
layout: `make clock-report` (insertion delay, skew and SRAM clock lead at
each corner), `make check-pins` (pin edges and order), the scan flush and
the four-state reset run on the final netlist. `make views` writes the
hand-off views.

## Tools

The project needs the `signoff` command, which is its sign-off, together
with the synthesis, layout, simulation and equivalence tools named in
tools/README.rst, OpenROAD, Yosys with SymbiYosys, Verilator and Python 3.
Only SIGNOFF PASS counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog RTL, one module per file; rtl/files.f lists them |
| model/ | bit-exact reference model and case generator |
| tb/ | top-level testbench |
| tests/ | generated cases, model checks, unit tests, formal proof, own checks |
| constraints/ | SDC by mode |
| flow/ | one Tcl script per layout stage, settings by stage |
| tools/ | tool commands, synthesis script, tool notes |
| signoff/ | sign-off configuration and locked limits |
| runs/ | table of runs and run records |
