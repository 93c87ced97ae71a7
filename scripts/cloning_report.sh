#!/bin/bash
# Register cloning and fanout report
set -o pipefail

if [ $# -ne 4 ]; then
  echo "Error: cloning report: usage $0 PLACED_DB FINAL_DB SPEF_SS REPORT"
  exit 1
fi
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-2}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Check the inputs
for file in "$1" "$2" "$3"; do
  if [ ! -s "$file" ]; then
    echo "Error: cloning report: no file $file"
    exit 1
  fi
done
placed=$(realpath "$1")
final=$(realpath "$2")
spef=$(realpath "$3")

# Write one section from one database
section() {
  echo "cloning report: $1 on $2"
  (cd "$root" && INPUT_DB="$2" SPEF_SS="$3" REPORT="$4" STAGE=report THREADS=$threads \
    openroad -no_init -no_splash -exit -threads "$threads" "scripts/$1.tcl") > "$4.log" 2>&1
  local status=$?
  grep -E "^(cloning|fanout) report|^Error|\[ERROR" "$4.log"
  if [ $status -ne 0 ] || [ ! -s "$4" ]; then
    echo "Error: cloning report: no section from $1 on $2"
    exit 1
  fi
}

section cloning_report "$placed" "" "$work/placed.txt"

# The clock-tree stage clones the registers that drive cloned clock gates' enables
cts_table="$(dirname "$placed")/reports/cloning_cts.txt"
if ! grep -q "^register " "$cts_table" 2>/dev/null; then
  echo "Error: cloning report: no table $cts_table from the clock-tree stage"
  exit 1
fi
section fanout_report "$final" "$spef" "$work/final.txt"

# Assemble the report
verdict=$(grep "^Largest fanout .*, \(met\|missed\)$" "$work/final.txt")
if [ -z "$verdict" ]; then
  echo "Error: cloning report: no fanout figure in the final layout section"
  exit 1
fi
{
  echo "Register cloning and fanout report"
  echo ""
  echo "Made by scripts/cloning_report.sh from $1, $(dirname "$1")/reports/cloning_global.txt"
  echo "and $cts_table,"
  echo "and from $2 with $3."
  echo ""
  echo "On the final layout: $verdict."
  echo ""
  cat "$work/placed.txt"
  echo ""
  echo "Registers cloned in the clock-tree stage, once the clock gates were cloned by sink cluster"
  echo "(flow/4_1_cts.tcl, $cts_table), placement parasitics and ideal clocks:"
  echo ""
  cat "$cts_table"
  echo ""
  cat "$work/final.txt"
} > "$work/report.txt"
mkdir -p "$(dirname "$4")"
mv "$work/report.txt" "$4"
echo "cloning report: wrote $4"

# Hold the final layout to the limit
if [[ $verdict == *missed ]]; then
  echo "cloning report: FAIL, $verdict"
  exit 1
fi
echo "cloning report: PASS"
