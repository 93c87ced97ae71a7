#!/bin/sh
# Run the AHB configuration unit test
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/tests/config"
mkdir -p "$build"
seed=${1:-1}
rtl=${RTL_DIR:-$root/rtl}
status=0

echo "compiling ahb_config testbench"
iverilog -g2012 -o "$build/config.vvp" -I "$here" \
  "$here/ahb_config_tb.sv" \
  "$rtl/ahb_config.sv" \
  "$rtl/sync_2ff.sv" \
  "$rtl/reset_sync.sv"

echo "running with seed $seed"
vvp -n "$build/config.vvp" +seed="$seed" $PLUSARGS | tee "$build/config.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/config.log" || status=1

# Build again with synchronizers whose first flop can resolve late, and run
# the late-window cases with late resolution on assertion, then at random.
echo "compiling ahb_config testbench with late synchronizers"
iverilog -g2012 -DSYNC_MODEL -o "$build/config_late.vvp" -I "$here" \
  "$here/sync_late.sv" \
  "$here/ahb_config_tb.sv" \
  "$rtl/ahb_config.sv"

for mode in assert random; do
  echo "running the late-window cases, late resolution $mode, seed $seed"
  vvp -n "$build/config_late.vvp" +seed="$seed" +late_only +sync_late="$mode" +sync_seed="$seed" $PLUSARGS \
    | tee "$build/config_late_$mode.log"
  grep -q "^[0-9]* passed, 0 failed$" "$build/config_late_$mode.log" || status=1
done

exit $status
