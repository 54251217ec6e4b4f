# Halfmoon-IPE

Halfmoon-IPE is the image cleaning and parameterization partition of a
Cherenkov camera event processor. It takes triggered events of 1,024
hexagonal pixels with 16 samples each, finds each pixel's integration
window, cleans the image with a seed threshold and three boundary passes,
and sends a four-word record of Hillas parameters exactly 4,096 cycles
after each event's last sample word. It is a flat block in IHP SG13G2 at
106 MHz with 13 SRAM macros and about 31,000 standard cells, with an
AHB-Lite register slave on a 50 MHz fabric clock.

![Placed layout](doc/layout.png)

The picture shows the placed design of run place-3 (commit 5f18c43): three
columns of sample and line-buffer macros, one for each sample word, the
pixel table at the bottom of the third column and the logic in the channels
and the east region.

## Status

The specification, reference model, RTL, testbench and the flow through
detailed placement are in place. The layout has no clock tree or routing
yet, so nothing is signed off. The whole sign-off (`signoff run
signoff/ipe.toml`) has not been run; CI runs the checks listed under
"Tests".

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock | 106 MHz (9.433 ns), slow corner, 5% OCV, 0.30 ns setup uncertainty | WNS +1.021 ns, TNS 0 after detailed placement, ideal clocks | place-3, 5f18c43 | open: no clock tree, routing or extraction yet |
| Hold | slow and fast corners, 50 ps uncertainty | -0.616 ns before the clock tree (SRAM input hold) | place-3, 5f18c43 | open |
| Port budgets | west 4.2 ns in, east 3.8 ns out, AHB 9.0 ns each way | in the SDC; early sign-off sdc and constrained checks pass | CI | met in the constraints; slack open |
| Throughput | one event every 4,096 cycles | 4,096 cycles between records in the workload run | bench, CI | met |
| Latency | exactly 4,096 cycles after the last word | 4,096 minimum and maximum over all runs | bench, CI | met |
| Cells | about 31,000 | 31,658 at synthesis (6,897 flops) with `WINDOW_POSITIONS` = 7, the value nearest 31,000 | synth-2, 5f18c43 | met |
| Macros | 13 | 13 | floorplan check | met |
| Outline | 2:1, long side east-west, 53% at RTL freeze | core 3,130.56 x 1,568.70 um, die 3,150.72 x 1,591.38 um, from 53% of the synthesized area | place-3, 5f18c43 | met; not frozen yet |
| Layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | as set; floorplan check passes | CI | met at placement |
| Static IR drop | 2% a rail | not measured | | open |
| Saturation revision | both revisions signed off | not built | | open |

## Tests

The test command is `make ci`. It runs:

- `signoff run signoff/ipe.toml --only lock,design,bench,goals,mutants`: the
  locked limits, the design description, the testbench on the RTL, the
  throughput and latency goals and the mutation check;
- the reference model's self-checks (`python3 tests/model/test_model.py`);
- the unit tests in tests/unit/ and the proof of the clock-domain crossing in
  tests/formal/;
- the flow through global placement and scan stitching, which fails on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply pin, followed by the floorplan check
  (flow/check_floorplan.tcl);
- the equivalence proof of the stitched netlist against the RTL;
- `signoff run signoff/ipe.toml --early` on the placed design.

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
