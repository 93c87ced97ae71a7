# BAGPIPE-SMU

BAGPIPE-SMU is a Poseidon2 sparse Merkle state updater for a rollup prover ASIC that carries
eight instances. It takes key-sorted leaf updates on a 256-bit AXI4-Stream, keeps four
independent subtree contexts of a 64-level tree, and sends every compression result, tagged with
its context and depth, on a second 256-bit AXI4-Stream. The hash is Poseidon2 over KoalaBear
(width 16, x^3, 8 full and 20 partial rounds, truncated to eight elements) with the constants of
p3-koala-bear 0.8.0. Configuration and the empty-subtree defaults are loaded over AHB-Lite on an
asynchronous fabric clock. The block is closed flat in ASAP7 at 1.1 GHz with eight SRAM macros.

![Placement density of the frozen RTL after the clock tree and its repair, run 09](runs/09-density.png)

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review
table is doc/design_review.rst and the integration notes are doc/integration.rst.

## Targets and results

The RTL at this commit is frozen (section RTL freeze). It has been through placement (run 08)
and the clock tree with its repair (run 09). Runs 04 to 07 are on the RTL before the freeze
(commit 8825864), and run 07 is the only one that reached detailed routing. Timing is func mode
at SS with 5% OCV and 27 ps setup uncertainty; runs before the clock tree use ideal clocks.

| target (specification) | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 909 ps, WNS >= 0 | frozen RTL: 25.0 ps after placement repair, 8.6 ps after the clock tree and its repair (FF 197.8 ps), -289.3 ps at global route before its repair; RTL before freeze: -111.1 ps at global route after repair | runs 08, 09, 07 |
| hold at FF | WNS >= 0 | frozen RTL: -19.6 ps after the clock-tree repair (SS -9.9 ps), -106.8 ps at global route before its repair; RTL before freeze: -8.2 ps at global route (SS 27.0 ps) | runs 09, 07 |
| placed timing (trial netlist) | within 45 ps of the period | 25.0 ps (met); -29.8 ps before freeze | runs 08, 04 |
| throughput, sustained workload | at most 112 cycles per compression | 106.84 | signoff bench check, runs 07 and 08 |
| S-box lane latency | at most 10 cycles | 10, on 3,820 random and edge operands | tests/lane |
| lane stage balance | worst setup slacks within 100 ps | 82.7 ps after the clock tree (run 07); 80.2 ps on the frozen RTL after placement | runs 07, 08 |
| fanout after cloning | at most 32 sinks | 32 | runs 07, 08 |
| SLVT share | at most 28% of cells | 7.4% after the clock tree (run 07); 7.4% on the frozen RTL after placement (run 08) | runs 07, 08 |
| outline | rectangle 1.6:1 at 53% starting utilization | core 257.472 x 160.920 um, die 259.632 x 163.080 um, fixed at RTL freeze | run 08 |
| size | about 52,000 placed cells (ceiling 104,000) | 79,652 synthesized and 82,398 placed on the frozen RTL; 102,413 after the clock tree before freeze | runs 08, 07 |
| pins | ingress west, egress east, clocks, resets, AHB north | as placed, checked by scripts/check_floorplan.tcl | runs 07, 08 |
| signal layers | M1 to M7 | global routing on M2 to M7 with no overflow; detailed routing not finished | run 07 |
| static IR drop | 3% per rail, 3 mW per macro | not measured yet (needs a routed layout) | |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 on the frozen RTL | signoff mutants check, run 08 |
| coverage | 90% of lines and branches | 99.8% and 98.7% on the frozen RTL | signoff coverage check, run 08 |

The block is not signed off. Every known miss stands in signoff/pending with its figure.

## Sign-off status

Run 07 took the RTL before the freeze to detailed routing. Global routing had no overflow, but
detailed routing took 45 minutes an iteration and still had about 9,000 violations in its second
iteration, so it was stopped, and there is no routed database, GDS or full `signoff run` yet.
On that run's netlist the function and logic groups of `signoff run` passed except the rtl
check, which pairs the final netlist's registers with the RTL's and finds no partner for the
cloning stage's register copies. The equivalence of the final and the synthesized netlist
passes, and the bench passes on both. The same groups give the same result on the frozen RTL's
placed netlist (run 08). The placement, grid and macro checks passed on run 07's clock-tree
database. The timing, routing, antenna, power, IR drop, DRC and LVS checks need the routed layout
and are listed as pending. runs/signoff.csv holds the figures of the frozen RTL's function and
logic run.

The setup misses of run 07 were logic depth in the RTL: the worst path had 885 ps of logic in
40 cells. Run 08 shortened the lane grant, the partial-round result path, the lane's operand and
cube stages, and the stream enables, which gave 25.0 ps of setup slack after placement instead of
-29.8 ps, with 5,127 fewer placed cells, and 8.6 ps after the clock tree (run 09). With
global-route parasitics, though, the frozen RTL misses setup by 289.3 ps before repair, mostly on
the long nets of the held partial-round result, and hold by 106.8 ps at FF on routed clock
leaves that the tree's estimate did not foresee (run 09).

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
and coverage, the constraints for both modes, the crossings and structure checks, and the flow
through placement with register cloning, scan stitching (16 chains) and setup met after
placement repair.

Open:
- Detailed routing has not converged on this design (run 07), so fill, GDS, the hand-off views,
  the full `signoff run` and the own checks on the final layout have not been run. The frozen
  RTL has fewer cells and met timing after the clock tree, and is the next design to route,
  after the fixes that run 09's global route calls for: clock nets on the upper layers that the
  tree was built for, a placement wire estimate nearer to the global route's, and short nets for
  the held partial-round result.
- Hold misses by 19.6 ps at FF and 9.9 ps at SS after the clock-tree repair of the frozen RTL
  (run 09), with 12,038 hold buffers. The clock gates spread the gated registers over 116 ps,
  since the tree builder balances each gate's subtree but not the gates against each other.
- The rtl check of `signoff run` fails on register matching (see Sign-off status).
- The logic-depth changes of run 08 rest on simulation (unit tests, the bench, mutants and the
  bench on the synthesized netlist); no equivalence proof between the old and the new RTL was run.
- The design is 82,398 placed cells against a plan of about 52,000. Two lanes are the fewest that
  meet the throughput (one lane gives 180 cycles per compression in tests/perm), so LANES stays at
  2. The linear layer is the largest unit.
- The lane stage balance is met on the placed design (80.2 ps, run 08), but the lane's own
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
layout. It takes hours and runs outside CI, and it has not yet completed on this design, since
detailed routing has not converged (run 07). `make own-checks DB=build/flow/3_4_place.odb` runs the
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
