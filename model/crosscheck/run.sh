#!/usr/bin/env bash
# Poseidon2 cross-check against p3-koala-bear
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work="$root/build/model/crosscheck"
count="${1:-4096}"
seed="${2:-1}"
mkdir -p "$work"

# build the crate side
echo "crosscheck: building with cargo"
CARGO_TARGET_DIR="$work/target" cargo build -j 2 --release --locked --manifest-path "$here/Cargo.toml"

# write the cases
echo "crosscheck: writing $count permutations (seed $seed)"
"$work/target/release/poseidon2-crosscheck" "$count" "$seed" > "$work/cases.txt"

# compare with the model
echo "crosscheck: comparing with model/poseidon2.py"
python3 "$here/compare.py" "$work/cases.txt"
echo "crosscheck: pass"
