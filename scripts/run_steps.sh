#!/bin/bash
# Run make targets and count them
# Every target runs even after a failure, so that one run shows every miss.
# The last line counts the targets in the form that CI reads.

log_dir=build/steps
results=$log_dir/results
lock=$log_dir/print.lock
mkdir -p "$log_dir"
rm -f "$results"

# Split the targets into sequences at each "--". Targets in a sequence run in turn,
# and the sequences run side by side.
sequences=()
current=""
for argument in "$@"; do
  if [ "$argument" = "--" ]; then
    sequences+=("$current")
    current=""
  else
    current="$current $argument"
  fi
done
sequences+=("$current")

# Run one target. Side by side, its output goes to its own log, which is printed whole
# under a lock when it ends, so that the outputs of the sequences do not interleave.
run_target() {
  local index=$1 target=$2 side_by_side=$3 niceness=$4
  local log=$log_dir/$target.log
  local start status outcome
  start=$(date +%s)
  if [ "$side_by_side" -eq 1 ]; then
    ( flock 9; echo "steps: running $target" ) 9> "$lock"
    nice -n "$niceness" make --no-print-directory "$target" > "$log" 2>&1
  else
    echo "steps: running $target"
    make --no-print-directory "$target"
  fi
  status=$?
  outcome=passed
  [ "$status" -eq 0 ] || outcome=FAILED
  if [ "$side_by_side" -eq 1 ]; then
    (
      flock 9
      echo "steps: output of $target ($log)"
      cat "$log"
      echo "steps: $target $outcome in $(( $(date +%s) - start )) s"
    ) 9> "$lock"
  else
    echo "steps: $target $outcome in $(( $(date +%s) - start )) s"
  fi
  echo "$index $target $outcome" >> "$results"
}

# Run the sequences. Those after the first run under nice, so the longest goes first
# and the others take only the cores that it leaves idle.
begin=$(date +%s)
side_by_side=0
[ "${#sequences[@]}" -gt 1 ] && side_by_side=1
niceness=0
index=0
for sequence in "${sequences[@]}"; do
  targets=()
  for target in $sequence; do
    targets+=("$index:$target")
    index=$((index + 1))
  done
  if [ "$side_by_side" -eq 1 ]; then
    (
      for entry in "${targets[@]}"; do
        run_target "${entry%%:*}" "${entry#*:}" 1 "$niceness"
      done
    ) &
    niceness=10
  else
    for entry in "${targets[@]}"; do
      run_target "${entry%%:*}" "${entry#*:}" 0 0
    done
  fi
done
wait

# Count the outcomes in the order of the targets. A target without an outcome counts as failed.
passed=0
failed=0
failed_names=()
index=0
for argument in "$@"; do
  [ "$argument" = "--" ] && continue
  if grep -Fxq "$index $argument passed" "$results" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names+=("$argument")
  fi
  index=$((index + 1))
done

echo "steps: all targets ended in $(( $(date +%s) - begin )) s"
if [ "$failed" -gt 0 ]; then
  echo "steps: failed targets: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
