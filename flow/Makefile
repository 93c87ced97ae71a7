# BAGPIPE-SMU physical flow
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
VIEWS ?= $(PROJECT_ROOT)/build/views
RTL_FILES ?= $(filter-out %_tb.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
THREADS ?= 8
export PROJECT_ROOT FLOW_BUILD RTL_FILES THREADS

# Flow options, on by default since run 23 signed off with them: a region for
# each lane at global placement, the signal wire estimate before routing scaled by the extracted
# route's resistance and capacitance, the SRAM clock gates driven without a buffer of their own,
# and the slew repair at global route judged on wires scaled as extracted, to a margin. Late clock
# gates driving their subtree's first level without its root buffer (CLOCK_GATE_TRIM) stays off.
LANE_REGIONS ?= 1
WIRE_RC_SCALE ?= 1.08 1.25
SRAM_CLOCK_DIRECT ?= 1
CLOCK_GATE_TRIM ?= 0
SLEW_RC_SCALE ?= 1.4 1.3 4
# The ECO stage's clock patch (flow/6_1_eco.tcl), which takes delay buffers out of the tree on
# the routed database, stays off: its route did not end clean in trial run 25.
CLOCK_PATCH ?= 0
# The repair stage takes out the tree builder's delay buffers ahead of failing paths' start flops
# (flow/4_2_repair.tcl), before routing.
DELAY_BUFFER_PICK ?= 1
# The port hold stage (flow/6_2_hold.tcl) buffers hold misses on paths from an input port on the
# routed database.
PORT_HOLD ?= 1
export LANE_REGIONS WIRE_RC_SCALE SRAM_CLOCK_DIRECT CLOCK_GATE_TRIM SLEW_RC_SCALE CLOCK_PATCH DELAY_BUFFER_PICK PORT_HOLD
FLOW_OPTIONS := LANE_REGIONS=$(LANE_REGIONS) WIRE_RC_SCALE=$(WIRE_RC_SCALE) SRAM_CLOCK_DIRECT=$(SRAM_CLOCK_DIRECT) \
  CLOCK_GATE_TRIM=$(CLOCK_GATE_TRIM) SLEW_RC_SCALE=$(SLEW_RC_SCALE)

# CPU list for taskset, for example CPUS=0-7; empty leaves the tools unpinned
CPUS ?=
PIN := $(if $(CPUS),taskset -c $(CPUS))

# Synthesis by ORFS
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped to SDFH later.
# The platform sets DONT_USE_CELLS itself, so it is given here on the command line.
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_VARS := DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"
NETLIST := $(ORFS_WORK)/results/asap7/smu/base/1_synth.odb
export NETLIST

OPENROAD := $(PIN) openroad -no_init -no_splash -exit -threads $(THREADS)
LOG := $(FLOW_BUILD)/logs
STAMPS := $(FLOW_BUILD)/stamps
SDC := $(PROJECT_ROOT)/constraints/func.sdc

# Lines that show a stage's progress
PROGRESS := ^(stage|floorplan|macro|pins|pdn|scan|clone|place|cts|clock|repair|route|fill|hold|final|views|Error|\[ERROR)

# SDC faults that the tools report only as warnings
SDC_FAULTS := STA-0(349|354|363|366|471)

.PHONY: synth floorplan place cts route final views clean check reports FORCE
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_6_scan.odb
place: $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/3_4_place.odb $(FLOW_BUILD)/reports/cloning.txt
cts: $(FLOW_BUILD)/4_2_repair.odb $(FLOW_BUILD)/reports/clock_cts.txt
route: $(FLOW_BUILD)/5_2_route.odb
final: $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/reports/clock_final.txt \
  $(FLOW_BUILD)/reports/6_final_layout.png

# A stamp holds the checksums of a step's sources, named relative to the checkout, the flow
# options and the step's own options (the third argument). It is rewritten only when they change,
# so a step runs again when their content changes, not their dates or the checkout's place.
define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@{ sha1sum $(2) | sed 's|  $(PROJECT_ROOT)/|  |'; echo "options: $(FLOW_OPTIONS)"; $(if $(3),echo "step options: $(3)";) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) sources changed"; fi
endef

# ORFS dates its results against the RTL alone, so they are cleared first to make a
# change of config.mk or of the hook take effect.
$(eval $(call stamp,1_synth,$(RTL_FILES) $(PROJECT_ROOT)/flow/config.mk $(PROJECT_ROOT)/flow/synth_names.tcl $(SDC)))
$(NETLIST): $(STAMPS)/1_synth.sum
	mkdir -p $(LOG)
	$(MAKE) -f $(FLOW_HOME)/Makefile $(ORFS_VARS) clean_synth > $(LOG)/1_synth.log 2>&1
	$(PIN) $(MAKE) -f $(FLOW_HOME)/Makefile $(ORFS_VARS) synth >> $(LOG)/1_synth.log 2>&1
	grep -m1 "cells$$" $(ORFS_WORK)/reports/asap7/smu/base/synth_stat.txt

$(FLOW_BUILD)/1_synth.v: $(NETLIST)
	cp $(ORFS_WORK)/results/asap7/smu/base/1_2_yosys.v $@

# Each stage reads the database of the one before it and writes its own. The third argument
# names further sources, the fourth the stage's own options.
define stage
$(call stamp,$(1),$(PROJECT_ROOT)/flow/$(1).tcl $(PROJECT_ROOT)/flow/common.tcl $(3),$(4))
$(FLOW_BUILD)/$(1).odb: $(2) $(STAMPS)/$(1).sum
	mkdir -p $(LOG)
	cd $(PROJECT_ROOT) && STAGE=$(1) INPUT_DB=$(2) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOG)/$(1).log | grep --line-buffered -E "$(PROGRESS)"
	! grep -E "$(SDC_FAULTS)" $(LOG)/$(1).log
endef
$(eval $(call stage,2_1_floorplan,$(NETLIST)))
$(eval $(call stage,2_2_macros,$(FLOW_BUILD)/2_1_floorplan.odb))
$(eval $(call stage,2_3_taps,$(FLOW_BUILD)/2_2_macros.odb))
$(eval $(call stage,2_4_pdn,$(FLOW_BUILD)/2_3_taps.odb))
$(eval $(call stage,2_5_pins,$(FLOW_BUILD)/2_4_pdn.odb))
$(eval $(call stage,2_6_scan,$(FLOW_BUILD)/2_5_pins.odb))
$(eval $(call stage,3_1_global,$(FLOW_BUILD)/2_6_scan.odb,$(SDC)))
$(eval $(call stage,3_2_clone,$(FLOW_BUILD)/3_1_global.odb,$(SDC) $(PROJECT_ROOT)/flow/clone.tcl))
$(eval $(call stage,3_3_stitch,$(FLOW_BUILD)/3_2_clone.odb,$(SDC)))
$(eval $(call stage,3_4_place,$(FLOW_BUILD)/3_3_stitch.odb,$(SDC)))
$(eval $(call stage,4_1_cts,$(FLOW_BUILD)/3_4_place.odb,$(SDC) $(PROJECT_ROOT)/flow/clone.tcl $(PROJECT_ROOT)/flow/clock_balance.tcl))
$(eval $(call stage,4_2_repair,$(FLOW_BUILD)/4_1_cts.odb,$(SDC) $(PROJECT_ROOT)/flow/clock_patch.tcl,DELAY_BUFFER_PICK=$(DELAY_BUFFER_PICK)))
$(eval $(call stage,5_1_global_route,$(FLOW_BUILD)/4_2_repair.odb,$(SDC)))
$(eval $(call stage,5_2_route,$(FLOW_BUILD)/5_1_global_route.odb,$(SDC)))
$(eval $(call stage,6_1_eco,$(FLOW_BUILD)/5_2_route.odb,$(SDC) $(PROJECT_ROOT)/flow/clock_patch.tcl $(PROJECT_ROOT)/flow/patch.tcl,CLOCK_PATCH=$(CLOCK_PATCH)))
$(eval $(call stage,6_2_hold,$(FLOW_BUILD)/6_1_eco.odb,$(SDC) $(PROJECT_ROOT)/flow/clock_patch.tcl $(PROJECT_ROOT)/flow/patch.tcl,PORT_HOLD=$(PORT_HOLD)))
$(eval $(call stage,6_final,$(FLOW_BUILD)/6_2_hold.odb,$(SDC)))

# Stream the GDS with KLayout. The technology file lists the LEFs relative to the DEF's
# folder, or the GDS loses its vias with only a warning.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEF) --reference-dir $(FLOW_BUILD) --use-relative-paths

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/klayout.lyt
	cd $(FLOW_BUILD) && GDS_ALLOW_EMPTY="fakeram.*" $(PIN) klayout -zz -rd design_name=smu_top -rd in_def=6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG)/6_gds.log 2>&1
	grep -E "^\[(ERROR|WARNING)\]" $(LOG)/6_gds.log || true
	! grep -i "not found" $(LOG)/6_gds.log
	test -s $@

