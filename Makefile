# BAGPIPE-SMU build and test
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 8
export THREADS
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/smu.toml
PLACED_DB := build/flow/3_3_place.odb

.PHONY: ci units model-tests crosscheck schedule lane-test perm-test stack-test config-test ingress-test \
        bench place check-floorplan early signoff clean

# Continuous integration: every step runs, and the summary line counts them
ci:
	scripts/run_steps.sh model-tests crosscheck schedule lane-test perm-test stack-test config-test ingress-test bench place check-floorplan early

# Unit tests
units: model-tests crosscheck schedule lane-test perm-test stack-test config-test ingress-test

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

# Testbench and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

# Flow through placement, then the floorplan, scan and constraint checks
place:
	$(MAKE) -C flow place THREADS=$(THREADS)

check-floorplan:
	$(MAKE) -C flow check THREADS=$(THREADS)

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) --out build/signoff/early

clean:
	rm -rf build/*
