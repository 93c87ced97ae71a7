# BAGPIPE-SMU

BAGPIPE-SMU is a Poseidon2 sparse Merkle state updater for a rollup prover ASIC that carries
eight instances. It takes key-sorted leaf updates on a 256-bit AXI4-Stream, keeps four
independent subtree contexts of a 64-level tree, and sends every compression result, tagged with
its context and depth, on a second 256-bit AXI4-Stream. The hash is Poseidon2 over KoalaBear
(width 16, x^3, 8 full and 20 partial rounds, truncated to eight elements) with the constants of
p3-koala-bear 0.8.0. Configuration and the empty-subtree defaults are loaded over AHB-Lite on an
asynchronous fabric clock. The block is closed flat in ASAP7 at 1.1 GHz with eight SRAM macros.

![Final layout of release 1.1 (run 20): converged detailed route, Vt-swap ECO and fill](runs/20-layout.png)

The cells by unit on the same layout are in runs/20-final-units.png.

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review
table is doc/design_review.rst, the integration notes are doc/integration.rst and the release
notes are doc/release_notes.rst.

## Release 1.1

Release 1.1 is commit 2e5a235, built by run 20 with `make signoff THREADS=8
SIGNOFF_ARGS=--record` from a fresh clone and an empty build folder (runs/20-release.rst). The
whole `signoff run signoff/smu.toml` ended SIGNOFF PASS, with 28 checks passed, none failed or
open, and the pending list empty; the project's own checks on the same layout passed too.
The release bars (`make release`, with the checkout at commit 6238fad, which adds only the
recorded figures) ended SIGNOFF PASS too, with 29 checks passed. Every figure in the next two
sections is run 20's.

Release 1.1 carries two faults of the configuration block's handshake under a core reset
(doc/design_review.rst, H1 and H2). A refused defaults access cut by a core reset can end with
OKAY, a refused row read then returning 0, and a row write or ERROR_CLEAR taken as a core reset
ends can end with ERROR and still be performed. Main mends both. With release 1.1, assert
core_rst_n only while no handshake access is in progress, and start none from the assertion of a
core reset until STATUS.CORE_RESET reads 0 after it (doc/integration.rst, Known limitations).

Release 1.0 (commit abade71, run 14, runs/14-release.rst) was not signed off: setup at SS missed
by 23.5 ps on 10 endpoints and 129 pins were over the slew limit. Runs 15 to 19 between the two
releases are in runs/.

## Main since release 1.1

Main has moved on from release 1.1 in its RTL and its flow. To build release 1.1, check out
commit 2e5a235 and run `make signoff THREADS=8`.

- Each SRAM wrapper gates its macro's clock with the macro's chip enable (an RTL change after
  freeze, for power). The views charge 1.345 pJ at the clock pin on every edge, which was 24.7 mW
  of release 1.1's 90.0 mW. The change was reviewed on its own (doc/design_review.rst, G1 to G7)
  and tests/sram_clock checks every macro access against an ungated model. The clock-tree stage
  sizes the SRAM gates up to ICGx8DC.
- The configuration block's handshake keeps the refusal through a core reset, raises no request
  while it sees the core in reset, and the core looks for a cut request from the third cycle
  after its release (commit c6c5db3; doc/design_review.rst, H1 and H2). The minimum core reset
  length gained a term for other clock ratios and stays 9 core cycles at the functional clocks
  (doc/interface.rst, Minimum lengths). tests/config covers both faults, and its late-window
  cases use synchronizers that resolve late within 50 ps of an edge.
- The flow options with which run 23 signed off are the defaults: `LANE_REGIONS=1` holds each
  lane in one piece during global placement, `WIRE_RC_SCALE="1.08 1.25"` scales the signal wire
  estimate before routing to the extracted one, `SRAM_CLOCK_DIRECT=1` drives the SRAM clock gates
  from the tree without a buffer of their own, and `SLEW_RC_SCALE="1.4 1.3 4"` judges the
  global route's slew repair on wires scaled as extracted (runs/21-flow-trials.rst to
  runs/23-flow-trials.rst). `CLOCK_GATE_TRIM=1` and the ECO stage's `CLOCK_PATCH=1` stay off.
