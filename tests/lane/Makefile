# S-box lane unit test

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/lane/test
RTL := $(ROOT)/rtl/sbox_lane.sv $(ROOT)/rtl/field_mul.sv $(ROOT)/rtl/clock_gate.sv
MODELS := $(ROOT)/tests/models/ICGx1_ASAP7_75t_L.v
CASES := +case0=$(ROOT)/tests/cases/lane_edges.txt +case1=$(ROOT)/tests/cases/lane_random.txt

.PHONY: test cases lint timing clean

test: $(BUILD)/sbox_lane_tb.vvp
	@echo "lane: simulating"
	vvp -n $< $(CASES) | tee $(BUILD)/test.log
	@tail -1 $(BUILD)/test.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

$(BUILD)/sbox_lane_tb.vvp: sbox_lane_tb.sv $(RTL) $(MODELS)
	@mkdir -p $(BUILD)
	iverilog -g2012 -Wall -o $@ -s sbox_lane_tb sbox_lane_tb.sv $(RTL) $(MODELS)

cases:
	python3 generate_cases.py

lint:
	verilator --lint-only -Wall --top-module sbox_lane $(RTL) $(MODELS)

timing:
	$(ROOT)/scripts/lane_stage_timing.sh

clean:
	rm -rf $(BUILD)
