#!/bin/bash
# Four-state reset simulation
set -eo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/checks/reset
offsets=${FABRIC_OFFSETS:-0.0 0.3 1.1 2.05}
mkdir -p "$build"
cd "$root"
start=$(date +%s)

# Elaborate the RTL into plain Verilog. Icarus cannot read some of its SystemVerilog
# (named assignment patterns, members of struct array elements), so Yosys elaborates
# it without optimization; each if becomes a multiplexer, which passes an unknown
# select on as unknown rather than taking the else branch.
echo "reset state: elaborating the RTL"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
if [ -n "$RTL_DIR" ]; then
  rtl=$(sed "s|rtl/|$RTL_DIR/|g" <<< "$rtl")
  echo "reset state: RTL from $RTL_DIR"
fi
yosys -q -l "$build/elaborate.log" -p "read_slang $rtl rtl/macro_models/*.sv tests/models/ICGx1_ASAP7_75t_L.v --top smu_top; bwmuxmap; write_verilog -noattr $build/smu_top.v"

# Compile with Icarus
echo "reset state: compiling with Icarus"
iverilog -g2012 -o "$build/reset_state.vvp" -s reset_state_tb "$build/smu_top.v" scripts/reset_state_tb.sv 2>&1 | tee "$build/compile.log"

# Run one simulation per fabric clock offset, four at a time
failed=0
pids=()
for offset in $offsets; do
  vvp -n "$build/reset_state.vvp" +fabric_offset_ns="$offset" > "$build/offset_$offset.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid" || true; done
for offset in $offsets; do
  grep '^reset state' "$build/offset_$offset.log"
  if ! grep -q '^1 passed, 0 failed$' "$build/offset_$offset.log"; then
    echo "reset state: FAIL at fabric clock offset $offset ns"
    failed=$((failed + 1))
  fi
done
count=$(wc -w <<< "$offsets")
echo "reset state: $(( $(date +%s) - start )) s"
echo "$((count - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
