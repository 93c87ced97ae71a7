# BAGPIPE-SMU

BAGPIPE-SMU is a Poseidon2 sparse Merkle state updater for a rollup prover ASIC that carries
eight instances. It takes key-sorted leaf updates on a 256-bit AXI4-Stream, keeps four
independent subtree contexts of a 64-level tree, and sends every compression result, tagged with
its context and depth, on a second 256-bit AXI4-Stream. The hash is Poseidon2 over KoalaBear
(width 16, x^3, 8 full and 20 partial rounds, truncated to eight elements) with the constants of
p3-koala-bear 0.8.0. Configuration and the empty-subtree defaults are loaded over AHB-Lite on an
asynchronous fabric clock. The block is closed flat in ASAP7 at 1.1 GHz with eight SRAM macros.

![Final layout of run 31 (commit 131d18a, main's RTL), the last finished layout: detailed route, Vt-swap ECO and fill](runs/31-layout.png)

The cells by unit on release 1.1's layout are in runs/20-final-units.png.

The specification is doc/plan.rst, the ports and registers are in doc/interface.rst, the review
table is doc/design_review.rst, the integration notes are doc/integration.rst and the release
notes are doc/release_notes.rst.

## Layouts

Main is not signed off, and no layout of main's commit (fd56ed3) has been read to its end. The
last finished layout is run 31 (runs/30-lane-balance.rst): `make signoff THREADS=8
SIGNOFF_ARGS=--record` on a fresh clone of commit 131d18a with an empty build folder. Commit
131d18a has main's RTL and main's flow but for the port hold stage. On run 31 every own check of
`make signoff` passed, lane 0's stage balance among them (69.4 ps against the specification's
100 ps), but the whole `signoff run signoff/smu.toml` ended SIGNOFF FAIL on one check, slack:
hold in shift mode, -27.9 ps at TT, from scan_en to 40 SE pins of the ingress dispatcher. That
miss stands in signoff/pending. Main's port hold stage now judges those paths (commit fd56ed3),
but its run on run 31's build folder (run 32) kept two routing shorts in its patch and was
stopped without a final layout. The last layout that ended SIGNOFF PASS is run 29 (commit
24aa515, before the lane change; runs/29-main-layout.rst), on which the lane stage check and the
stage slack report fail on lane 0's spread of 212.8 ps, so it is not signed off either. Main
differs from release 1.1 in three RTL changes and in its flow:

- Each SRAM wrapper gates its macro's clock with the macro's chip enable (a change after RTL
  freeze, for power; doc/design_review.rst, G1 to G7). tests/sram_clock checks every macro
  access against an ungated model.
- The configuration block's handshake keeps the refusal through a core reset, raises no request
  while it sees the core in reset, and the core looks for a cut request from the third cycle
  after its release (doc/design_review.rst, H1 and H2). The minimum core reset length stays 9
  core cycles at the functional clocks (doc/interface.rst, Minimum lengths). tests/config
  covers both faults.
- Lane 0 forms its next-result output, which also feeds the linear layer's partial-round
  register, from a copy of its stage-9 register and its own reduction, so that this long path
  shares no logic with the path into the lane's result register; the low part's test for zero
  moves from stage 10 into stage 9 in both lanes (doc/plan.rst, S-box lane). tests/lane runs
  both builds of the lane, and the latency stays 10 cycles. Run 29 predates this change.
- The flow options of section Flow options.

No release has been made from main. Release 1.1 is commit 2e5a235, built by run 20 from an
empty build folder (runs/20-release.rst), whose sign-off run and release bars ended SIGNOFF PASS.
It carries two faults of the configuration block's handshake under a core reset
(doc/design_review.rst, H1 and H2): a refused defaults access cut by a core reset can end with
OKAY, and a row write or ERROR_CLEAR taken as a core reset ends can end with ERROR and still be
performed. With release 1.1, assert core_rst_n only while no handshake access is in progress,
and start none from the assertion of a core reset until STATUS.CORE_RESET reads 0 after it
(doc/integration.rst, Known limitations). To build it, check out commit 2e5a235 and run `make
signoff THREADS=8`. Release 1.0 (commit abade71, run 14) was not signed off.

## Flow options

The flow's defaults are the options that main's layout is built with:

- `LANE_REGIONS=1` holds each lane in one piece during global placement.
- `WIRE_RC_SCALE="1.08 1.25"` scales the signal wire estimate before routing to the extracted
  one, and `SLEW_RC_SCALE="1.4 1.3 4"` judges the global route's slew repair on wires scaled
  as extracted (runs/21-flow-trials.rst to runs/23-flow-trials.rst).
- `SRAM_CLOCK_DIRECT=1` drives the SRAM clock gates from the tree without a buffer of their own.
  The clock-tree stage sizes the SRAM gates up to ICGx8DC.
- `DELAY_BUFFER_PICK=1` makes the repair stage take the tree builder's delay buffers out ahead
  of the flops that launch failing setup paths, where setup gains and hold is no worse, before
  hold repair and routing (flow/clock_patch.tcl; doc/plan.rst, Clock tree).
- `PORT_HOLD=1` adds the port hold stage after the ECO stage (flow/6_2_hold.tcl): in a fresh
  session, with its own extraction, each endpoint of a path from an input port that misses hold,
  with scan_en free so that shift mode's paths from scan_en to the SE pins count, gets up to five
  RVT buffers at its pin, placed with every other cell held and routed as a patch
  (flow/patch.tcl). The ECO stage's own timing drifts through its trial swaps, so this stage
  judges the ECO's result afresh.

Four branches stay in the tree, off by default, outside the default build and CI. Each was last
run at the commit named here, and none has been run on main's flow since:

| option | what it does | last run |
|---|---|---|
| `ECO_REROUTE=1` | the ECO stage repairs and routes the whole die again | commit 3310b10, run 17 (runs/17-full-reroute-eco.rst): no router violation, setup at SS -32.6 ps |
| `ECO_PATCH=1` | the ECO stage buffers nets whose far pins are over the slew limit and routes them as a patch | commit bf35c6c, run 19 (runs/19-eco-swaps.rst): 17 router violations left |
| `CLOCK_GATE_TRIM=1` | late clock gates drive their two leaf buffers without the root buffer | commit f6b3b9c, trials K2 and L (runs/22-flow-trials.rst) |
| `CLOCK_PATCH=1` | the ECO stage takes delay buffers off the clock paths of failing start flops on the routed database | commit 504accf, run 25 (runs/25-clock-patch.rst): one M6 short kept, the stage did not end |

## Targets and results

Timing is func mode with 5% OCV and 27 ps setup uncertainty, on the final layout with extracted
parasitics and propagated clocks, as the sign-off run measured it, unless a row says otherwise.
Release 1.1's figures are run 20's (runs/signoff.csv at commit 6238fad); main's are run 31's (runs/signoff.csv, runs/30-lane-balance.rst), the last layout of main's RTL that was read to its end. Run 31's flow is main's but for the port hold stage (section Layouts).

| target (specification) | limit | release 1.1 (run 20) | main's RTL (run 31) | source |
|---|---|---|---|---|
| core clock, setup at SS | 909 ps, WNS >= 0 | +2.1 ps; +143.6 ps at TT, +206.2 ps at FF; shift mode +376.5 ps at SS | +0.7 ps; +157.3 ps at TT, +222.0 ps at FF; shift mode +367.6 ps at SS | signoff slack check |
| hold | WNS >= 0 at every corner | met in both modes; +3.9 ps at FF, +11.0 ps (func) and +9.8 ps (shift) at TT, +20.6 ps at SS | missed in shift mode: -26.4 ps at SS, -27.9 ps at TT, -26.3 ps at FF, from scan_en to 40 SE pins of the ingress dispatcher (signoff/pending); func mode met, +4.1 ps at FF, +8.0 ps at TT, +9.5 ps at SS | signoff slack check |
| slew | 320 ps | no pin over; worst 319.3 ps at SS, 297.3 at TT, 311.7 at FF | no pin over; worst 304.1 ps at SS, 280.5 at TT, 290.6 at FF | signoff electrical check |
| capacitance | Liberty limits | within | within | signoff electrical check |
| throughput, sustained workload (testbench run `workload`, counted as in the specification, section Schedule and throughput) | at most 112 cycles per compression | 106.84 | 106.84 | signoff bench check |
| S-box lane latency | at most 10 cycles | 10, on 3,820 random and edge operands | 10, with lane 0's copy (tests/lane runs the lane with and without it) | tests/lane |
| lane stage balance, each lane | worst setup slacks within 100 ps | met: 51.9 and 84.6 ps | met: lane 0 69.4 ps, lane 1 48.0 ps (75.6 and 41.9 ps after placement, ideal clocks) | build/flow/reports/stage_slack.txt |
| fanout after cloning | at most 32 sinks, stall path included | 32 | 32 | build/flow/reports/cloning.txt, scripts/check_fanout.tcl |
| SLVT share | at most 28% of cells | 5.3% (4,957 of 93,803) | 6.8% (6,457 of 95,492) | scripts/slvt_share.tcl, scripts/cell_count.tcl |
| outline | rectangle 1.6:1 at 53% starting utilization | core 257.472 x 160.920 um, die 259.632 x 163.080 um (section RTL freeze) | the same outline | signoff goals check, scripts/check_floorplan.tcl |
| size | about 52,000 placed cells (ceiling 104,000) | 79,689 synthesized, 93,803 on the final layout, 12,635 um2 of cells | 80,242 synthesized, 95,492 on the final layout, 12,802 um2 of cells | signoff size check, scripts/cell_count.tcl |
| pins | ingress west, egress east, clocks, resets, AHB north | as placed | as placed | scripts/check_floorplan.tcl |
| signal layers | M1 to M7 | routed on M2 to M7; no router violation | routed on M2 to M7; no router violation | signoff routing check |
| DRC and LVS | none | passed (DRC on the 89 of 442 windows that the check draws; LVS traces metal to cell pins, as the kit has no LVS deck) | passed, as for release 1.1 | signoff drc and lvs checks |
| static IR drop | 3% per rail, 3 mW per macro | 2.00% on VDD, 1.56% on VSS | 1.61% on VDD, 1.71% on VSS | signoff ir check |
| clock skew, core_clk at SS | at most 50 ps (project target) | missed: 85.5 ps | missed: 71.6 ps (gated registers 71.6 ps, ungated 52.8 ps); port-register skew 26.5 ps against 45.5 ps and clock slew at TT 19.3 ps against 60 ps (passed) | build/flow/reports/clock_final.txt, signoff clocks check |
| power | none | 90.0 mW at TT on the sustained workload (runs/20-power-baseline.rst) | 66.23 mW at TT on the sustained workload | signoff power check |
| mutants | 85% of all and 70% of control mutants caught | 29 of 30 and 20 of 20; the survivor is proved equivalent (tests/mutants) | 29 of 30 and 20 of 20; the same survivor | signoff mutants check |
| coverage | 90% of lines and branches | 99.8% and 98.7% | 99.5% and 98.7% | signoff coverage check |
| scan | every flop but the reset synchronizer's on a chain | 16 chains of 331 to 654 flops, each shifted through | 16 chains of 331 to 660 flops, each shifted through | scripts/scan_shift.sh |
| configuration handshake under a core reset | the interface's rules on resets and ERROR | two faults (doc/design_review.rst, H1 and H2) | mended; tests/config covers both | tests/config |

The history of every run is in runs/README.rst.

## Sign-off status

Main is not signed off.

Run 31 (commit 131d18a, main's RTL; runs/30-lane-balance.rst): `make signoff THREADS=8
SIGNOFF_ARGS=--record` from an empty build folder on a fresh clone beside the project's working
folder, so that lock was judged. Its whole sign-off run ended SIGNOFF FAIL with 27 checks passed
and one failed, slack: hold in shift mode from scan_en to the SE pins of 40 registers of the
ingress dispatcher (`previous_key`, `pending_key_q`), -26.4 ps at SS, -27.9 ps at TT and -26.3
ps at FF. Lock, size, structure, design, bench, placement, crossings, grid, coverage, equiv,
lvs, electrical, parasitics, corners, rtl, power, mutants, exceptions, clocks, constrained, sdc,
macros, gatesim, ir, drc, routing and goals passed; frozen, antenna (no antenna rules in the
kit), rebuilt, levels, faults and record had nothing to judge. runs/signoff.csv holds its
figures. The miss stands in signoff/pending (smu:slack); a second whole sign-off run on the
same layout with that row, at commit 20e319b, ended SIGNOFF OPEN with 28 checks passed. Every own check passed on the same layout: the lane test, scan shift through all
16 chains, reset state, SLVT share, clock slew, floorplan, lane stages (lane 0 69.4 ps, lane 1
48.0 ps), cell count, fanout, regions, the stage slack report, the cloning report and the
manifest.

Main's commit fd56ed3 lets the port hold stage judge hold with scan_en free, which finds those
endpoints (43 on run 31's ECO database) and buffers them. Run 32 ran it on run 31's build
folder; its patch route kept two shorts through three routes, and the run was stopped without a
final layout or a sign-off run.

Run 29 (commit 24aa515, before the lane change; runs/29-main-layout.rst): its whole sign-off run
ended SIGNOFF PASS, but the lane stage check and the stage slack report failed on lane 0's
spread (212.8 ps against 100 ps).

Release 1.1 (commit 2e5a235, run 20): the whole sign-off run and the release bars (with the
checkout at commit 6238fad, which adds only the recorded figures) ended SIGNOFF PASS, with 28
and 29 checks passed and nothing pending, and every own check passed (runs/20-release.rst).

## RTL freeze

The RTL was frozen before release 1.0. Its synthesis at freeze (79,652 cells, 9,832 um2 of cells and
12,146 um2 of macros) at 53% starting utilization gave the outline, which is now fixed:

| outline | width | height | area |
|---|---|---|---|
| core | 257.472 um | 160.920 um | 41,432 um2 |
| die | 259.632 um | 163.080 um | 42,341 um2 |

The floorplan stage takes the outline as given. Synthesis now keeps the flip-flops under their
RTL names (79,697 cells, 9,852 um2 of cells), which does not change the RTL.
The core is inset by 1.08 um on every side. signoff/smu.toml holds these figures as goals, so a
layout with another outline fails sign-off. From here on an RTL change needs a reason from a
report, a review or a failing test. Three changes have come since: the SRAM clock gates, with their
reason from the power figures of release 1.1 and a review of their own, the mend of the
configuration handshake under a core reset, with the failing cases of doc/design_review.rst, H1
and H2, and lane 0's copy for its next-result output, with its reason from the failing lane
stage check on run 29's layout.

## Status

Closed: the reference model (cross-checked with p3-koala-bear 0.8.0 on 4,096 permutations), the
RTL with two lanes, the self-checking testbench with nine runs, the unit tests, mutants (the one
survivor proved equivalent) and coverage, the constraints for both modes with scan_en timed in
shift, the crossings and structure checks, the flow from synthesis to GDS with register cloning
(stall path included), scan stitching (16 chains), the clock tree with cloned clock gates,
detailed routing to no violation, the ECO stage's swaps between Vt flavours, the port hold stage,
the hand-off views and reports (section Hand-off), the integration notes, and release 1.1
(run 20), built by `make signoff` from an empty build folder and signed off by the whole
`signoff run signoff/smu.toml` (SIGNOFF PASS) with the pending list empty and every own check
passing. Main is not signed off (section Sign-off status).

Open:
- Main is not signed off: on run 31, the last finished layout, hold in shift mode misses by
  27.9 ps at TT from scan_en to 40 SE pins of the ingress dispatcher (signoff/pending). Their
  clock leaf arrives about 59 ps after the mean arrival that the scan_en budget is referenced to,
  and the repair stage's hold repair left them (RSZ-0064). Main's port hold stage (commit
  fd56ed3) buffers them, up to five buffers an endpoint, but in run 32 its patch route kept two
  shorts (M2 and M3) between two of its hold buffer nets and two other nets through three
  routes; the cause was not traced, and no layout of fd56ed3 has been read to its end.
- Lane 0's stage balance is met on run 31 (69.4 ps; lane 1 48.0 ps), with lane 0's own copy for
  its next-result output. On run 29, before that change, lane 0's spread was 212.8 ps.
- Main's margins are thin: setup at SS +0.7 ps and hold at FF in func mode +4.1 ps (run 31). Any change
  before the ECO stage gives a new route, on which the same passes can end on either side of
  zero.
- core_clk skew on the final layout is 71.6 ps on run 31 and 85.5 ps on release 1.1,
  against the 50 ps aimed at; the gated subtrees carry it. Two attempts are recorded: clock gate
  moves (runs/21-flow-trials.rst) and trimmed gate roots (runs/22-flow-trials.rst).
- Against the aims set for release 1.2 (doc/release_notes.rst, Main since release 1.1), run 31
  meets power (66.23 mW against 72.0), and misses hold at FF (+4.1 ps in func mode and -26.3 ps
  in shift mode against +5), the worst slew at SS (304.1 ps against 300), setup at SS (+0.7 ps
  against +10), core_clk skew (71.6 ps against 50) and the cell count and area (95,492 and
  12,802 um2 against 93,803 and 12,635).
- The ECO stage's timing drifts from a fresh reading of its database through its trial swaps
  (hold at FF +3.7 ps in its log, -5.83 ps fresh, in runs 26 to 29), so its later swap
  decisions rest on drifted figures; the port hold stage reads the result afresh, but the cause
  in the timer was not found. `path_cell` (flow/clock_patch.tcl) returns an instance for a
  top-level port too; the port hold stage does not use it for that, and where the repair stage's
  pick and the ECO's clock rounds meet a port start was not checked.
- The port hold stage's patch route stops at DRT-1231 (no access point) on a pin of a net that
  it did not touch (`u_linear_layer.held_x[365]/SE` in runs 27 and 29,
  `u_linear_layer.third_rows[392]/SE` in run 32) and routes again with that net's wires taken
  off.
- A layout from an empty build folder and its sign-off took 3 h 13 min in run 31, 4 h 21 min on
  run 29's machine and about 7 h 30 min on run 28's.
- A 20% slew margin in the global-route stage's repair stays until a run isolates its effect
  (runs/14-release.rst).
- The logic-depth changes of run 08 rest on simulation (unit tests, the bench, mutants and the
  bench on the synthesized netlist); no equivalence proof between the old and the new RTL was run.
- The design has 95,492 cells on run 31's final layout against a plan of about 52,000. Two lanes
  are the fewest that meet the throughput (one lane gives 180 cycles per compression in
  tests/perm), so LANES stays at 2. The linear layer is the largest unit.
- The four-state reset simulation runs on a flat Verilog copy elaborated by Yosys, because Icarus
  cannot read some of the RTL's SystemVerilog forms.
- The SRAM timing rests on typical-only views with a 10% derate, and the GDS holds the SRAMs as
  empty cells.
- The rtl check passes on run 31, but 12 of its 10,366 registers' next states rest on 64 random
  runs of 20,000 cycles rather than a proof (run 31).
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
doc/release_notes.rst. In run 31 all views were written and both reports passed (spread 69.4
and 48.0 ps, largest fanout 32). `make unit-picture DB=... PNG=...` draws a layout with the cells coloured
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
own checks and reports. Run 31 (main's RTL) took 3 hours 13 minutes: 48 minutes from synthesis
to the tree's repair, 35 minutes of global routing, 65 minutes of detailed routing, 4 minutes of
ECO, 2 minutes of the port hold stage (no patch), then fill, GDS and views, 24 minutes of
sign-off and 8 minutes of own checks and reports. A port hold patch adds a route of the changed
nets: 52 minutes in run 29, and about 25 minutes a route in run 32. `make signoff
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
