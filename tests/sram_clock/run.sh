#!/bin/bash
# SRAM clock gate tests
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/tests/sram_clock}
seed=${1:-1}
mkdir -p "$build"

passed=0
failed=0

wrapper_cases="functional enable_glitch_high enable_glitch_low shift"
core_cases="power_up table traffic core_reset fabric_reset both_resets capture"
core_units="reset_sync sync_2ff ahb_config ingress_dispatcher stack_sequencer context_sequencer round_robin_arbiter egress_formatter"

# Bad gates and the cases that each must fail
declare -A must_fail=(
  [enable_low]="functional enable_glitch_high enable_glitch_low power_up table traffic core_reset fabric_reset both_resets"
  [test_enable_off]="shift capture"
  [no_latch]="functional enable_glitch_high"
  [late_enable]="functional power_up core_reset"
)

record() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# Copy the wrappers and the gate model, and break them as the variant says
make_variant() {
  local folder=$build/$1
  mkdir -p "$folder"
  cp "$root/rtl/sram_64x256.sv" "$root/rtl/sram_256x128.sv" "$root/rtl/clock_gate.sv" \
    "$root/tests/models/ICGx1_ASAP7_75t_L.v" "$folder/"
  case $1 in
    ungated)
      sed -i 's/\.clk     (macro_clk)/.clk     (clk)/' "$folder"/sram_*.sv ;;
    enable_low)
      sed -i "s/\.enable      (chip_enable)/.enable      (1'b0)/" "$folder"/sram_*.sv ;;
    test_enable_off)
      sed -i "s/\.test_enable (test_enable)/.test_enable (1'b0)/" "$folder"/sram_*.sv ;;
    no_latch)
      printf '%s\n' 'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);' \
        '  assign GCLK = CLK & (ENA | SE);' 'endmodule' > "$folder/ICGx1_ASAP7_75t_L.v" ;;
    late_enable)
      printf '%s\n' 'module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);' \
        "  reg held = 1'b0;" '  always @(posedge CLK) held <= ENA | SE;' '  assign GCLK = CLK & held;' \
        'endmodule' > "$folder/ICGx1_ASAP7_75t_L.v" ;;
  esac

  # a variant that changes nothing would prove nothing
  if [ "$1" != gated ] && cat "$folder"/*.sv "$folder"/*.v | cmp -s - <(cat "$build"/gated/*.sv "$build"/gated/*.v); then
    echo "variant $1 is unchanged"
    return 1
  fi
}

# Build both benches against one variant
compile_variant() {
  local folder=$build/$1
  local wrappers=("$folder/sram_64x256.sv" "$folder/sram_256x128.sv" "$folder/clock_gate.sv"
    "$folder/ICGx1_ASAP7_75t_L.v" "$root"/rtl/macro_models/*.sv)
  local units=()
  for unit in $core_units; do
    units+=("$root/rtl/$unit.sv")
  done
  iverilog -g2012 -o "$folder/wrapper.vvp" "$here/wrapper_tb.sv" "$here/sram_monitor.sv" "${wrappers[@]}" \
    > "$folder/compile.log" 2>&1 \
  && iverilog -g2012 -o "$folder/core.vvp" "$here/core_tb.sv" "$here/sram_monitor.sv" "${units[@]}" "${wrappers[@]}" \
    >> "$folder/compile.log" 2>&1
}

# Run a bench case and print its verdict line: PASS or FAIL
run_wrapper() {
  vvp -n "$build/$1/wrapper.vvp" +seed="$seed" > "$build/$1/wrapper.log" 2>&1
}

run_core() {
  local extra=${3:-}
  vvp -n "$build/$1/core.vvp" +seed="$seed" +case="$2" +log="$build/$1/$2.beats" $extra \
    > "$build/$1/$2.log" 2>&1
  grep -E "^(PASS|FAIL) $2" "$build/$1/$2.log" | head -1 | cut -d' ' -f1
}

wrapper_verdict() {
  grep -E "^(PASS|FAIL) $2\b" "$build/$1/wrapper.log" | head -1 | cut -d' ' -f1
}

# Build every variant
for variant in gated ungated enable_low test_enable_off no_latch late_enable; do
  echo "compiling $variant"
  if make_variant "$variant" && compile_variant "$variant"; then
    :
  else
    record fail "compile $variant (see $build/$variant/compile.log)"
  fi
done

# Wrappers alone
echo "running the wrapper bench with seed $seed"
run_wrapper gated
for name in $wrapper_cases; do
  if [ "$(wrapper_verdict gated "$name")" = PASS ]; then
    record pass "wrapper $name"
  else
    record fail "wrapper $name (see $build/gated/wrapper.log)"
  fi
done

# Core units, gated and against the ungated macro clock of release 1.1
for name in $core_cases; do
  echo "running core case $name"
  verdict=$(run_core gated "$name")
  if [ "$verdict" = PASS ]; then
    record pass "core $name"
  else
    record fail "core $name (see $build/gated/$name.log)"
  fi
  reference=$(run_core ungated "$name" +ungated)
  if [ "$reference" = PASS ] && cmp -s "$build/gated/$name.beats" "$build/ungated/$name.beats"; then
    record pass "core $name: results and read data equal the ungated clock's, cycle for cycle"
  else
    record fail "core $name: differs from the ungated clock (see $build/ungated/$name.log)"
  fi
done

# Every bad gate must be caught
run_wrapper enable_low
for variant in "${!must_fail[@]}"; do
  [ -f "$build/$variant/wrapper.log" ] || run_wrapper "$variant"
  for name in ${must_fail[$variant]}; do
    if [[ " $wrapper_cases " == *" $name "* ]]; then
      verdict=$(wrapper_verdict "$variant" "$name")
    else
      echo "running core case $name with the $variant gate"
      verdict=$(run_core "$variant" "$name")
    fi
    if [ "$verdict" = FAIL ]; then
      record pass "$variant gate caught by $name"
    else
      record fail "$variant gate not caught by $name"
    fi
  done
done

# The comparison with the ungated clock must see a lost access
if [ -f "$build/enable_low/traffic.beats" ] && ! cmp -s "$build/enable_low/traffic.beats" "$build/ungated/traffic.beats"; then
  record pass "enable_low gate caught by the comparison with the ungated clock"
else
  record fail "enable_low gate not caught by the comparison with the ungated clock"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
