#!/bin/sh
# Run the ingress dispatcher unit test
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/tests/ingress"
mkdir -p "$build"
seed=${1:-1}
rtl=${RTL_DIR:-$root/rtl}

echo "compiling ingress_dispatcher testbench"
iverilog -g2012 -o "$build/ingress.vvp" -I "$here" \
  "$here/ingress_dispatcher_tb.sv" \
  "$rtl/ingress_dispatcher.sv" \
  "$rtl/sram_256x128.sv" \
  "$rtl/clock_gate.sv" \
  "$root/tests/models/ICGx1_ASAP7_75t_L.v" \
  "$rtl/macro_models/fakeram_256x128.sv"

echo "running with seed $seed"
vvp -n "$build/ingress.vvp" +seed="$seed" | tee "$build/ingress.log"
grep -q " 0 failed" "$build/ingress.log"
