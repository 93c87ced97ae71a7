#!/bin/sh
# Run the AHB configuration unit test
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/tests/config"
mkdir -p "$build"
seed=${1:-1}
rtl=${RTL_DIR:-$root/rtl}

echo "compiling ahb_config testbench"
iverilog -g2012 -o "$build/config.vvp" -I "$here" \
  "$here/ahb_config_tb.sv" \
  "$rtl/ahb_config.sv" \
  "$rtl/sync_2ff.sv" \
  "$rtl/reset_sync.sv"

echo "running with seed $seed"
vvp -n "$build/config.vvp" +seed="$seed" $PLUSARGS | tee "$build/config.log"
grep -q " 0 failed" "$build/config.log"
