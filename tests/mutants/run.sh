#!/bin/bash
# Equivalence proofs of surviving mutants
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/mutants
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$(readlink -m "$2"); shift 2 ;;
    *) echo "usage: $0 [--build DIR]"; exit 2 ;;
  esac
done
mkdir -p "$build"

passed=0
failed=0

# Write a copy of a module with some lines replaced and the module renamed.
# Each original line must occur exactly once.
make_mutant() {
  local source=$1 module=$2 output=$3
  shift 3
  python3 "$root/tests/mutants/make_mutant.py" "$source" "$module" "$output" "$@"
}

# Run one miter with abc pdr and compare the verdict with the expected one
prove() {
  local name=$1 expected=$2 top=$3 minimum=$4 mutant=$5 original=$6 miter=$7
  local job=$build/$name
  cat > "$build/$name.sby" <<EOF
[options]
mode prove
aigsmt z3

[engines]
abc pdr

[script]
read_slang --top $top -G MIN_RESET=$minimum $(basename "$original") $(basename "$mutant") $(basename "$miter")
prep -top $top
memory_map
opt_clean
zinit -all

[files]
$original
$mutant
$miter
EOF
  echo "mutants: $name, expecting $expected"
  rm -rf "$job"
  timeout 1800 sby -f -d "$job" "$build/$name.sby" > "$build/$name.log" 2>&1
  local verdict
  verdict=$(awk '{print $1}' "$job/status" 2>/dev/null)
  [ -n "$verdict" ] || verdict=ERROR
  echo "mutants: $name gives $verdict ($(grep -o 'Elapsed clock time.*' "$build/$name.log" | tail -1))"
  if [ "$verdict" = "$expected" ]; then
    passed=$((passed + 1))
  else
    echo "mutants: $name should give $expected, see $build/$name.log"
    failed=$((failed + 1))
  fi
}

# Give a mutant the free input kept beside its reset
kept_port=(
  "  input  logic                   rst_n,"
  "  input  logic                   rst_n,
  input  logic [3:0]             kept,"
)

# Forward flag kept through the first reset edge. The mutant keeps the flag of
# any subset of the contexts, which kept picks afresh in every cycle.
make_mutant "$root/rtl/round_sequencer.sv" round_sequencer "$build/forward_kept.sv" "${kept_port[@]}" \
  "forward[c] <= 1'b0;" "forward[c] <= kept[c] ? forward_next[c] : 1'b0;" || exit 1
prove forward_kept PASS forward_reset_miter 2 \
  "$build/forward_kept.sv" "$root/rtl/round_sequencer.sv" "$root/tests/mutants/forward_reset_miter.sv"

# The same mutant under a reset of one cycle, which the specification rules out.
# This must fail, which also shows that kept reaches the flag.
prove forward_kept_short_reset FAIL forward_reset_miter 1 \
  "$build/forward_kept.sv" "$root/rtl/round_sequencer.sv" "$root/tests/mutants/forward_reset_miter.sv"

# A different mutant: the reset sets the flag
make_mutant "$root/rtl/round_sequencer.sv" round_sequencer "$build/forward_set.sv" "${kept_port[@]}" \
  "forward[c] <= 1'b0;" "forward[c] <= 1'b1;" || exit 1
prove forward_set FAIL forward_reset_miter 2 \
  "$build/forward_set.sv" "$root/rtl/round_sequencer.sv" "$root/tests/mutants/forward_reset_miter.sv"

echo "mutants: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