# Slack of each cloned register and its copies after placement repair
$(FLOW_BUILD)/reports/cloning.txt: $(FLOW_BUILD)/3_4_place.odb
	cd $(PROJECT_ROOT) && STAGE=report INPUT_DB=$< $(OPENROAD) scripts/cloning_report.tcl 2>&1 | grep --line-buffered "^cloning"

# Clock latency and skew after the tree and on the extracted final layout
$(FLOW_BUILD)/reports/clock_cts.txt: $(FLOW_BUILD)/4_2_repair.odb
	cd $(PROJECT_ROOT) && STAGE=clock INPUT_DB=$< $(OPENROAD) scripts/clock_report.tcl 2>&1 | grep --line-buffered "^clock\|^core\|^hclk"
	cp $(FLOW_BUILD)/reports/clock.txt $@

$(FLOW_BUILD)/reports/clock_final.txt: $(FLOW_BUILD)/6_final.odb
	cd $(PROJECT_ROOT) && STAGE=clock INPUT_DB=$< SPEF_SS=$(FLOW_BUILD)/6_final_ss.spef SPEF_FF=$(FLOW_BUILD)/6_final_ff.spef \
	  $(OPENROAD) scripts/clock_report.tcl 2>&1 | grep --line-buffered "^clock\|^core\|^hclk"
	cp $(FLOW_BUILD)/reports/clock.txt $@

