# BAGPIPE-SMU physical flow
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
RTL_FILES ?= $(filter-out %_tb.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
THREADS ?= 8
export PROJECT_ROOT FLOW_BUILD RTL_FILES THREADS

# Synthesis by ORFS
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH later.
# The platform sets DONT_USE_CELLS itself, so it is given here on the command line.
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_VARS := DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"
NETLIST := $(ORFS_WORK)/results/asap7/smu/base/1_synth.odb
export NETLIST

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
LOG := $(FLOW_BUILD)/logs
STAGES := 2_1_floorplan 2_2_macros 2_3_taps 2_4_pdn 2_5_pins 2_6_scan 3_1_global 3_2_stitch 3_3_place

# Lines that show a stage's progress
PROGRESS := ^(stage|floorplan|macro|pins|pdn|scan|place|cts|Error|\[ERROR)

# SDC faults that the tools report only as warnings
SDC_FAULTS := STA-0(349|354|363|366|471)

.PHONY: synth floorplan place cts clean check reports
synth: $(NETLIST)
floorplan: $(FLOW_BUILD)/2_6_scan.odb
place: $(FLOW_BUILD)/3_3_place.odb
cts: $(FLOW_BUILD)/4_2_repair.odb

$(NETLIST): $(RTL_FILES) $(PROJECT_ROOT)/flow/config.mk $(PROJECT_ROOT)/constraints/func.sdc
	mkdir -p $(LOG)
	$(MAKE) -f $(FLOW_HOME)/Makefile $(ORFS_VARS) synth > $(LOG)/1_synth.log 2>&1
	cp $(ORFS_WORK)/results/asap7/smu/base/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	grep -m1 "cells$$" $(ORFS_WORK)/reports/asap7/smu/base/synth_stat.txt

# Each stage reads the database of the one before it and writes its own.
define stage
$(FLOW_BUILD)/$(1).odb: $(2) $(PROJECT_ROOT)/flow/$(1).tcl $(PROJECT_ROOT)/flow/common.tcl $(3)
	mkdir -p $(LOG)
	cd $(PROJECT_ROOT) && STAGE=$(1) INPUT_DB=$(2) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOG)/$(1).log | grep -E "$(PROGRESS)"
	! grep -E "$(SDC_FAULTS)" $(LOG)/$(1).log
endef
$(eval $(call stage,2_1_floorplan,$(NETLIST)))
$(eval $(call stage,2_2_macros,$(FLOW_BUILD)/2_1_floorplan.odb))
$(eval $(call stage,2_3_taps,$(FLOW_BUILD)/2_2_macros.odb))
$(eval $(call stage,2_4_pdn,$(FLOW_BUILD)/2_3_taps.odb))
$(eval $(call stage,2_5_pins,$(FLOW_BUILD)/2_4_pdn.odb))
$(eval $(call stage,2_6_scan,$(FLOW_BUILD)/2_5_pins.odb))
$(eval $(call stage,3_1_global,$(FLOW_BUILD)/2_6_scan.odb,$(PROJECT_ROOT)/constraints/func.sdc))
$(eval $(call stage,3_2_stitch,$(FLOW_BUILD)/3_1_global.odb,$(PROJECT_ROOT)/constraints/func.sdc))
$(eval $(call stage,3_3_place,$(FLOW_BUILD)/3_2_stitch.odb,$(PROJECT_ROOT)/constraints/func.sdc))
$(eval $(call stage,4_1_cts,$(FLOW_BUILD)/3_3_place.odb,$(PROJECT_ROOT)/constraints/func.sdc))
$(eval $(call stage,4_2_repair,$(FLOW_BUILD)/4_1_cts.odb,$(PROJECT_ROOT)/constraints/func.sdc))

# Floorplan and scan targets on the placed database
check: $(FLOW_BUILD)/3_3_place.odb
	cd $(PROJECT_ROOT) && INPUT_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v "INFO ODB"

# Placement figures: cells by kind, lane stage slack, region utilization, density picture
reports: $(FLOW_BUILD)/3_3_place.odb
	cd $(PROJECT_ROOT) && INPUT_DB=$(FLOW_BUILD)/2_1_floorplan.odb $(OPENROAD) scripts/cell_count.tcl 2>&1 | tee $(LOG)/synth_cells.txt | grep -v "INFO ODB"
	cd $(PROJECT_ROOT) && INPUT_DB=$< $(OPENROAD) scripts/cell_count.tcl 2>&1 | tee $(LOG)/place_cells.txt | grep -v "INFO ODB"
	cd $(PROJECT_ROOT) && INPUT_DB=$< $(OPENROAD) scripts/region_utilization.tcl 2>&1 | tee $(LOG)/place_regions.txt | grep -v "INFO ODB"
	cd $(PROJECT_ROOT) && INPUT_DB=$< IMAGE=$(FLOW_BUILD)/3_3_place_density.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui scripts/density_map.tcl 2>&1 | grep "density map"
	cd $(PROJECT_ROOT) && INPUT_DB=$< $(OPENROAD) scripts/lane_stage_slack.tcl 2>&1 | tee $(LOG)/place_lane_stages.txt | grep -v "INFO ODB\|STA-1212"

clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/1_synth.v $(LOG) $(ORFS_WORK)
