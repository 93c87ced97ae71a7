#!/usr/bin/env python3
"""Stack sequencer unit test runner"""

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import poseidon2  # noqa: E402
import smt  # noqa: E402

BUILD = ROOT / "build" / "stack"
RTL = ["round_robin_arbiter.sv", "context_sequencer.sv", "stack_sequencer.sv", "egress_formatter.sv"]
WRAPPERS = ["sram_64x256.sv", "clock_gate.sv"]


def read_case(path):
    settings = {}
    rows = []
    items = []
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        word, *fields = line.split()
        if word == "row":
            rows.append(poseidon2.unpack(int(fields[0], 16)))
        elif word == "update":
            items.append((int(fields[1], 16), int(fields[2], 16)))
        elif word == "flush":
            items.append("flush")
        elif word != "items":
            settings[word] = int(fields[0])
    return settings, rows, items


def write_vectors(case, target):
    """Append the model's compressions and egress beats to the case."""
    settings, rows, items = read_case(case)
    beats = []
    for item in items:
        if item == "flush":
            beats.append(smt.flush_beat())
        else:
            key, value = item
            beats.extend(smt.update_beats(key, poseidon2.unpack(value)))
    walk = smt.run(beats, rows)
    if any(walk.errors.values()):
        raise ValueError(f"{case.name}: the model dropped an update: {walk.errors}")
    lines = [line for line in case.read_text().splitlines() if line.strip()]
    for context in range(smt.CONTEXTS):
        for entry in walk.compressions[context]:
            lines.append(f"compress {entry.context} {entry.depth} "
                         f"{poseidon2.pack(entry.left):064x} {poseidon2.pack(entry.right):064x} "
                         f"{poseidon2.pack(entry.result):064x}")
    for beat in walk.egress:
        lines.append(f"beat {beat.context} {beat.depth} {beat.last} {beat.digest:064x}")
    lines.append("end")
    target.write_text("\n".join(lines) + "\n")
    return sum(len(walk.compressions[c]) for c in range(smt.CONTEXTS))


def wrapper_sources(models):
    """Use the wrappers in rtl/ with the macro and ICG models, or a given directory."""
    if models:
        sources = [pathlib.Path(models) / name for name in WRAPPERS]
    else:
        sources = [ROOT / "rtl" / name for name in WRAPPERS]
        sources += [ROOT / "rtl" / "macro_models" / "fakeram7_64x256.sv",
                    ROOT / "tests" / "models" / "ICGx1_ASAP7_75t_L.v"]
    missing = [str(path) for path in sources if not path.exists()]
    if missing:
        sys.exit(f"FAIL missing wrapper sources: {', '.join(missing)}")
    return [str(path) for path in sources]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case files (default: tests/cases/stack_*.txt)")
    parser.add_argument("--models", help="directory with sram_64x256.sv and clock_gate.sv models to use instead of the wrappers")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cases = [pathlib.Path(c) for c in arguments.cases] or sorted((ROOT / "tests" / "cases").glob("stack_*.txt"))
    if not cases:
        sys.exit("FAIL no stack cases found")
    BUILD.mkdir(parents=True, exist_ok=True)

    # Compile once
    simulation = BUILD / "stack_tb.vvp"
    sources = [str(ROOT / "rtl" / name) for name in RTL] + wrapper_sources(arguments.models)
    sources.append(str(ROOT / "tests" / "stack" / "stack_tb.sv"))
    print("compiling stack_tb", flush=True)
    subprocess.run(["iverilog", "-g2012", "-o", str(simulation), "-s", "stack_tb"] + sources, check=True)

    # Run two cases at a time
    def run_case(case):
        name = case.stem
        vectors = BUILD / f"{name}.vectors"
        count = write_vectors(case, vectors)
        print(f"running {name} ({count} compressions)", flush=True)
        result = subprocess.run(["vvp", "-n", str(simulation), f"+vectors={vectors}", f"+name={name}",
                                 f"+seed={arguments.seed}"], capture_output=True, text=True)
        return name, result

    passed = 0
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for name, result in pool.map(run_case, cases):
            output = result.stdout.strip().splitlines()
            print(f"{name}:")
            for line in output:
                if line.startswith(("ERROR", "  ")):
                    print(line)
            verdicts = [line for line in output if line.startswith(("PASS", "FAIL"))]
            if verdicts == [f"PASS {name}"] and result.returncode == 0:
                passed += 1
                print("  passed", flush=True)
            else:
                failed += 1
                print(f"  failed: {verdicts[-1] if verdicts else result.stderr.strip()}", flush=True)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
