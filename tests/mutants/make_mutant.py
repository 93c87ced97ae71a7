#!/usr/bin/env python3
"""Mutant copy of a module"""

import sys


def main():
    if len(sys.argv) < 6 or len(sys.argv) % 2:
        sys.exit("usage: make_mutant.py SOURCE MODULE OUTPUT ORIGINAL REPLACEMENT [ORIGINAL REPLACEMENT ...]")
    source, module, output = sys.argv[1:4]
    pairs = sys.argv[4:]
    with open(source) as handle:
        text = handle.read()

    # replace each line, which must be unique
    for original, replacement in zip(pairs[0::2], pairs[1::2]):
        if text.count(original) != 1:
            sys.exit(f"make_mutant: '{original}' is not a single line of {source}")
        text = text.replace(original, replacement)

    # rename the module
    header = f"module {module} "
    if text.count(header) != 1:
        sys.exit(f"make_mutant: no single header '{header}' in {source}")
    text = text.replace(header, f"module {module}_mutant ")

    with open(output, "w") as handle:
        handle.write(text)
    print(f"make_mutant: {output}")


if __name__ == "__main__":
    main()
