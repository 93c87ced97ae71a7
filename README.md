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

FIGURES_TABLE

The block is not signed off. What is closed and what is open is listed below the table, and each
miss of a full sign-off run stands in signoff/pending.

## Status

STATUS_TEXT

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