- `DELAY_BUFFER_PICK=1` (on by default since run 26) makes the repair stage take the tree
  builder's delay buffers out ahead of the flops that launch failing setup paths, where setup
  gains and hold is no worse, before hold repair and routing (flow/clock_patch.tcl). It moves
  run 25's clock patch from the routed database to before routing.
- `PORT_HOLD=1` (on by default since run 27) adds the port hold stage after the ECO stage
  (flow/6_2_hold.tcl): in a fresh session, with its own extraction, each endpoint of a path from
  an input port that misses hold gets RVT buffers at its pin, placed with every other cell held
  and routed as a patch. The ECO stage's own timing drifts through its trial swaps (on run 26's
  route it ended at hold +3.7 ps at FF where a fresh session read -5.83 ps), so this stage
  judges the ECO's result afresh.
- Run 23 (runs/23-release.rst) signed off the SRAM clock gates with these defaults (SIGNOFF PASS,
  setup +2.2 ps at SS, hold +5.1 ps at FF, 66.96 mW), before the handshake mend. Its build
  folder was lost with its machine before its figures were committed.
- Run 24 (runs/24-handshake-mend.rst) laid out main's RTL and flow with `make signoff THREADS=8
  SIGNOFF_ARGS=--record` from a fresh clone and an empty build folder, on commit c6c5db3 (the
  later commits change documents, tests, the pending list and a case name of the schedule
  model, none of which the flow reads). The whole sign-off run ended SIGNOFF FAIL on
  slack alone: setup at SS -49.2 ps on 65 endpoints (lane 1's operand registers and linear layer
  elements, from `u_linear_layer.partial_held[1]`) and hold at FF -6.2 ps on one scan input.
  Every other check passed, the locked testbench, crossings, gate-level simulation, mutants,
  coverage, equivalence, DRC, LVS and IR among them. Power is 65.99 mW at TT, the worst slew at
  SS 292.8 ps, core_clk skew 66.4 ps, and the design has 94,507 cells and 12,745 um2 of cells.
  The own check of the lanes' stage spread failed on lane 0 (168.4 ps against 100 ps). Both
  misses of slack stand in signoff/pending. Main is therefore not signed off: its setup miss
  comes from three delay buffers that the tree builder put in front of the clock gate clone of
  `partial_held[1]`, and a probe that gave them zero delay read -17.0 ps.
- Run 25 (runs/25-clock-patch.rst) tried a clock patch in the ECO stage on run 24's routed
  database (`CLOCK_PATCH=1`): it takes those three delay buffers and a fourth out of the tree,
  which took setup at SS before the swaps from -77.7 to -37.2 ps with hold unchanged. The
  patch's route kept one short on M6 between the rerouted clock leaf net and a signal net, at the
  same place in three routes, so the stage did not end, no sign-off run was made, and the patch
  is off by default. With it off the ECO stage is run 24's.
- Run 26 (runs/26-delay-buffer-pick.rst) makes the same pick in the repair stage, before routing
  (`DELAY_BUFFER_PICK=1`, now the default), from run 24's tree on. It took five delay buffers
  out, and the sign-off run ended SIGNOFF OPEN: setup at SS met (+0.4 ps), and one hold endpoint
  at FF missed by 2.0 ps (`scan_in[3]` to `partial_held[0]`'s scan input), listed in
  signoff/pending. Every other check passed.
- Run 27 (runs/27-port-hold.rst) adds the port hold stage to run 26's route: two RVT buffers
  in front of `partial_held[0]`'s scan input, routed as a patch. Its first sign-off run passed every check but slack, whose one failing
  item was run 26's pending row with nothing failing under it: setup at SS +0.4 ps and hold at
  FF +5.0 ps in both modes. The row was removed (commit d85fb11); the second sign-off run's
  result and the build folder were lost with their machine before they were read.
- Run 28 (runs/28-rebuild.rst) lays out commit d85fb11 again from an empty build folder. It
  equalled runs 24 and 26 at every recorded figure through the ECO stage, and was ended in the
  port hold stage by the end of a working window, so no sign-off verdict of main's layout has
  been read since the pending row went.

## Targets and results

Timing is func mode with 5% OCV and 27 ps setup uncertainty, on the final layout with extracted
parasitics and propagated clocks, as the sign-off run measured it (runs/signoff.csv), unless a row
says otherwise.

| target (specification) | limit | run 20 (release 1.1) | source |
|---|---|---|---|
| core clock, setup at SS | 909 ps, WNS >= 0 | +2.1 ps, from one copy of `u_linear_layer.partial_held[1]` into lane 0's operand registers; +143.6 ps at TT, +206.2 ps at FF; shift mode +376.5 ps at SS | signoff slack check |
| hold | WNS >= 0 at every corner | met in both modes; +3.9 ps at FF, +11.0 ps (func) and +9.8 ps (shift) at TT, +20.6 ps at SS | signoff slack check |
| slew | 320 ps | no pin over at any corner; worst 319.3 ps at SS, 297.3 at TT, 311.7 at FF | signoff electrical check |
| capacitance | Liberty limits | within | signoff electrical check |
| throughput, sustained workload (testbench run `workload`, counted as in the specification, section Schedule and throughput) | at most 112 cycles per compression | 106.84 | signoff bench check |
| S-box lane latency | at most 10 cycles | 10, on 3,820 random and edge operands | tests/lane |
| lane stage balance, each lane | worst setup slacks within 100 ps | 51.9 and 84.6 ps (96.4 and 104.7 ps after placement, ideal clocks) | build/flow/reports/stage_slack.txt |
| fanout after cloning | at most 32 sinks, stall path included | 32 | build/flow/reports/cloning.txt, scripts/check_fanout.tcl |
| SLVT share | at most 28% of cells | 5.3% (4,957 of 93,803) | scripts/slvt_share.tcl, scripts/cell_count.tcl |
| outline | rectangle 1.6:1 at 53% starting utilization | core 257.472 x 160.920 um, die 259.632 x 163.080 um, fixed at RTL freeze; 60.2% utilization at the end | signoff goals check, scripts/check_floorplan.tcl |
| size | about 52,000 placed cells (ceiling 104,000) | 79,689 synthesized, 93,803 on the final layout, 12,635 um2 of cells | signoff size check, scripts/cell_count.tcl |
| pins | ingress west, egress east, clocks, resets, AHB north | as placed | scripts/check_floorplan.tcl |
| signal layers | M1 to M7 | routed on M2 to M7; no router violation after nine iterations | signoff routing check |
| DRC and LVS | none | passed (DRC on the 89 of 442 windows that the check draws; LVS traces metal to cell pins, as the kit has no LVS deck) | signoff drc and lvs checks |
| static IR drop | 3% per rail, 3 mW per macro | 2.00% on VDD, 1.56% on VSS | signoff ir check |
| clock skew, core_clk at SS | at most 50 ps (project target) | 85.5 ps (gated registers 85.5 ps, ungated 39.8 ps; missed); port-register skew 22.2 ps against 45.5 ps and clock slew at TT 23.8 ps against 60 ps (passed) | build/flow/reports/clock_final.txt, signoff clocks check |
| power | none | 90.0 mW at TT on the sustained workload: macros 48.7 (the SRAM views' own 24.7, an estimate from typical-only views, and the 3 mW per macro that the specification assumes, 24.0), combinational 18.7, clock network 13.1, sequential 9.5, leakage 1.2 within these (runs/20-power-baseline.rst) | signoff power check, scripts/power_breakdown.py |
| mutants | 85% of all and 70% of control mutants caught | 29 of 30 and 20 of 20; the survivor is proved equivalent (tests/mutants) | signoff mutants check |
| coverage | 90% of lines and branches | 99.8% and 98.7% | signoff coverage check |
| scan | every flop but the reset synchronizer's on a chain | 16 chains of 331 to 654 flops, each shifted through | scripts/scan_shift.sh |

The history of every run is in runs/README.rst.

## Sign-off status

Run 20 ran `make signoff THREADS=8 SIGNOFF_ARGS=--record` from an empty build folder on a fresh
clone, whose checkout was at commit 2e5a235 for every stage (runs/20-release.rst says how three
commits reached it during the run without changing the inputs of any stage that had already run).
The sign-off run ended SIGNOFF PASS: lock, size, structure, design, bench, placement, crossings,
grid, coverage, equiv, lvs, electrical, parasitics, slack, corners, rtl, power, mutants,
exceptions, clocks, constrained, sdc, macros, gatesim, ir, drc, routing and goals passed; frozen,
antenna (no antenna rules in the kit), rebuilt, levels, faults and record had nothing to judge.
signoff/pending is empty. Its figures are in runs/signoff.csv (commit 6238fad).
The release bars (`make release`) on the same files, with the checkout at commit 6238fad,
ended SIGNOFF PASS with 29 checks passed, record among them (every figure equalled
runs/signoff.csv).

The own checks on the same layout all pass: scan shift through all 16 chains, reset state, SLVT
share, clock slew, floorplan, lane stage spread, cell count, fanout and regions, and both
hand-off reports and the manifest.

What changed from release 1.0 (run 14), and why:

- Slew: 129 pins over the limit at SS in run 14, none in run 20. 95 of run 14's pins were on the
  scan enable's leaves to the clock gates' SE pins and 4 on the only tie cell's net, which no
  repair_design touched: the global-route stage now frees the scan controls for its slew repair,
  and the tree's stage gives each tie load a tie cell of its own (commit 716c132). The last pin,
  a 73 um branch that the global route's last reroute left at 375 ps, is mended by a further
  slew round on the rerouted wires (commit db5401e; runs/19-eco-swaps.rst, runs/20-release.rst).
- Setup at SS from -23.5 ps to +2.1 ps, hold at FF from +3.3 to +3.9 ps: the ECO stage, after the
  resizer's Vt swaps, swaps the scan flops at both ends of failing setup paths to SLVT (the flow's
  don't-use list keeps every resizer pass off them), and cells and clock buffers on hold paths one
  Vt slower or faster, in passes that repeat while they make swaps (commits bf35c6c and 8632582).
  In run 20 the first hold pass left -4.4 ps at FF and the second closed it.

## RTL freeze

The RTL is frozen at this commit. Its synthesis at freeze (79,652 cells, 9,832 um2 of cells and
12,146 um2 of macros) at 53% starting utilization gave the outline, which is now fixed:

| outline | width | height | area |
|---|---|---|---|
| core | 257.472 um | 160.920 um | 41,432 um2 |
| die | 259.632 um | 163.080 um | 42,341 um2 |

The floorplan stage takes the outline as given. Synthesis now keeps the flip-flops under their
RTL names (79,697 cells, 9,852 um2 of cells), which does not change the RTL.
The core is inset by 1.08 um on every side. signoff/smu.toml holds these figures as goals, so a
layout with another outline fails sign-off. From here on an RTL change needs a reason from a
report, a review or a failing test. Two changes have come since: the SRAM clock gates, with their
reason from the power figures of release 1.1 and a review of their own, and the mend of the
configuration handshake under a core reset, with the failing cases of doc/design_review.rst, H1
and H2.

## Status

Closed: the reference model (cross-checked with p3-koala-bear 0.8.0 on 4,096 permutations), the
frozen RTL with two lanes, the self-checking testbench with nine runs, the unit tests, mutants
(the one survivor proved equivalent) and coverage, the constraints for both modes with scan_en
timed in shift, the crossings and structure checks, the flow from synthesis to GDS with register
cloning (stall path included), scan stitching (16 chains), the clock tree with cloned clock
gates, detailed routing to no violation, the ECO stage's swaps between Vt flavours, the hand-off
views and reports (section Hand-off), the integration notes, and release 1.1 built by `make
signoff` from an empty build folder (run 20), signed off by the whole `signoff run
signoff/smu.toml` (SIGNOFF PASS) with the pending list empty.

Open:
- Margins of run 20: setup at SS +2.1 ps, hold at FF +3.9 ps, and the worst slew at SS 0.7 ps
  under the 320 ps limit. The ECO stage judges its swaps on its own extraction, whose figures
  equalled sign-off's in runs 18 to 20; on another route (any change before the ECO stage) the
  same passes can end on either side of zero.
- core_clk skew on the final layout is 85.5 ps against the 50 ps aimed at (run 20; 76.3 ps in
  run 14, 87.1 ps in runs 18 and 19, 66.9 ps in run 22, 66.4 ps in run 24); the gated subtrees carry it (39.8 ps over
  the ungated registers alone in run 20). The clocks check's port-register skew and clock slew
  pass.
- The ECO stage's rerouting branch (ECO_REROUTE=1) routes the whole die again after its
  repairs. On run 14's route it converged to no violation and took the slew pins at SS to 17, but
  ended setup at -32.6 ps (run 17), so it is off by default. Its buffer patch for single pins
  (ECO_PATCH=1) left 17 router violations on run 18's route (runs/19-eco-swaps.rst) and is off
  too; the slew pin that it was for is now mended at global route.
- A 20% slew margin in the global-route stage's repair, new in run 14, found 170 slew violations
  there instead of 71 and left setup after that stage at -51.9 ps instead of run 13's -28.5 ps;
  the final setup was still better than run 12's, so the margin stays until a run isolates its
  effect.
- The signal wire estimate before routing is 1.25 times short in capacitance on the worst 100
  setup paths of run 20's final layout. `WIRE_RC_SCALE="1.08 1.25"` brings it to 1.00 (data delay
  0.978 at the median). With it, run 22 lost 13.8 ps from the global route's first pass to the
  extracted route, against 22.5 ps in run 20 (runs/22-release-candidate.rst).
- Main's layout is run 27 (section Main since release 1.1), and the sign-off run made after
  the pending row went was never read (runs/27-port-hold.rst, runs/28-rebuild.rst). Its margins
  are thin: setup at SS +0.4 ps and hold at FF +5.0 ps in its first sign-off run.
- On the machine of run 28 a layout from an empty build folder and its sign-off take about
  7 h 30 min (global route 4,687 s, detailed route 8,664 s); run 26's machine was faster. Lane 0's stage spread is 230.7 ps
  against 100 ps after placement and the own checks of the spread fail on it, as in runs 24 and
  26; it comes from stages 9 and 10 that are fast in lane 0 alone, and a probe of a routed lane
  power recovery did not change it (runs/25-clock-patch.rst).
- The ECO stage's timing drifts from a fresh reading of its database through its trial swaps
  (run 26: hold at FF +3.7 ps in its log, -5.83 ps fresh), so its later swap decisions rest on
  drifted figures; the port hold stage reads the result afresh, but the cause in the timer was
  not found. `path_cell` (flow/clock_patch.tcl) returns an instance for a top-level port too;
  the port hold stage does not use it for that, and where the repair stage's pick and the ECO's
  clock rounds meet a port start was not checked.
- Against the targets set for release 1.2, run 27's first sign-off run has core_clk skew
  71.9 ps (50 ps), setup at SS +0.4 ps (+10 ps) and hold at FF +5.0 ps (met, +5 ps); its power,
  slew and cell figures were lost with its build folder. Run 26, two buffers fewer, has power
  65.94 mW (met, 72.0 mW), worst slew at SS 280 ps (met, 300 ps), 94,460 cells and 12,740 um2
  (93,803 and 12,635 um2 in release 1.1), and both lanes in one piece with spreads of 212.8
  and 53.2 ps (100 ps). Two attempts on
  skew are recorded: clock gate moves (runs/21-flow-trials.rst) and trimmed gate roots, which
  left the register spread unchanged after the tree (runs/22-flow-trials.rst).
- The logic-depth changes of run 08 rest on simulation (unit tests, the bench, mutants and the
  bench on the synthesized netlist); no equivalence proof between the old and the new RTL was run.
- The design has 93,803 cells on the final layout against a plan of about 52,000. Two lanes are
  the fewest that meet the throughput (one lane gives 180 cycles per compression in tests/perm),
  so LANES stays at 2. The linear layer is the largest unit.
- The four-state reset simulation runs on a flat Verilog copy elaborated by Yosys, because Icarus
  cannot read some of the RTL's SystemVerilog forms.
- The SRAM timing rests on typical-only views with a 10% derate, and the GDS holds the SRAMs as
  empty cells.
- The drc check judges the 89 of the die's 442 windows that it draws; the other windows were not
  run.

## Hand-off

`make signoff` writes the views to build/views: smu_top.gds, the LEF abstract smu_top.lef, the
final netlist without and with supply pins (smu_top.v, smu_top_power.v), Liberty timing models at
SS, TT and FF (smu_top_ss.lib, smu_top_tt.lib, smu_top_ff.lib, each written in a session of its
own from constraints without set_driving_cell), SPEF for each corner (one extraction, as the kit
has one set of rules), the constraints of both modes (smu_top_func.sdc, smu_top_shift.sdc) and
build/views/manifest.sha1 with the checksum of each. It also writes two reports under
build/flow/reports: stage_slack.txt, the worst setup path into each of the ten stages of each lane
after placement and on the final layout with each lane's spread against 100 ps
(scripts/stage_slack_report.sh), and cloning.txt, every cloned register with its copies, sinks and
slack before and after cloning, the registers cloned in the clock-tree stage, then the largest
fanout in the lanes, the linear layer, the round sequencer and the stall path
(scripts/cloning_report.sh). Its last step writes build/manifest.sha1 over the views, both
reports, the final clock report and the sign-off report. In run 20 both reports passed (spread
51.9 and 84.6 ps, largest fanout 32) and all views were written; run 20's checksums are in
doc/release_notes.rst. `make unit-picture DB=... PNG=...` draws a layout with the cells coloured
by unit (runs/20-final-units.png).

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
permutation engine, stack sequencer, configuration block, ingress dispatcher and SRAM clock gates,
`signoff run signoff/smu.toml --only lock,design,bench,mutants,coverage`, the equivalence proof of
the surviving mutant (tests/mutants), the flow through placement (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the
floorplan, scan and fanout checks, and `signoff run --early` on the placed database. The flow and
its two checks run in turn. Beside them the bench, the mutant proof and the unit tests run in
sequences of their own at a lower priority, so that the flow keeps its cores. Each step writes its
log to build/steps/STEP.log, which is printed when the step ends with a line that says whether it
passed. The last line counts the steps that passed and failed. `THREADS` (8 in CI) sets the flow's
threads and the bench's jobs. On a clean clone of commit f7fda99 with THREADS=8, CI took 36
minutes, most of it in the placement step, which runs with the lane regions and the scaled wire
estimate now that they are the flow's defaults (19 minutes before that change).

`make signoff` rebuilds every result from a clean checkout through GDS and the hand-off views,
runs the whole `signoff run signoff/smu.toml`, then the project's own checks, the two hand-off
reports on the final layout and the manifest. It takes hours and runs outside CI. Run 20 took
3 hours 24 minutes on THREADS=8: 43 minutes from synthesis to the tree's repair, 33 minutes of
global routing with its repairs, 77 minutes of detailed routing (85 minutes at a peak of 35 GB
in run 14), 8 minutes of ECO, then fill, GDS and views, 30 minutes of sign-off and 9 minutes of
own checks and reports. `make signoff
SIGNOFF_ARGS=--record` writes the sign-off figures to runs/signoff.csv; `make release` then
applies the release bars to the same files in a run of its own, since signoff refuses the two
flags together. `make own-checks DB=build/flow/3_4_place.odb` runs the own checks on an earlier
database. A flow stage runs again when the content of its sources or the flow options change;
its stamp names the files relative to the checkout, so a build folder also serves a checkout at
another path.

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
