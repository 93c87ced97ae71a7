# BAGPIPE-SMU build and test
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8
export THREADS
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/smu.toml
# Extra flags for the whole sign-off run: SIGNOFF_ARGS=--record writes its figures to runs/signoff.csv.
# The release bars need a run of their own (make release), since signoff takes --record and
# --release together as an error.
SIGNOFF_ARGS ?=
PLACED_DB := build/flow/3_4_place.odb

.PHONY: ci units model-tests crosscheck schedule lane-test perm-test stack-test config-test ingress-test sram-clock-test \
        bench mutant-proofs place check-floorplan early signoff clean flow-final signoff-full own-checks \
        scan-shift reset-state slvt-share clock-slew floorplan-db lane-stages cell-count fanout regions \
        stage-slack-report cloning-report unit-picture release manifest

# Continuous integration: every step runs, and the summary line counts them.
# The flow and its checks, the bench, the proofs and the unit tests run side by side.
ci:
	scripts/run_steps.sh place check-floorplan early -- bench -- mutant-proofs -- \
	  model-tests crosscheck schedule lane-test perm-test stack-test config-test ingress-test sram-clock-test

# Unit tests
units: model-tests crosscheck schedule lane-test perm-test stack-test config-test ingress-test sram-clock-test

model-tests:
	python3 -m pytest -q tests/model

crosscheck:
	model/crosscheck/run.sh

schedule:
	python3 model/schedule.py --lanes 2

lane-test:
	$(MAKE) -C tests/lane test

perm-test:
	tests/perm/run.sh

stack-test:
	python3 tests/stack/run_tests.py

config-test:
	tests/config/run.sh

ingress-test:
	tests/ingress/run.sh

sram-clock-test:
	tests/sram_clock/run.sh

# Testbench and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/bench

# Equivalence proofs of the mutants that no testbench run can catch
mutant-proofs:
	tests/mutants/run.sh --build build/mutants

# Flow through placement, then the floorplan, scan and constraint checks
place:
	$(MAKE) -C flow place THREADS=$(THREADS)

check-floorplan:
	$(MAKE) -C flow check THREADS=$(THREADS)

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) --out build/signoff/early

# Sign-off from a clean checkout: the flow through GDS and views, the whole signoff run,
# then the project's own checks on the final layout. Every step runs; the last line counts them.
FINAL_DB := build/flow/6_final.odb
signoff:
	DB=$(FINAL_DB) SLEW_ROUTED=--routed SPEF_SS=build/flow/6_final_ss.spef SPEF_FF=build/flow/6_final_ff.spef \
	  scripts/run_steps.sh flow-final signoff-full lane-test $(OWN_CHECKS) stage-slack-report cloning-report manifest

# Checksums of every hand-off view and report of the final layout; a missing one fails the step
manifest:
	cd build && sha1sum views/smu_top* flow/reports/stage_slack.txt flow/reports/cloning.txt \
	  flow/reports/clock_final.txt signoff/full/report.json > manifest.sha1
	@echo "manifest: wrote build/manifest.sha1, $$(wc -l < build/manifest.sha1) files"

# Hand-off reports on the final layout, with the placed figures beside them
stage-slack-report:
	THREADS=$(CHECK_THREADS) scripts/stage_slack_report.sh $(PLACED_DB) $(FINAL_DB) build/flow/6_final_ss.spef build/flow/reports/stage_slack.txt

cloning-report:
	THREADS=$(CHECK_THREADS) scripts/cloning_report.sh $(PLACED_DB) $(FINAL_DB) build/flow/6_final_ss.spef build/flow/reports/cloning.txt

flow-final:
	$(MAKE) -C flow final views THREADS=$(THREADS)

signoff-full:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/full

# Release bars on the same files, in a run of its own after one that recorded its figures
# (make signoff SIGNOFF_ARGS=--record), with which it compares them
release:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --release --out build/signoff/release

# Own checks and the flow's checks on one database, before routing too: make own-checks DB=build/flow/4_2_repair.odb
OWN_CHECKS := scan-shift reset-state slvt-share clock-slew floorplan-db lane-stages cell-count fanout regions
own-checks:
	@test -n "$(DB)" || { echo "own-checks: give the database, DB=path.odb"; exit 1; }
	scripts/run_steps.sh $(OWN_CHECKS)

CHECK_THREADS := 2
CHECK_OPENROAD = cd $(CURDIR) && INPUT_DB=$(DB) THREADS=$(CHECK_THREADS) openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_FILTER := grep -v "INFO ODB\|STA-1212\|STA-1111\|STA-1140"

scan-shift:
	scripts/scan_shift.sh $(DB)

reset-state:
	scripts/reset_state.sh

slvt-share:
	$(CHECK_OPENROAD) scripts/slvt_share.tcl 2>&1 | $(CHECK_FILTER)

clock-slew:
	SPEF_SS=$(SPEF_SS) SPEF_FF=$(SPEF_FF) scripts/clock_slew.sh $(DB) $(SLEW_ROUTED)

floorplan-db:
	$(CHECK_OPENROAD) scripts/check_floorplan.tcl 2>&1 | $(CHECK_FILTER)

lane-stages:
	$(CHECK_OPENROAD) scripts/lane_stage_slack.tcl 2>&1 | $(CHECK_FILTER)

cell-count:
	$(CHECK_OPENROAD) scripts/cell_count.tcl 2>&1 | $(CHECK_FILTER)

fanout:
	$(CHECK_OPENROAD) scripts/check_fanout.tcl 2>&1 | $(CHECK_FILTER)

regions:
	$(CHECK_OPENROAD) scripts/region_utilization.tcl 2>&1 | $(CHECK_FILTER)

# Layout picture with the cells coloured by unit: make unit-picture DB=path.odb PNG=path.png
unit-picture:
	@test -n "$(DB)" -a -n "$(PNG)" || { echo "unit-picture: give DB=path.odb PNG=path.png"; exit 1; }
	scripts/unit_picture.sh $(DB) $(PNG)

clean:
	rm -rf build/*