# Layout picture of the final GDS, drawn by KLayout with the platform's layer colours
$(FLOW_BUILD)/reports/6_final_layout.png: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(FLOW_BUILD)/reports
	$(PIN) $(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layout_picture.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp $@ 900

# Hand-off views, each timing view in a session of its own
views: $(FLOW_BUILD)/6_final.gds
	mkdir -p $(VIEWS)
	cp $(FLOW_BUILD)/6_final.gds $(VIEWS)/smu_top.gds
	cp $(FLOW_BUILD)/6_final.v $(VIEWS)/smu_top.v
	cp $(FLOW_BUILD)/6_final_power.v $(VIEWS)/smu_top_power.v
	for corner in ss tt ff; do cp $(FLOW_BUILD)/6_final_ss.spef $(VIEWS)/smu_top_$$corner.spef; done
	cp $(SDC) $(VIEWS)/smu_top_func.sdc
	cp $(PROJECT_ROOT)/constraints/shift.sdc $(VIEWS)/smu_top_shift.sdc
	for corner in ss tt ff; do \
	  cd $(PROJECT_ROOT) && STAGE=views CORNER=$$corner INPUT_DB=$(FLOW_BUILD)/6_final.odb VIEWS=$(VIEWS) \
	    $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG)/views_$$corner.log | grep --line-buffered -E "$(PROGRESS)"; \
	done
	ls -l $(VIEWS)
	cd $(VIEWS) && sha1sum smu_top* > manifest.sha1

# Floorplan and scan targets on the placed database
check: $(FLOW_BUILD)/3_4_place.odb
	cd $(PROJECT_ROOT) && INPUT_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | grep -v "INFO ODB"
	cd $(PROJECT_ROOT) && INPUT_DB=$< $(OPENROAD) scripts/check_fanout.tcl 2>&1 | grep "^fanout"

# Placement figures: cells by kind, lane stage slack, region utilization, density picture
reports: $(FLOW_BUILD)/3_4_place.odb
	cd $(PROJECT_ROOT) && INPUT_DB=$(FLOW_BUILD)/2_1_floorplan.odb $(OPENROAD) scripts/cell_count.tcl 2>&1 | tee $(LOG)/synth_cells.txt | grep -v "INFO ODB"
	cd $(PROJECT_ROOT) && INPUT_DB=$< $(OPENROAD) scripts/cell_count.tcl 2>&1 | tee $(LOG)/place_cells.txt | grep -v "INFO ODB"
	cd $(PROJECT_ROOT) && INPUT_DB=$< $(OPENROAD) scripts/region_utilization.tcl 2>&1 | tee $(LOG)/place_regions.txt | grep -v "INFO ODB"
	cd $(PROJECT_ROOT) && INPUT_DB=$< IMAGE=$(FLOW_BUILD)/3_4_place_density.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui scripts/density_map.tcl 2>&1 | grep "density map"
	cd $(PROJECT_ROOT) && INPUT_DB=$< $(OPENROAD) scripts/lane_stage_slack.tcl 2>&1 | tee $(LOG)/place_lane_stages.txt | grep -v "INFO ODB\|STA-1212"

clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/1_synth.v $(LOG) $(STAMPS) $(ORFS_WORK)
