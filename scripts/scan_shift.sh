#!/bin/bash
# Scan shift simulation
set -eo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath "${1:?usage: scan_shift.sh DATABASE}")
build=$root/build/checks/scan/$(basename "$database" .odb)
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$build"
start=$(date +%s)

# Write the netlist and trace the chains
echo "scan shift: writing the netlist of $database"
cd "$root"
INPUT_DB=$database SCAN_BUILD=$build openroad -no_init -no_splash -exit -threads 2 scripts/scan_shift.tcl 2>&1 \
  | tee "$build/netlist.log" | grep -v "INFO ODB"
grep -q "flops in 16 chains" "$build/netlist.log"

# Build cell models from the typical Liberty of every Vt
echo "scan shift: building cell models from $libraries"
liberty=$(ls "$libraries"/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_*.lib* | grep -v FAKE)
gates=$(grep -v -e '^fakeram' -e '^ICG' "$build/masters.txt" | tr '\n' ' ')
yosys -q -l "$build/models.log" -p "read_liberty -ignore_miss_func $(echo $liberty); select $gates; write_verilog -selected -noattr $build/gates.v"

# Give every flop a 20 ps clock-to-output delay. The netlist has zero-delay clock
# buffers and gates, so without it a flop behind a gate would see its neighbour's new value.
{
  echo '`timescale 1ns / 1ps'
  sed -E 's/^(\s+\S+) <= /\1 <= #0.02 /' "$build/gates.v"
} > "$build/cells.v"

# The Liberty gives clock gates as a state table, which Yosys does not read, so each
# is modelled from its clock_gating_integrated_cell type and pin roles.
for gate in $(grep '^ICG' "$build/masters.txt"); do
  zcat -f $(grep SEQ <<< "$liberty") | awk -v cell="$gate" '
    $0 ~ "cell \\(" cell "\\)" { inside = 1 }
    inside && /clock_gating_integrated_cell/ { type = $3; gsub(/[";]/, "", type) }
    inside && /^ *pin \(/ { pin = $2; gsub(/[()]/, "", pin) }
    inside && /clock_gate_clock_pin/ { clk = pin }
    inside && /clock_gate_enable_pin/ { enable = pin }
    inside && /clock_gate_test_pin/ { test = pin }
    inside && /clock_gate_out_pin/ { out = pin }
    inside && /^  cell \(/ && $0 !~ cell { inside = 0 }
    END {
      if (type != "latch_posedge_precontrol" || clk == "" || enable == "" || test == "" || out == "") {
        print "scan shift: no model for " cell " (" type ")" > "/dev/stderr"
        exit 1
      }
      printf "module %s (input %s, input %s, input %s, output %s);\n", cell, clk, enable, test, out
      printf "  reg open;\n  always @* if (!%s) open = %s | %s;\n", clk, enable, test
      printf "  assign %s = %s & open;\nendmodule\n", out, clk
    }' >> "$build/cells.v"
done
echo "scan shift: $(grep -c '^module' "$build/cells.v") cell models"

# Compile and run
echo "scan shift: compiling with Icarus"
iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb -I "$build" \
  "$build/cells.v" "$build/netlist.v" rtl/macro_models/*.sv scripts/scan_shift_tb.sv 2>&1 | tee "$build/compile.log"
echo "scan shift: simulating"
vvp -n "$build/scan_shift.vvp" | tee "$build/simulation.log"
echo "scan shift: $(( $(date +%s) - start )) s"
grep -qE '^[0-9]+ passed, 0 failed$' "$build/simulation.log"
