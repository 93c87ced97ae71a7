#!/bin/bash
# Permutation engine unit test: LANES = 1, 2 and 3 against the reference model
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/perm_compressions.hex
lane_counts="1 2 3"
while [ $# -gt 0 ]; do
  case $1 in
    --cases) cases=$(readlink -f "$2"); shift 2 ;;
    --lanes) lane_counts=$2; shift 2 ;;
    *) echo "usage: $0 [--cases FILE] [--lanes \"1 2 3\"]"; exit 2 ;;
  esac
done

build=$root/build/perm/sim
mkdir -p "$build"
sources=(
  "$root/tests/perm/perm_tb.sv"
  "$root/rtl/round_sequencer.sv"
  "$root/rtl/linear_layer.sv"
  "$root/rtl/round_constants.sv"
  "$root/rtl/sbox_lane.sv"
  "$root/rtl/field_mul.sv"
  "$root/rtl/clock_gate.sv"
  "$root/tests/models/ICGx1_ASAP7_75t_L.v"
)

passed=0
failed=0
for lanes in $lane_counts; do
  echo "perm: building LANES=$lanes"
  if ! verilator --binary --timing -j 2 -CFLAGS -O0 -Wno-fatal -Wno-lint -Wno-style \
      --top-module perm_tb -GLANES="$lanes" -Mdir "$build/lanes_$lanes" -o perm_tb \
      "${sources[@]}" > "$build/build_$lanes.log" 2>&1; then
    echo "perm: LANES=$lanes does not build, see $build/build_$lanes.log"
    failed=$((failed + 1))
    continue
  fi

  echo "perm: running LANES=$lanes"
  (cd "$root" && "$build/lanes_$lanes/perm_tb" +cases="$cases") > "$build/run_$lanes.log" 2>&1
  grep '^\[perm' "$build/run_$lanes.log"

  # A run that ends without its summary line counts as a failure
  summary=$(grep -E '^\[perm LANES=[0-9]+\] [0-9]+ passed, [0-9]+ failed' "$build/run_$lanes.log" | tail -1)
  if [ -z "$summary" ]; then
    echo "perm: LANES=$lanes ended without a summary"
    failed=$((failed + 1))
    continue
  fi
  run_passed=$(echo "$summary" | sed -E 's/.* ([0-9]+) passed.*/\1/')
  run_failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed.*/\1/')
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
