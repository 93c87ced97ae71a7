# BAGPIPE-SMU

BAGPIPE-SMU is a Poseidon2 sparse Merkle state updater for a rollup prover ASIC that carries
eight instances. It takes key-sorted leaf updates on a 256-bit AXI4-Stream, keeps four
independent subtree contexts of a 64-level tree, and sends every compression result, tagged with
its context and depth, on a second 256-bit AXI4-Stream. The hash is Poseidon2 over KoalaBear
(width 16, x^3, 8 full and 20 partial rounds, truncated to eight elements) with the constants of
p3-koala-bear 0.8.0. Configuration and the empty-subtree defaults are loaded over AHB-Lite on an
asynchronous fabric clock. The block is closed flat in ASAP7 at 1.1 GHz with eight SRAM macros.

![Placement density of the placed design, run 04](runs/04-density.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review
table is doc/design_review.rst and the integration notes are doc/integration.rst.

## Targets and results

Figures come from the runs named (records in runs/), all on the RTL of commit 8825864, which is
unchanged up to this README's commit. Timing is func mode at
SS with 5% OCV and 27 ps setup uncertainty; runs before the clock tree use ideal clocks.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 909 ps, WNS >= 0 | -29.8 ps after placement repair; -88.9 ps after the clock tree; -156.8 ps at global route after repair | runs 04, 05, 06 |
| hold at FF | WNS >= 0 | 1.8 ps at global route after repair (SS 30.3 ps); -27.4 ps after the clock tree | runs 05, 06 |
| placed timing (trial netlist) | within 45 ps of the period | -29.8 ps | run 04 |
| throughput, sustained workload | at most 112 cycles per compression | 106.84 | bench run workload (signoff bench check) |
| S-box lane latency | at most 10 cycles | 10, on 3,820 random and edge operands | tests/lane |
| lane stage balance | worst setup slacks within 100 ps | 99.4 ps after placement | run 04 |
| fanout after cloning | at most 32 sinks | 32 (324 registers cloned) | run 04 |
| SLVT share | at most 28% of cells | 5.7% after placement, 6.5% after the clock tree | runs 04, 05 |
| outline | rectangle 1.6:1 at 53% starting utilization | core 259.6 x 162.3 um, die 261.8 x 164.4 um, 53.0% | floorplan of run 05 |
| size | about 52,000 placed cells (ceiling 104,000) | 81,536 synthesized, 87,525 placed, 102,382 after the tree with 13,278 hold buffers | runs 04, 05 |
| pins | ingress west, egress east, clocks, resets, AHB north | as placed, checked by scripts/check_floorplan.tcl | run 04 |
| signal layers | M1 to M7 | routing not run yet | |
| static IR drop | 3% per rail, 3 mW per macro | not measured yet | |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | signoff mutants check |
| coverage | 90% of lines and branches | 99.8% and 98.8% | signoff coverage check |

The block is not signed off. What is closed and what is open is listed below the table, and each
miss of a full sign-off run stands in signoff/pending.

## Status

Closed: the reference model (cross-checked with p3-koala-bear 0.8.0 on 4,096 permutations), the
RTL of every unit at full size with two lanes, the self-checking testbench with nine runs, the
unit tests, mutants and coverage, the constraints for both modes, and the flow through placement
with register cloning, scan stitching (16 chains) and timing within the 45 ps target.

Open:
- Setup at SS misses by 88.9 ps after the clock tree (run 05) and by 156.8 ps with global-route
  parasitics after repair (run 06); hold is met at global route, with 13,278 hold buffers from
  the clock-tree stage. Global routing has no overflow. Detailed routing, fill, GDS, the hand-off
  views and a full sign-off run have not been completed, so nothing is signed off and there is no signoff/pending list from a full
  run yet. The flow's stages for them exist (flow/5_1_global_route.tcl to flow/6_final.tcl) but
  have not completed on this design.
- The design is 87,525 placed cells against a plan of about 52,000. Two lanes are the fewest that
  meet the throughput (one lane gives 180 cycles per compression in tests/perm), so LANES stays at
  2. The linear layer is the largest unit (about 37,000 cells in its own synthesis).
- The lane stage balance passes with 0.6 ps of margin.
- Three mutants survive the testbench. Two change only behaviour that the specification leaves
  free (a leaf starting one cycle late after a push, and a forward flag set for one cycle at the
  first reset edge); the third (a lane-done flag of lane 1) looks equivalent but its proof did not
  finish.
- The four-state reset simulation runs on a flat Verilog copy elaborated by Yosys, because Icarus
  cannot read some of the RTL's SystemVerilog forms.
- RTL freeze is not declared.

## Required tools

The sign-off is the installed `signoff` command (version 1.6 or later), which the project needs
and does not contain. The flow uses OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7
platform, OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout, as installed on
the project's machines. The reference model needs Python 3 with pytest and, for its cross-check,
cargo with access to crates.io.

## Test command

    make ci

This is what `.ci/run` calls after installing its packages. It runs the model's tests, the
cross-check against the pinned Plonky3 crates, the schedule model, the unit tests of the lane,
permutation engine, stack sequencer, configuration block and ingress dispatcher, `signoff run
signoff/smu.toml --only lock,design,bench,mutants,coverage`, the flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), the floorplan and scan check, and `signoff run --early` on the placed database. The last
line counts the steps that passed and failed.

`make signoff` rebuilds every result from a clean checkout through GDS and the hand-off views,
runs the whole `signoff run signoff/smu.toml`, and then the project's own checks on the final
layout. It takes hours and runs outside CI. `make own-checks DB=build/flow/3_4_place.odb` runs the
own checks on an earlier database.

The design is flat, so timing across a hierarchy of hardened blocks does not apply. Timing through
the SRAM macros rests on their typical-only Liberty views with a 10% derate, so those figures are
estimates.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; rtl/macro_models/ holds the SRAM simulation models |
| tb/ | the top-level testbench |
| model/ | the Python reference model, the schedule model and the Rust cross-check |
| tests/ | unit tests and their cases (tests/cases/) |
| constraints/ | func.sdc and shift.sdc |
| flow/ | the Makefile, the ORFS synthesis settings and the Tcl stages from floorplan to GDS |
| scripts/ | the project's own checks and reports |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | specification, interface, review table and integration notes |
