#!/bin/bash
# Permutation engine size and stage timing estimate
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export PERM_BUILD=${PERM_BUILD:-$root/build/perm/estimate}
mkdir -p "$PERM_BUILD/lib"

# Unpack the LVT libraries of the SS corner, in the order ABC needs
echo "perm estimate: unpacking SS LVT libraries"
for group in AO INVBUF OA SEQ SIMPLE; do
  lib=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*)
  name=$(basename "$lib" .gz)
  case "$lib" in
    *.gz) gunzip -c "$lib" > "$PERM_BUILD/lib/$name" ;;
    *) cp "$lib" "$PERM_BUILD/lib/$name" ;;
  esac
done

# Keep ABC's merged-library cache in the build folder
export TMPDIR=$PERM_BUILD/tmp
mkdir -p "$TMPDIR"

for top in linear_layer round_sequencer round_constants; do
  echo "perm estimate: synthesizing $top at LANES=2"
  PERM_TOP=$top yosys -q -l "$PERM_BUILD/$top.log" -c "$root/scripts/perm_synth.tcl"
  grep -E "cells$|DFF|ICG" "$PERM_BUILD/$top.stat"
done

echo "perm estimate: linear layer register timing at 909 ps"
sta -no_splash -exit "$root/scripts/perm_stage_timing.tcl" | tee "$PERM_BUILD/stage_timing.txt"
