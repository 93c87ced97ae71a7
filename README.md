# BAGPIPE-SMU

BAGPIPE-SMU is a Poseidon2 sparse Merkle state updater for a rollup prover ASIC that carries
eight instances. It takes key-sorted leaf updates on a 256-bit AXI4-Stream, keeps four
independent subtree contexts of a 64-level tree, and sends every compression result, tagged with
its context and depth, on a second 256-bit AXI4-Stream. The hash is Poseidon2 over KoalaBear
(width 16, x^3, 8 full and 20 partial rounds, truncated to eight elements) with the constants of
p3-koala-bear 0.8.0. Configuration and the empty-subtree defaults are loaded over AHB-Lite on an
asynchronous fabric clock. The block is closed flat in ASAP7 at 1.1 GHz with eight SRAM macros.

![Layout of the frozen RTL after the first detailed-routing pass and fill, run 10](runs/10-layout.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review
table is doc/design_review.rst and the integration notes are doc/integration.rst.

## Targets and results

The RTL at this commit is frozen (section RTL freeze). Run 10 took it through the whole flow to
GDS with `make signoff`, and the full `signoff run` judged the result: the layout is routed but
not clean, and timing is not met (section Sign-off status). Runs 04 to 07 are on the RTL before
the freeze (commit 8825864). Timing is func mode at SS with 5% OCV and 27 ps setup uncertainty;
runs before the clock tree use ideal clocks, and run 10's final figures use extracted parasitics.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 909 ps, WNS >= 0 | -327.5 ps on the routed layout (910 endpoints, TNS -76.0 ns; TT -9.9 ps, FF 140.2 ps); 6.4 ps after the clock tree and its repair; -74.0 ps at global route after setup repair and -347.5 ps after hold repair | run 10 |
| hold at FF | WNS >= 0 | -12.1 ps on the routed layout (20 endpoints; SS 17.2 ps); 11.1 ps after the clock-tree repair | run 10 |
| placed timing (trial netlist) | within 45 ps of the period | 19.7 ps (met) | run 10 |
| throughput, sustained workload | at most 112 cycles per compression | 106.84 | signoff bench check, run 10 |
| S-box lane latency | at most 10 cycles | 10, on 3,820 random and edge operands | tests/lane |
| lane stage balance | worst setup slacks within 100 ps | 60.5 ps on the routed layout | scripts/lane_stage_slack.tcl, run 10 |
| fanout after cloning | at most 32 sinks | 32 | scripts/check_fanout.tcl, run 10 |
| SLVT share | at most 28% of cells | 7.4% on the routed layout | scripts/slvt_share.tcl, run 10 |
| outline | rectangle 1.6:1 at 53% starting utilization | core 257.472 x 160.920 um, die 259.632 x 163.080 um, fixed at RTL freeze | run 08 |
| size | about 52,000 placed cells (ceiling 104,000) | 79,644 synthesized, 83,440 placed, 100,085 on the routed layout (14,700 of them hold buffers) | run 10 |
| pins | ingress west, egress east, clocks, resets, AHB north | as placed, checked by scripts/check_floorplan.tcl on the routed layout | run 10 |
| signal layers | M1 to M7 | routed on M2 to M7, nothing above M7; 36,963 router violations after the first detailed-routing pass | run 10 |
| static IR drop | 3% per rail, 3 mW per macro | 3.96% on VDD and 3.52% on VSS (missed) | signoff ir check, run 10 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | signoff mutants check, run 10 |
| coverage | 90% of lines and branches | 99.8% and 98.7% | signoff coverage check, run 10 |

The block is not signed off. Every known miss stands in signoff/pending with its figure.

## Sign-off status

Run 10 is the first full pass: `make signoff` on a clean checkout took the frozen RTL through
global routing, one detailed-routing pass, fill, GDS and the hand-off views, ran the whole
`signoff run signoff/smu.toml` in both modes, and then the project's own checks. The synthesis,
floorplan and scan-stitch databases came from the build folder of run 09, whose sources had the
same content, so that run restarted at global placement. The verdict is SIGNOFF FAIL.

These checks pass: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure,
crossings, placement, macros, grid, power (85.2 mW on the workload), parasitics, corners, sdc,
constrained, exceptions and goals. The kit has no antenna rules. These miss and are listed in
signoff/pending with their figures: rtl, slack, electrical, clocks, ir, routing, drc and lvs.
The last three follow from the routing violations that a single detailed-routing pass leaves
(36,963 in the router's count), and run 10's record gives their causes
(runs/10-first-routed-layout.rst). With the pending list renewed, a second full run with
`--record` wrote runs/signoff.csv and ended SIGNOFF OPEN: 20 checks passed and the eight listed
ones are open.

Timing misses setup by 327.5 ps at SS on the routed layout. The placement was spread to a
density of 0.50 because run 09's centre band was saturated, and on the spread placement the
clock nets of the linear layer's gated groups span most of the die. Those groups' clocks arrive
late after routing (core_clk skew 216.6 ps at SS), the hold misses that this causes were mended
at global route, and the hold buffers cost 273 ps of setup. On run 09's denser placement the
same global route gave -39.1 ps of setup and -13.4 ps of hold at FF before any repair, so the
next pass goes back to that placement with the routing options of run 10, or keeps the gated
groups together.

The rtl check fails because synthesis's memory pass merges and widens the RTL's register arrays
and because the cloned registers' names are not read as copies. Mapping those arrays to
flip-flops ahead of that pass and renaming the copies made the check pass on a trial placed
netlist, but that change reruns the whole flow and is not in run 10. The equivalence of the
final and the synthesized netlist passes, and the bench passes on both.

## RTL freeze

The RTL is frozen at this commit. Its synthesis (79,652 cells, 9,832 um2 of cells and 12,146 um2
of macros) at 53% starting utilization gives the outline, which is now fixed:

| outline | width | height | area |
|---|---|---|---|
| core | 257.472 um | 160.920 um | 41,432 um2 |
| die | 259.632 um | 163.080 um | 42,341 um2 |

The core is inset by 1.08 um on every side. signoff/smu.toml holds these figures as goals, so a
layout with another outline fails sign-off. From here on an RTL change needs a reason from a
report, a review or a failing test.

## Status

Closed: the reference model (cross-checked with p3-koala-bear 0.8.0 on 4,096 permutations), the
frozen RTL with two lanes, the self-checking testbench with nine runs, the unit tests, mutants
and coverage, the constraints for both modes, the crossings and structure checks, the flow
through placement with register cloning, scan stitching (16 chains) and setup met after
placement repair, and a first pass of the whole flow to GDS and sign-off (run 10).

Open:
- Detailed routing runs one pass only and leaves 36,963 violations, since each pass takes 35 to
  50 minutes on this design. Most lie near x 78 to 104 um, y 54 to 81 um, where the linear
  layer's logic and 635 hold buffers fill the rows and global routing overflowed (run 10).
- Setup misses by 327.5 ps and hold by 12.1 ps at FF on the routed layout, because the gated
  clock groups of the linear layer arrive late on the spread placement (see Sign-off status).
- Static IR drop is 3.96% on VDD and 3.52% on VSS against 3%, the worst at the defaults SRAM in
  the north row (run 10).
- The ECO stage after routing is left out while routing violations remain, so no repair acts on
  the extracted parasitics (143 pins over the slew limit at SS).
- `make signoff` has run from a clean checkout but not from an empty build folder: run 10 reused
  the synthesis through scan-stitch databases of run 09, whose sources had the same content.
- The rtl check of `signoff run` fails on register matching (see Sign-off status).
- The logic-depth changes of run 08 rest on simulation (unit tests, the bench, mutants and the
  bench on the synthesized netlist); no equivalence proof between the old and the new RTL was run.
- The design is 100,085 cells on the routed layout against a plan of about 52,000. Two lanes are the fewest that
  meet the throughput (one lane gives 180 cycles per compression in tests/perm), so LANES stays at
  2. The linear layer is the largest unit.
- The lane stage balance is met on the routed layout (60.5 ps, run 10), but the lane's own
  estimate without placement gives 151.3 ps, so the margin rests on placement and repair.
- Three mutants survive the testbench. Two change only behaviour that the specification leaves
  free (a leaf starting one cycle late after a push, and a forward flag set for one cycle at the
  first reset edge); the third (a lane-done flag of lane 1) looks equivalent but its proof did not
  finish.
- The four-state reset simulation runs on a flat Verilog copy elaborated by Yosys, because Icarus
  cannot read some of the RTL's SystemVerilog forms.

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
layout. It takes hours and runs outside CI (run 10: 3 hours 11 minutes of flow from global routing
on, and 42 minutes of sign-off). `make own-checks DB=build/flow/3_4_place.odb` runs the own
checks on an earlier database.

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
