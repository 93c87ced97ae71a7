#!/bin/bash
# S-box lane stage timing estimate
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export LANE_BUILD=${LANE_BUILD:-$root/build/lane/timing}
mkdir -p "$LANE_BUILD/lib"

# Unpack the LVT libraries of the SS corner
echo "lane timing: unpacking SS LVT libraries"
for group in AO INVBUF OA SEQ SIMPLE; do
  lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*)
  name=$(basename "$lib" .gz)
  case "$lib" in
    *.gz) gunzip -c "$lib" > "$LANE_BUILD/lib/$name" ;;
    *) cp "$lib" "$LANE_BUILD/lib/$name" ;;
  esac
done

# Keep ABC's merged-library cache in the build folder, apart from the entries
# of other runs in /tmp
export TMPDIR=$LANE_BUILD/tmp
mkdir -p "$TMPDIR"

echo "lane timing: synthesizing sbox_lane"
yosys -q -l "$LANE_BUILD/synth.log" -c "$root/scripts/lane_synth.tcl"
grep -E "cells$|Chip area" "$LANE_BUILD/lane_stat.txt"

echo "lane timing: stage paths at 909 ps"
sta -no_splash -exit "$root/scripts/lane_stage_timing.tcl" | tee "$LANE_BUILD/stage_timing.txt"
