#!/bin/bash
# Lane stage slack report
set -o pipefail

if [ $# -ne 4 ]; then
  echo "Error: stage slack report: usage $0 PLACED_DB FINAL_DB SPEF_SS REPORT"
  exit 1
fi
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-2}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Check the inputs
for file in "$1" "$2" "$3"; do
  if [ ! -s "$file" ]; then
    echo "Error: stage slack report: no file $file"
    exit 1
  fi
done
placed=$(realpath "$1")
final=$(realpath "$2")
spef=$(realpath "$3")

# Write one section from one database
section() {
  echo "stage slack report: $1 from $2"
  (cd "$root" && SECTION="$1" INPUT_DB="$2" SPEF_SS="$3" REPORT="$4" STAGE=report THREADS=$threads \
    openroad -no_init -no_splash -exit -threads "$threads" scripts/stage_slack_report.tcl) > "$4.log" 2>&1
  local status=$?
  grep -E "^stage slack|^Error|\[ERROR" "$4.log"
  if [ $status -ne 0 ] || [ ! -s "$4" ]; then
    echo "Error: stage slack report: no section from $2"
    exit 1
  fi
}

section "After placement" "$placed" "" "$work/placed.txt"
section "Final layout" "$final" "$spef" "$work/final.txt"

# Tabulate each lane's spread through the flow
lanes=$(sed -n 's/^Lane \([0-9]*\): .*/\1/p' "$work/final.txt")
if [ -z "$lanes" ]; then
  echo "Error: stage slack report: no lane in the final layout section"
  exit 1
fi
summary=$(printf "%-8s %16s %16s\n" Lane "After placement" "Final layout")
for lane in $lanes; do
  row=$(printf "%-8s" "$lane")
  for part in placed final; do
    figure=$(sed -n "s/^Lane $lane: .*spread \([-0-9.]*\) ps against .*, \(met\|missed\)$/\1 ps \2/p" "$work/$part.txt")
    if [ -z "$figure" ]; then
      echo "Error: stage slack report: no spread for lane $lane in the $part section"
      exit 1
    fi
    row+=$(printf " %16s" "$figure")
  done
  summary+=$'\n'"$row"
done

# Assemble the report
{
  echo "Lane stage slack report"
  echo ""
  echo "Made by scripts/stage_slack_report.sh from $2 with $3,"
  echo "and from $1."
  echo "Each row gives the worst setup path at SS (0.63 V, 100 C) in func mode into one stage of one"
  echo "S-box lane, from the operand register (stage 1) to the result register (stage 10), in ps."
  echo "A lane's spread is the difference between its best and its worst stage."
  echo ""
  echo "$summary"
  echo ""
  cat "$work/final.txt"
  echo ""
  cat "$work/placed.txt"
} > "$work/report.txt"
mkdir -p "$(dirname "$4")"
mv "$work/report.txt" "$4"
echo "stage slack report: wrote $4"

# Hold the final layout to the limit
if grep -q "^Lane .*, missed$" "$work/final.txt"; then
  echo "stage slack report: FAIL, a lane's stage spread is over the limit on the final layout"
  exit 1
fi
echo "stage slack report: PASS"
