#!/bin/bash
# Clock tree slew at each corner and mode
set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
database=$(realpath "${1:?usage: clock_slew.sh DATABASE [--routed]}")
routed=$2
build=$root/build/checks/slew/$(basename "$database" .odb)
constraints=$(realpath "${CONSTRAINTS:-$root/constraints}")
mkdir -p "$build"
cd "$root"
start=$(date +%s)

# Read the clock path limits that the constraints set
limits=$(tclsh scripts/clock_slew_limits.tcl "$constraints"/*.sdc) || exit 1
if [ -z "$limits" ]; then
  echo "clock slew: $constraints/*.sdc set no set_max_transition -clock_path, so no clock slew limit applies"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "clock slew: limits in ps by clock: $limits"

# Use the flow's SPEF of each corner where given (SPEF_SS, SPEF_FF), else extract a routed
# layout; an unrouted one gets estimates from placement, unless --routed asks for parasitics.
spef_ss=$SPEF_SS
spef_ff=$SPEF_FF
if [ -z "$spef_ss" ] || [ -z "$spef_ff" ]; then
  spef=$build/parasitics.spef
  rm -f "$spef"
  if INPUT_DB=$database SPEF=$spef STAGE=extract openroad -no_init -no_splash -exit -threads 2 scripts/extract_parasitics.tcl \
      > "$build/extract.log" 2>&1; then
    grep '^extract' "$build/extract.log"
    spef_ss=$spef
    spef_ff=$spef
  else
    grep '^extract' "$build/extract.log" || tail -5 "$build/extract.log"
    if [ "$routed" = "--routed" ]; then
      echo "clock slew: FAIL, the layout has no parasitics to measure on"
      echo "0 passed, 1 failed"
      exit 1
    fi
    echo "clock slew: no routing, so slews are estimated from placement"
  fi
fi
for file in $spef_ss $spef_ff; do
  [ -s "$file" ] || { echo "clock slew: FAIL, no SPEF at $file"; echo "0 passed, 1 failed"; exit 1; }
done

# Measure each mode and corner, two sessions at a time
failed=0
for corner in ss ff; do
  spef=$([ "$corner" = ss ] && echo "$spef_ss" || echo "$spef_ff")
  pids=()
  for mode in func shift; do
    INPUT_DB=$database MODE=$mode CORNER=$corner CONSTRAINTS=$constraints SPEF=$spef LIMITS="$limits" STAGE=slew \
      openroad -no_init -no_splash -exit -threads 1 scripts/clock_slew.tcl > "$build/${mode}_$corner.log" 2>&1 &
    pids+=($!)
  done
  for index in 0 1; do
    wait "${pids[$index]}" || true
  done
  for mode in func shift; do
    grep '^clock slew' "$build/${mode}_$corner.log" || tail -5 "$build/${mode}_$corner.log"
    grep -q "^clock slew: $mode $corner PASS" "$build/${mode}_$corner.log" || failed=$((failed + 1))
  done
done
echo "clock slew: $(( $(date +%s) - start )) s"
echo "$((4 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
