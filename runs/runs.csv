run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,util_pct,cells,std_area_um2,record
synth-1,2026-12-22,858324a,synthesis (P = 8),-1.607,-139.35,,,,,33018,590917,runs/place_congestion.rst
place-1,2026-12-22,8ea8aea,detailed placement (P = 8),+1.102,0.000,-0.605,2588,,57,46090,790563,runs/place_congestion.rst
place-2,2026-12-22,8ea8aea,detailed placement (P = 8),+0.849,0.000,-0.607,1,,57,45420,784735,runs/place_congestion.rst
synth-2,2026-12-22,5f18c43,synthesis (P = 7),,,,,,,31658,566022,doc/specification.rst section 4.6
place-3,2026-12-22,5f18c43,detailed placement (P = 7),+1.021,0.000,-0.616,,,57.8,45052,,runs/place_congestion.rst
full-1,2026-12-22,2ca6e54 with the routed stages uncommitted,sign-off of the routed layout,+0.236,0.000,+0.076,0,0,58,,,runs/route_clock_tree.rst
full-2,2026-12-22,cf2ec55,routed and ECO (flow's extraction),+0.601,0.000,+0.050,0,0,58,,,runs/route_clock_tree.rst
full-3,2026-12-22,15dd626,whole sign-off (make signoff),+0.432,0.000,+0.009,0,0,58.0,31645,813112,runs/base_closure.rst
full-4,2026-12-22,a719c2a,routed hold margin 0.10 ns (slack electrical clocks routing antenna),+0.430,0.000,+0.121,0,,58.4,31645,,runs/base_closure.rst
eco-1,2026-12-22,bd2e793,saturation revision ECO on full-4 (eight groups),+0.418,0.000,+0.122,0,,,225 added,,runs/eco_saturation.rst
full-5,2026-12-22,fbe6479,whole sign-off of both revisions: base,+0.430,0.000,+0.121,0,0,58.4,31645,829399,runs/base_closure.rst
full-5-eco,2026-12-22,fbe6479,whole sign-off of both revisions: saturation,+0.418,0.000,+0.122,0,0,58.4,31760,832632,runs/eco_saturation.rst
full-6,2026-12-22,95ee54f,whole sign-off of both revisions (confirmation),+0.430,0.000,+0.121,0,0,58.4,31645,829399,runs/base_closure.rst
drc-extra-1,2026-12-22,a719c2a (same DEF as full-5),DRC with the kit's extra rules (patience 3),,,,,0,,,,runs/base_closure.rst
full-6-eco,2026-12-22,95ee54f,whole sign-off of both revisions (confirmation): saturation,+0.418,0.000,+0.122,0,0,58.4,31760,832632,runs/eco_saturation.rst
spare-1,2026-12-23,797288d with channel A groups at the middle of all read pins (not committed),spare groups and leaf clusters of 7 (flow's final stage),+0.840,0.000,+0.135,,,,31645 + 418 spare,,runs/spare_cells.rst
spare-2,2026-12-23,797288d with the ECO's nearest same-root leaf first (not committed),channel A groups at the unread read pins (flow's final stage),+0.713,0.000,+0.123,0,,,31645 + 418 spare,,runs/spare_cells.rst
spare-2-eco,2026-12-23,797288d with the ECO's nearest same-root leaf first (not committed),saturation ECO on spare-2: 264 added and a recovery miss,-0.100,-0.100,+0.123,,,,264 added,,runs/spare_cells.rst
spare-3,2026-12-23,797288d,1.1 base: sign-off --only slack electrical clocks routing antenna,+0.452,0.000,+0.116,0,,,31645 + 418 spare,,runs/spare_cells.rst
spare-3-eco,2026-12-23,797288d,saturation ECO on the 1.1 base: port skew 1.07 ns at sign-off (--only clocks),+0.369,0.000,+0.120,,,,240 added,,runs/spare_cells.rst
spare-4-eco,2026-12-23,5fa0ad0,saturation ECO on the 1.1 base without clock-gate nets (flow's final stage),+0.712,0.000,+0.123,,,,234 added,,runs/eco_saturation.rst
formal-1,2026-12-23,working tree with the delivery task of c36e8cf,crossing proof: delivery 55 s; safety 38 s; cover 81 s,,,,,,,,,runs/crossing_proof.rst
formal-2,2026-12-23,working tree with the delivery task of c36e8cf,crossing proof: delivery 66 s; safety 39 s; cover 94 s,,,,,,,,,runs/crossing_proof.rst
formal-3,2026-12-23,working tree with the delivery task of c36e8cf,crossing proof: delivery 69 s; safety 33 s; cover 84 s,,,,,,,,,runs/crossing_proof.rst
formal-4,2026-12-23,working tree with the delivery task of c36e8cf,crossing proof beside a layout run: delivery 53 s; safety 56 s; cover 96 s,,,,,,,,,runs/crossing_proof.rst
mutants-default-2,2026-12-23,working tree with the gate bench of 9651aff,mutant draw: 29 of 30 and 17 of 20,,,,,,,,,doc/verification.rst
mutants-s2-2,2026-12-23,working tree with the gate bench of 9651aff,mutant draw --seed 2: 30 of 30 and 18 of 20,,,,,,,,,doc/verification.rst
mutants-s3-2,2026-12-23,working tree with the gate bench of 9651aff,mutant draw --seed 3: 26 of 30 and 20 of 20,,,,,,,,,doc/verification.rst
mutants-s1-2,2026-12-23,working tree with the gate bench of 9651aff,mutant draw --seed 1: 26 of 30 and 15 of 20,,,,,,,,,doc/verification.rst
eco-negative-1,2026-12-23,cefa2ac,revision equivalence with eco_saturation_0171 swapped: undecided after 2478 s (must be not equivalent),,,,,,,,,tools/logs/eco_equivalence_negative.txt
eco-negative-2,2026-12-23,cefa2ac with the NOR2 of the full-scale flag swapped,revision equivalence with eco_saturation_0206 swapped: undecided after 2182 s,,,,,,,,,tools/logs/eco_equivalence_negative.txt
pre-7,2026-12-23,c36e8cf,whole sign-off without --record: base 28 passed and only the record check failed on the new layout; stopped in the revision run to free memory,+0.452,0.000,+0.116,0,0,,31645 + 418 spare,,runs/release_1_1.rst
full-7,2026-12-23,9651aff,whole sign-off of both revisions with --record (release 1.1): base,+0.452,0.000,+0.116,0,0,58.6,31645 + 418 spare,841170,runs/release_1_1.rst
full-7-eco,2026-12-23,9651aff,whole sign-off of both revisions with --record (release 1.1): saturation,+0.450,0.000,+0.116,0,0,58.7,31760 (234 added),844467,runs/eco_saturation.rst
ci-7,2026-12-23,53c0b7d,make ci from a clean clone with an empty home: 10 passed in 9 min 42 s,,,,,,,,,runs/release_1_1.rst
ci-8,2026-12-23,1712d4e,make ci from a clean clone with an empty home: 10 passed in 10 min 6 s,,,,,,,,,runs/release_1_1.rst
drc-extra-3a,2026-12-23,797288d (spare-3 revision layout),DRC with the kit's extra rules on the saturation revision: stopped after 19 minutes when its layout was replaced,,,,,,,,,runs/drc_extra.rst
drc-extra-2,2026-12-23,797288d (same DEF as full-7),DRC with the kit's extra rules on the 1.1 base (patience 3): 0 markers in every finished group; LU.c and LU.c1 unfinished after 299 minutes,,,,,,,,,runs/drc_extra.rst
drc-extra-3,2026-12-23,5fa0ad0 (same DEF as full-7),DRC with the kit's extra rules on the 1.1 saturation revision (patience 3): 0 markers in every finished group; LU.c and LU.c1 unfinished after 280 minutes,,,,,,,,,runs/drc_extra.rst
ci-9,2026-12-23,98db029,make ci from a clean clone with an empty home: 10 passed in 10 min 10 s,,,,,,,,,runs/release_1_1.rst
eco-negative-3,2026-12-23,a37a331,revision equivalence started with the core's registers alike in paired bits (EQ_START=coupled): unchanged netlist EQUIVALENT in 35 s; eco_saturation_0171 swapped undecided after 1195 s; eco_saturation_0206 swapped (job by hand) undecided after 1259 s and after 1006 s with a shorter relation search,,,,,,,,,runs/after_release_1_1.rst
eco-negative-4,2026-12-23,a37a331,revision equivalence with no reset (EQ_START=settled): unchanged netlist EQUIVALENT; eco_saturation_0171 swapped undecided after 642 s; eco_saturation_0206 swapped (job by hand) undecided after 612 s,,,,,,,,,runs/after_release_1_1.rst
eco-negative-5,2026-12-23,a37a331,revision equivalence with registers paired one to one (job by hand): unchanged netlist undecided in 20 s (305 registers without partner); not usable as a negative check,,,,,,,,,runs/after_release_1_1.rst
cts-nospare-1,2026-12-23,6c78a8c (tree stage on the spare-3 placement),tree stage with the 44 spare flops' clock pins taken off the clock net: mean register clock 4.285 ns against 4.348 ns with them; first fork and trunk as before,,,,,,,,,runs/spare_cells.rst
mutants-eco-gates-1,2026-12-23,fba3860 with signoff/ipe_eco_gates.toml,saturation revision with the clock gate bench (--only lock design bench mutants coverage): 29 of 30 and 17 of 20; testbench alone 93.3% and 80%,,,,,,,,,runs/after_release_1_1.rst
mutants-eco-gates-s3,2026-12-23,fba3860 with signoff/ipe_eco_gates.toml,saturation revision with the clock gate bench --seed 3: 27 of 30 and 20 of 20; testbench alone 86.7% and 95%,,,,,,,,,runs/after_release_1_1.rst
mutants-eco-gates-s1,2026-12-23,fba3860 with signoff/ipe_eco_gates.toml,saturation revision with the clock gate bench --seed 1: 26 of 30 and 15 of 20; testbench alone 80% and 75%,,,,,,,,,runs/after_release_1_1.rst
ci-10,2026-12-23,0192f5e,make ci from a clean clone with an empty home: 10 passed in 12 min 22 s,,,,,,,,,runs/release_1_1.rst
ci-11,2026-12-23,2e1800b,make ci from a clean clone with an empty home: 10 passed in 9 min 33 s,,,,,,,,,runs/release_1_1.rst
drc-extra-4,2026-12-23,fba3860 (same DEF as full-7),DRC with the kit's extra rules on the 1.1 base (patience 3) second run: 0 markers in every finished group; extra 0 in 240 minutes; LU.c and LU.c1 unfinished after 356 minutes,,,,,,,,,runs/drc_extra.rst
drc-extra-5,2026-12-23,fba3860 (same DEF as full-7),DRC with the kit's extra rules on the 1.1 saturation revision (patience 3) second run: 0 markers in every finished group; extra 0 in 235 minutes; LU.c and LU.c1 unfinished after 356 minutes,,,,,,,,,runs/drc_extra.rst
ci-12,2026-12-23,b3b7a9f,make ci from a clean clone with an empty home: 10 passed in 10 min 31 s,,,,,,,,,runs/release_1_1.rst
so-metal-1,2026-12-23,75687d8,sign-off of release 1.2 (--only logic timing layout decks): frozen base layers and grid pass; 0 cells added; 34 nets rerouted; capacitance 12 pins over (119.2 fF worst); all else pass,+0.451,,+0.116,,0,,,,runs/metal_change_1_2.rst
metal-spacing-1,2026-12-23,75687d8 (trial scripts),release 1.2 route with three times the spacing on Metal3 and Metal4: npix_held outputs 54 to 91 fF at nominal extraction; not kept,,,,,,,,,runs/metal_change_1_2.rst
cts-nospare-2,2026-12-23,clone of main with an uncommitted spare-stage switch,1.1 flow through the tree without the spare stage: mean register arrival 3.613 ns (1.1: 4.375; 1.0: 3.548),,,,,,,,,runs/clock_tree_1_1.rst
eco-negative-6,2026-12-23,7603a4b,negative proof on the saturation revision (gate _25984_ near hrdata): not equivalent in 72 s; unchanged netlist equivalent in 23 s,,,,,,,,,doc/verification.rst
eco-negative-7,2026-12-23,7603a4b,negative proof on release 1.2: not equivalent in 138 s; unchanged equivalent in 29 s,,,,,,,,,doc/verification.rst
eco-negative-8,2026-12-23,7603a4b,negative proof on the 1.1 base: not equivalent in 103 s; unchanged equivalent in 16 s,,,,,,,,,doc/verification.rst
mut-own-1,2026-12-23,working tree of 2ce6e43,mutants with the own testbench alone (default draw): 28 of 30 and 16 of 20; pass,,,,,,,,,doc/verification.rst
mut-own-2,2026-12-23,working tree of 2ce6e43,mutants with the own testbench alone (--seed 1): 24 of 30 and 15 of 20; below the bar,,,,,,,,,doc/verification.rst
mut-own-3,2026-12-23,working tree of 2ce6e43,mutants with the own testbench alone (--seed 3): 25 of 30 and 19 of 20; below the bar,,,,,,,,,doc/verification.rst
drc-extra-6,2026-12-23,749f8ff (DEF of full-7),DRC with the kit's extra rules on the 1.1 base: 0 markers in every finished group; extra 0 in 219 minutes; LU.c and LU.c1 stopped unfinished,,,,,,,,,runs/drc_extra.rst
full-8,2026-12-23,4bd4527,make signoff SIGNOFF_ARGS=--record (three configurations side by side): ipe SIGNOFF PASS (28); ipe_metal SIGNOFF OPEN (28 passed; electrical open); ipe_eco stopped by lack of memory; own checks pass,+0.452,,+0.116,,0,,,,runs/release_1_2.rst
ci-13,2026-12-23,2f0fd25,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 15 min 25 s with three sign-off runs beside it,,,,,,,,,README.md
full-8-eco,2026-12-23,dc53bf5,signoff run signoff/ipe_eco.toml --record alone: SIGNOFF OPEN (28 passed; goals open: 263 cells added against 250),+0.448,,+0.116,,0,,,,runs/release_1_2.rst
release-ipe-1,2026-12-23,dc53bf5,signoff run signoff/ipe.toml --release: SIGNOFF PASS ipe (29 passed with the record),+0.452,,+0.116,,0,,,,runs/release_1_2.rst
full-8-try,2026-12-23,75f0254,make signoff SIGNOFF_ARGS="--release --record": SIGNOFF ERROR on all three (a release cannot also record),,,,,,,,,runs/release_1_2.rst
ci-14,2026-12-23,d383eda,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 12 min 8 s,,,,,,,,,runs/release_1_2.rst
eco-move-1,2026-12-23,7b67bd1,saturation revision on release 1.2 with the 12 used spares moved beside their registers: 233 cells added and 12 moved (263 and 0 before); partial sign-off (frozen electrical slack placement routing antenna) pass,+0.448,,+0.116,,0,,,,runs/metal_change_1_2.rst
full-9,2026-12-23,7b67bd1,make signoff SIGNOFF_ARGS=--record (three configurations side by side): ipe SIGNOFF PASS (29); ipe_metal SIGNOFF OPEN (29 passed; electrical open); ipe_eco killed by lack of memory; own checks pass,+0.452,,+0.116,,0,,,,runs/release_1_2.rst
full-9-eco,2026-12-23,7b67bd1,signoff run signoff/ipe_eco.toml --record: SIGNOFF PASS ipe_eco (30 passed; 233 cells added and 12 moved),+0.448,,+0.116,,0,,,,runs/release_1_2.rst
release-ipe-2,2026-12-23,5661271,signoff run signoff/ipe.toml --release: SIGNOFF PASS ipe (30 passed with the record),+0.452,,+0.116,,0,,,,runs/release_1_2.rst
release-eco-1,2026-12-23,6487bb8,signoff run signoff/ipe_eco.toml --release: SIGNOFF PASS ipe_eco (31 passed with the record),+0.448,,+0.116,,0,,,,runs/release_1_2.rst
ci-16,2026-12-23,6487bb8,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 13 min 31 s beside two sign-off runs,,,,,,,,,runs/release_1_2.rst
release-metal-1,2026-12-23,6487bb8,signoff run signoff/ipe_metal.toml --release: SIGNOFF FAIL ipe_metal (30 passed; electrical: the load limit open item fails at a release),+0.451,,+0.116,,0,,,,runs/release_1_2.rst
ci-17,2026-12-23,745d241,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 13 min 13 s,,,,,,,,,runs/release_1_2.rst
metal-m5-1,2026-12-23,690f4d6,release 1.2 route of the 14 nets over 150 um on Metal4 and Metal5 (METAL_LONG_LAYERS=Metal4-Metal5 in build/metal_m5) judged by signoff --only electrical frozen: capacitance 11 pins over (101 fF worst on npix_held[7]); frozen fails on Metal5 and Via4 (14 changes each) as a route there must; 0 router markers; not kept,,,,,0,,,,runs/metal_change_1_2.rst
ci-18,2026-12-23,0246f02,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 11 min 36 s beside the extra DRC run drc-extra-7,,,,,,,,,runs/release_1_2.rst
lu-tiles-1,2026-12-24,495180d,make drc-latchup on the 1.1 base GDS without the SRAM macros: the kit's LU.c and LU.c1 flat in 300 um tiles on 6 threads; 0 markers in 994 s (own check and no sign-off),,,,,0,,,,runs/drc_extra.rst
lu-tiles-eco-1,2026-12-24,495180d,make drc-latchup on the saturation revision's GDS without the SRAM macros; 0 markers in 1010 s (own check and no sign-off),,,,,0,,,,runs/drc_extra.rst
lu-fault-1,2026-12-24,495180d,make drc-latchup-fault: a 17 um abutted tie without a contact fails LU.c (1 marker in 300 um tiles and 3 in 5 um tiles; LU.c1 0) as it must,,,,,,,,,runs/drc_extra.rst
ci-19,2026-12-24,6224133,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 11 min 32 s beside the extra DRC run drc-extra-7,,,,,,,,,runs/release_1_2.rst
drc-extra-7,2026-12-23,2cf375b (same DEF as full-7),DRC with the kit's extra rules on the 1.1 base (patience 3): 0 markers in every ended group; extra 0 in 256 minutes; LU.c and LU.c1 stopped unfinished after 365 minutes,,,,,,,,,runs/drc_extra.rst
metal-m5-only-1,2026-12-23,2cf375b (scratch copy of the stages),release 1.2 route of the long nets on Metal5 alone: 617 to 669 um of Metal5 with wrong-way jogs and 94 to 101 fF at nominal extraction; no gain so the trial range kept Metal4 for vertical runs; not kept,,,,,0,,,,runs/metal_change_1_2.rst
lu-deep-1,2026-12-23,2cf375b (scratch deck),latch-up rules LU.c and LU.c1 in KLayout deep mode on the 1.1 base GDS with the SRAM macros (4 threads): stopped after 63 minutes since the macros are the kit's and not checked,,,,,,,,,runs/drc_extra.rst
lu-deep-2,2026-12-24,2cf375b (scratch deck),latch-up rules in deep mode on the 1.1 base GDS without the macros (4 threads): stopped unfinished after 73 minutes,,,,,,,,,runs/drc_extra.rst
lu-tiles-trial-1,2026-12-24,2cf375b (scratch deck),latch-up rules flat in 300 um tiles on 6 threads on the 1.1 base GDS without the macros: 0 markers in 15 minutes; led to make drc-latchup,,,,,0,,,,runs/drc_extra.rst
lu-tiles-0,2026-12-24,2cf375b (uncommitted first form of flow/latchup.mk),make drc-latchup on the 1.1 base: the run ended (LU.c 0 and LU.c1 0 printed) but wrote no marker database to a relative path; the judge failed it; the target now passes absolute paths,,,,,,,,,runs/drc_extra.rst
ci-20,2026-12-24,1e3f7e4,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 10 min 21 s alone on the machine,,,,,,,,,runs/release_1_2.rst
full-10,2026-12-24,92d647b,make signoff SIGNOFF_ARGS=--release in a clean clone with an empty build folder: stopped after 21 minutes since release 1.2's run found no netlist from its patched RTL (make dependency; fixed in cc0b623),,,,,,,,,runs/release_1_2.rst
full-11,2026-12-24,cc0b623,make signoff SIGNOFF_ARGS=--release in a clean clone with an empty build folder (2 h 19 min): ipe SIGNOFF PASS (29) and ipe_eco SIGNOFF PASS (30) at the release bars; ipe_metal SIGNOFF FAIL on the load limit alone (119.2 fF); every own check passed,+0.452,,+0.116,,0,,,,runs/release_1_2.rst
ci-21,2026-12-24,cc0b623,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 10 min 39 s beside full-11 and drc-extra-8,,,,,,,,,runs/release_1_2.rst
drc-extra-8,2026-12-24,92d647b (same DEF as full-7 and full-11),DRC with the kit's extra rules on the 1.1 base (patience 3) beside full-10 and full-11 for its first three hours: 0 markers in every ended group; extra 0 in 261 minutes; LU.c and LU.c1 stopped unfinished after 313 minutes,,,,,,,,,runs/drc_extra.rst
ci-22,2026-12-24,f027a6f,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 10 min 32 s alone on the machine,,,,,,,,,runs/release_1_2.rst
ci-23,2026-12-24,af7c537,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 10 min 12 s,,,,,,,,,runs/release_1_2.rst
noise-base-1,2026-12-24,6ec6913 (working tree: same code),make reset-noise REVISION=base on 10 jobs beside drc-extra-9: NOISE PASS; 2629 reset-tree nets at slow and fast; net29349 0.733 at its receiver and 0.008 after it; worst after a load 0.085; 1341 s,,,,,,,,,runs/reset_noise.rst
noise-fault-1,2026-12-24,6ec6913 (working tree: same code),make reset-noise-fault: net29349 with ten times its coupling fails as required (82 flops three levels down lose their level),,,,,,,,,runs/reset_noise.rst
noise-eco-1,2026-12-24,6ec6913 (working tree: same code),make reset-noise REVISION=eco on 10 jobs beside drc-extra-9: NOISE PASS; 2629 nets; worst after a load 0.085; 1290 s,,,,,,,,,runs/reset_noise.rst
noise-metal-1,2026-12-24,6ec6913 (working tree: same code),make reset-noise REVISION=metal on 10 jobs beside drc-extra-9: NOISE PASS; 2629 nets; worst after a load 0.085; 1292 s,,,,,,,,,runs/reset_noise.rst
ci-24,2026-12-24,8f6157a,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 9 min 44 s beside drc-extra-9,,,,,,,,,runs/reset_noise.rst
clock-noise-fault-1,2026-12-24,61f97e3 (working tree before its loadless-net handling),make clock-noise-fault: clknet_leaf_156_clk with sixty times its coupling fails as required (its registers take a false edge),,,,,,,,,runs/reset_noise.rst
clock-noise-base-1,2026-12-24,61f97e3 (working tree before its loadless-net handling),make clock-noise REVISION=base on 10 jobs beside drc-extra-9: CLOCK NOISE FAIL; 2529 of 2530 nets passed and clknet_27_1_0_clk could not be simulated (a tree buffer drives a net with no load and no wire); worst after a load 0.068; 2941 s,,,,,,,,,runs/reset_noise.rst
clock-noise-base-2,2026-12-24,61f97e3,clock_noise.py --only clknet_27_1_0_clk on the base: CLOCK NOISE PASS; 0.017 after its loads,,,,,,,,,runs/reset_noise.rst
clock-noise-metal-1,2026-12-24,61f97e3,make clock-noise REVISION=metal on 10 jobs: CLOCK NOISE PASS on the 142 nets that differ from the base's; 174 s,,,,,,,,,runs/reset_noise.rst
clock-noise-eco-1,2026-12-24,61f97e3,make clock-noise REVISION=eco on 10 jobs: CLOCK NOISE PASS on the 803 nets that differ from the base's; 692 s,,,,,,,,,runs/reset_noise.rst
ci-25,2026-12-24,7eb8ba2,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 9 min 39 s beside drc-extra-9,,,,,,,,,runs/reset_noise.rst
drc-extra-9,2026-12-24,7eb8ba2 (same DEF as full-7 and full-11),DRC with the kit's extra rules on the 1.1 base (patience 3) beside the crosstalk runs and two CI runs: 0 markers in every ended group; extra 0 in 268 minutes; LU.c and LU.c1 stopped unfinished after 313 minutes,,,,,,,,,runs/drc_extra.rst
ci-26,2026-12-24,33be6ed,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 9 min 27 s alone on the machine,,,,,,,,,runs/reset_noise.rst
ci-27,2026-12-24,c08e450,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 9 min 26 s,,,,,,,,,runs/reset_noise.rst
se-before-1,2026-12-25,c08e450,scan enable report with the shift constraints of c08e450 on the base (DEF eaa061ff...) at the slow corner: FAIL with 6959 pins untimed; report_checks -from scan_en: No paths found,,,,,,,,,runs/scan_enable_timing.rst
se-try-1,2026-12-25,4e68748 (working tree: scan_en free in shift and no cut pairs),scan enable report on the base (DEF eaa061ff...): the pairs between the clocks fail the crossing bound,-16.41,,,,,,,,runs/scan_enable_timing.rst
se-try-2,2026-12-25,4e68748 (working tree: bound from the port),a crossing bound from the scan_en port counts its input delay,-16.33,,,,,,,,runs/scan_enable_timing.rst
so-t-base1,2026-12-25,1d1619e (working tree before the commit),signoff --only timing on the base (DEF eaa061ff...): electrical fails (max_cap34754/X 64.48 fF in shift at the slow corner) and constrained fails on crossings/shift,0.452,,0.066,,,,,,runs/scan_enable_timing.rst
so-t-eco1,2026-12-25,1d1619e (working tree before the commit),signoff --only timing on the saturation revision (DEF 4c28bd2c...): the same two failures,0.448,,0.067,,,,,,runs/scan_enable_timing.rst
so-t-metal-1,2026-12-25,1d1619e (working tree before the commit),signoff --only timing on release 1.2: could not run (patched sources not built),,,,,,,,,runs/scan_enable_timing.rst
eco-old-1,2026-12-25,c08e450,the routed ECO stage of c08e450 on the unchanged stage-10 database: 15 split buffers and none on the scan enable (11_eco DEF ea818887...),,,,,,,,,runs/scan_enable_timing.rst
build-s2,2026-12-25,1d1619e (working tree before the commit),make gds metal-gds eco-gds at 6 threads: stages 1 to 10 unchanged; 68 split buffers (51 on scan-enable nets); DEFs 95b1a5fd... 4610652f... 136d7023...,,,,,,,,,runs/scan_enable_timing.rst
so-t-base2,2026-12-25,1d1619e (working tree before the commit),signoff --only timing on the base (DEF 95b1a5fd...): constrained fails on crossings/shift alone,0.4435,,0.0675,,,,,,runs/scan_enable_timing.rst
so-t-eco2,2026-12-25,1d1619e (working tree before the commit),signoff --only timing on the saturation revision (DEF 136d7023...): constrained fails on crossings/shift alone,0.4404,,0.0682,,,,,,runs/scan_enable_timing.rst
so-t-metal2,2026-12-25,1d1619e (working tree before the commit),signoff --only timing on release 1.2 (DEF 4610652f...): constrained fails on crossings/shift; electrical open on the known load item alone,0.4428,,0.0676,,,,,,runs/scan_enable_timing.rst
se-base-1,2026-12-25,1d1619e,make scan-enable-report REVISION=base: PASS at both corners; 6959 pins timed,,,0.043,,,,,,runs/scan_enable_timing.rst
se-metal-1,2026-12-25,1d1619e,make scan-enable-report REVISION=metal: PASS at both corners; 6959 pins timed,,,0.043,,,,,,runs/scan_enable_timing.rst
se-eco-1,2026-12-25,1d1619e,make scan-enable-report REVISION=eco: PASS at both corners; 6978 pins timed,,,0.043,,,,,,runs/scan_enable_timing.rst
se-fault-1,2026-12-25,1d1619e,make scan-enable-report-fault: the report fails with the functional constraints (6959 pins untimed at both corners) as required,,,,,,,,,runs/scan_enable_timing.rst
se-before-2,2026-12-25,1d1619e,scan enable report with the shift constraints of c08e450 on the base (DEF 95b1a5fd...) at both corners: FAIL with 6959 pins untimed; No paths found,,,,,,,,,runs/scan_enable_timing.rst
early-1,2026-12-25,36e9bef,signoff --early on the placed design (5_stitch): SIGNOFF FAIL on constrained crossings/shift (ordinary pending rows do not count in an early run),,,,,,,,,runs/scan_enable_timing.rst
early-3,2026-12-25,53677c0,signoff --early on the placed design with the early pending row: SIGNOFF PARTIAL with constrained open,,,,,,,,,runs/scan_enable_timing.rst
so-c-eco3,2026-12-25,36e9bef,signoff --only constrained on the saturation revision: the row ipe*:constrained:crossings/shift matches (OPEN),,,,,,,,,runs/scan_enable_timing.rst
full-12,2026-12-25,36e9bef,make signoff SIGNOFF_ARGS=--record in a clean clone with the locked limits beside it: ipe SIGNOFF OPEN (28 passed; constrained) ipe_metal SIGNOFF OPEN (28 passed; electrical and constrained) ipe_eco SIGNOFF OPEN (29 passed; constrained); every own check passed; 1 h 23 min,0.4435,,0.0675,,0,,,842141,runs/scan_enable_timing.rst
ci-28,2026-12-25,eca4dbd,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 7 min 34 s beside full-12,,,,,,,,,runs/scan_enable_timing.rst
noise-base-2,2026-12-25,36e9bef,make reset-noise REVISION=base on 7 jobs on the present base (DEF 95b1a5fd...): NOISE PASS on 2629 nets; net29349 0.705 at its loads and 0.009 after; worst after a load 0.083; 1265 s,,,,,,,,,runs/reset_noise.rst
clock-noise-base-3,2026-12-25,36e9bef,make clock-noise REVISION=base on 11 jobs on the present base: CLOCK NOISE PASS on 2532 nets; worst after a load 0.068; 1899 s,,,,,,,,,runs/reset_noise.rst
clock-noise-metal-2,2026-12-25,36e9bef,make clock-noise REVISION=metal on 6 jobs: CLOCK NOISE PASS on the 142 nets that differ from the base's; 300 s,,,,,,,,,runs/reset_noise.rst
clock-noise-eco-2,2026-12-25,36e9bef,make clock-noise REVISION=eco on 6 jobs: CLOCK NOISE PASS on the 822 nets that differ from the base's; worst after a load 0.046; 835 s,,,,,,,,,runs/reset_noise.rst
noise-metal-2,2026-12-25,36e9bef,make reset-noise REVISION=metal on 4 jobs: NOISE PASS on 2629 nets; net29349 0.705 at its loads and 0.008 after; 2402 s,,,,,,,,,runs/reset_noise.rst
noise-eco-2,2026-12-25,36e9bef,make reset-noise REVISION=eco on 4 jobs: NOISE PASS on 2629 nets; worst after a load 0.082; 2418 s,,,,,,,,,runs/reset_noise.rst
drc-extra-10,2026-12-25,36e9bef (base DEF 95b1a5fd...),DRC with the kit's extra rules on the present base (patience 3) beside full-12 and the crosstalk runs: 0 markers in every ended group; extra 0 in 163 minutes; LU.c and LU.c1 stopped unfinished after 234 minutes,,,,,,,,,runs/drc_extra.rst
ci-29,2026-12-25,15f5895,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 7 min 17 s alone on the machine,,,,,,,,,runs/scan_enable_timing.rst
ci-30,2026-12-25,fc3c28f,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 7 min 58 s alone on the machine,,,,,,,,,runs/scan_enable_timing.rst
start-angle-1,2026-12-25,9eace34 (copy of the RTL with the angle adder's first operand at load all ones),bash tb/run.sh images on the copy: BENCH FAIL; 53 of 54 records match; image 53 (faint_triangle_zero_angle) gradient bc against bd,,,,,,,,,runs/start_angle.rst
start-angle-0,2026-12-25,a05742a case file on the same faulty copy,bash tb/run.sh images with the images case file of a05742a (53 images): BENCH PASS,,,,,,,,,runs/start_angle.rst
start-angle-model-fault-1,2026-12-25,9eace34,model self-checks of the start angle pointed at faint_row: 2 of 3 fail (Y is +15; the record does not change),,,,,,,,,runs/start_angle.rst
start-angle-model-fault-2,2026-12-25,9eace34,model self-check of the bench file on a copy of images.hex with bit 48 of the image's record word 2 flipped: fails,,,,,,,,,runs/start_angle.rst
ci-31,2026-12-25,9eace34,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 5 min 48 s alone on the machine; mutants 28 of 30 and 16 of 20; 141 records in the bench,,,,,,,,,runs/start_angle.rst
ci-32,2026-12-25,2058775,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 6 min 15 s alone on the machine,,,,,,,,,runs/start_angle.rst
start-angle-model-0,2026-12-25,a05742a,reference model with the rotation started one unit low against the unchanged model on the 178 records of the eight bench case sets: no record differs,,,,,,,,,runs/start_angle.rst
start-angle-patched-1,2026-12-25,9eace34,images run of the release 1.2 and saturation revision testbenches (make metal-sources eco-sources) with the new image: both BENCH PASS,,,,,,,,,runs/start_angle.rst
ci-33,2026-12-25,69e4800,make ci from a clean clone with an empty home (.ci/run): 11 steps passed in 5 min 58 s alone on the machine,,,,,,,,,runs/start_angle.rst
