#!/bin/bash
# Run make targets in turn
# Every target runs even after a failure, so that one run shows every miss.
# The last line counts the targets in the form that CI reads.

passed=0
failed=0
failed_names=()

for target in "$@"; do
  echo "steps: running $target"
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "steps: $target passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_names+=("$target")
    echo "steps: $target FAILED in $(( $(date +%s) - start )) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "steps: failed targets: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
