"""Poseidon2 cross-check comparison"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import poseidon2  # noqa: E402

MINIMUM_PERMUTATIONS = 4000


def words(text):
    return [int(x, 16) for x in text.split()]


def main(path):
    counts = {"permute": 0, "compress": 0, "leaf": 0}
    mismatches = 0

    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        inputs, _, outputs = line.partition(" : ")
        kind, _, arguments = inputs.partition(" ")
        expected = words(outputs)
        values = words(arguments)

        # recompute with the model
        if kind == "permute":
            got = poseidon2.permute(values)
        elif kind == "compress":
            got = poseidon2.compress(values[:8], values[8:])
        elif kind == "leaf":
            got = poseidon2.leaf_hash(values[0], values[1:])
        else:
            print(f"line {number}: unknown case {kind!r}")
            return 1

        counts[kind] += 1
        if got != expected:
            mismatches += 1
            if mismatches <= 5:
                print(f"line {number}: {kind} mismatch")
                print(f"  crate {' '.join(f'{x:08x}' for x in expected)}")
                print(f"  model {' '.join(f'{x:08x}' for x in got)}")

    print(f"compared {counts['permute']} permutations, {counts['compress']} compressions, "
          f"{counts['leaf']} leaf hashes, {mismatches} mismatches")
    if counts["permute"] < MINIMUM_PERMUTATIONS or not counts["compress"] or not counts["leaf"]:
        print("too few cases")
        return 1
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
