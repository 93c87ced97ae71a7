# S-box lane unit test

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/lane/test
RTL := $(ROOT)/rtl/sbox_lane.sv $(ROOT)/rtl/field_mul.sv $(ROOT)/rtl/clock_gate.sv
MODELS := $(ROOT)/tests/models/ICGx1_ASAP7_75t_L.v
CASES := +case0=$(ROOT)/tests/cases/lane_edges.txt +case1=$(ROOT)/tests/cases/lane_random.txt

.PHONY: test cases lint timing clean

# Both builds of the lane: result_next from the last stage registers (lane 1), and from their
# copy (lane 0, FORWARD_COPY)
test: $(BUILD)/sbox_lane_tb.vvp $(BUILD)/sbox_lane_forward_tb.vvp
	@echo "lane: simulating"
	vvp -n $(BUILD)/sbox_lane_tb.vvp $(CASES) | tee $(BUILD)/test.log
	@tail -1 $(BUILD)/test.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'
	@echo "lane: simulating the lane with FORWARD_COPY"
	vvp -n $(BUILD)/sbox_lane_forward_tb.vvp $(CASES) | tee $(BUILD)/test_forward.log
	@tail -1 $(BUILD)/test_forward.log | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'

$(BUILD)/sbox_lane_tb.vvp: sbox_lane_tb.sv $(RTL) $(MODELS)
	@mkdir -p $(BUILD)
	iverilog -g2012 -Wall -o $@ -s sbox_lane_tb sbox_lane_tb.sv $(RTL) $(MODELS)

$(BUILD)/sbox_lane_forward_tb.vvp: sbox_lane_tb.sv $(RTL) $(MODELS)
	@mkdir -p $(BUILD)
	iverilog -g2012 -Wall -P sbox_lane_tb.FORWARD_COPY=1 -o $@ -s sbox_lane_tb sbox_lane_tb.sv $(RTL) $(MODELS)

cases:
	python3 generate_cases.py

lint:
	verilator --lint-only -Wall --top-module sbox_lane $(RTL) $(MODELS)
	verilator --lint-only -Wall --top-module sbox_lane -GFORWARD_COPY=1 $(RTL) $(MODELS)

timing:
	$(ROOT)/scripts/lane_stage_timing.sh

clean:
	rm -rf $(BUILD)
