#!/usr/bin/env python3
# Power by group and by unit
import json
import math
import re
import sys

UNITS = ["lane_0", "lane_1", "linear_layer", "round_sequencer", "round_constants", "stack",
         "context_sequencers", "ingress", "egress", "config", "clock_tree", "repair_buffers", "other"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TOLERANCE_MW = 0.1

# The sign-off adds the specification's IR-drop figure for each macro to the macro group,
# on top of what the SRAM views give.
MACRO_ALLOWANCE_MW = 3.0

# Clock buffers of the tree builder and of the clock-tree stage's own inserts
CLOCK_CELL = re.compile(r"^(clkbuf|clkload|delaybuf|cts|clock_delay|clock_sram)")
SEQUENTIAL_MASTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
EMPTY_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"power breakdown: ERROR {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power breakdown: {message}", file=sys.stderr)


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_instances(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: first line is not the header {' '.join(HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: {len(fields)} fields instead of {len(HEADER)}")
        try:
            internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: power is not a number")
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-12):
            fail(f"{path}:{number}: total is not the sum of its parts")
        if fields[0] in instances:
            fail(f"{path}:{number}: {fields[0]} listed twice")
        instances[fields[0]] = (fields[1], internal, switching, leakage)
    progress(f"read {len(instances)} instances from {path}")
    return instances


def read_figures(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    progress(f"read the power figures of {path} (verdict {report.get('verdict')})")
    return figures


def read_units(path):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("design "):
        fail(f"{path}: first line is not the design line of scripts/unit_list.tcl")
    units = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5 or fields[0] != "instance":
            fail(f"{path}:{number}: not an instance line")
        name, unit, kind, master = fields[1:]
        if unit not in UNITS:
            fail(f"{path}:{number}: unknown unit {unit}")
        units[name] = (unit, kind, master)
    progress(f"read {len(units)} instances of {lines[0].split()[2]} from {path}")
    return units


def group_of(name, master, kind):
    if kind == "macro":
        return "macro"
    if master.startswith("ICG") or CLOCK_CELL.match(name):
        return "clock"
    if SEQUENTIAL_MASTER.match(master):
        return "sequential"
    return "combinational"


def table(columns, rows):
    widths = [max(len(str(row[index])) for row in [columns] + rows) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(text).ljust(width) if index == 0 else str(text).rjust(width)
                 for index, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    print()


def milliwatts(value):
    return f"{value:.3f}"


if len(sys.argv) != 4:
    print("usage: scripts/power_breakdown.py INSTANCES_TSV REPORT_JSON UNIT_LIST", file=sys.stderr)
    sys.exit(2)
instances_path, report_path, units_path = sys.argv[1:]
instances = read_instances(instances_path)
figures = read_figures(report_path)
units = read_units(units_path)

# Join the power table and the unit list by instance name
for name, (master, internal, switching, leakage) in instances.items():
    if name not in units and not (EMPTY_MASTER.match(master) and internal + switching + leakage == 0):
        fail(f"{name} ({master}) draws power but is not in {units_path}")
missing = [name for name in units if name not in instances]
if missing:
    fail(f"{len(missing)} instances of {units_path} have no power, {missing[0]} first")
for name, (unit, kind, master) in units.items():
    if instances[name][0] != master:
        fail(f"{name} is {master} in the layout but {instances[name][0]} in {instances_path}")

# Sum by sign-off group and by unit
groups = {group: [0.0, 0.0, 0.0] for group in ["clock", "sequential", "combinational", "macro"]}
unit_cells = {unit: 0 for unit in UNITS}
unit_power = {unit: [0.0, 0.0, 0.0, 0.0] for unit in UNITS}
srams = []
for name, (unit, kind, master) in units.items():
    _, internal, switching, leakage = instances[name]
    group = group_of(name, master, kind)
    for index, value in enumerate((internal, switching, leakage)):
        groups[group][index] += value
    total = internal + switching + leakage
    if kind == "macro":
        srams.append((name, master, unit, internal, switching, leakage))
        unit_power[unit][3] += total
        continue

    # Buffers outside every register cone count as repair buffers, as in unit_map.tcl's table
    if kind == "buffer":
        unit = "repair_buffers"
    unit_cells[unit] += 1
    unit_power[unit][0] += total
    unit_power[unit][1] += leakage
    if group == "clock":
        unit_power[unit][2] += total
allowance = MACRO_ALLOWANCE_MW * len(srams)
sums = [sum(group[index] for group in groups.values()) for index in range(3)]

# Hold the sums to the sign-off figures
checks = [
    ("clock_power_mw", sum(groups["clock"])),
    ("sequential_power_mw", sum(groups["sequential"])),
    ("combinational_power_mw", sum(groups["combinational"])),
    ("macro_power_mw", sum(groups["macro"]) + allowance),
    ("internal_power_mw", sums[0]),
    ("switching_power_mw", sums[1]),
    ("leakage_power_mw", sums[2]),
    ("power_mw", sum(sums) + allowance),
]
mismatches = [f"{key} {value:.3f} against {figures[key]:.3f} mW" for key, value in checks
              if abs(value - figures[key]) > TOLERANCE_MW]
if mismatches:
    fail("sums differ from the sign-off figures: " + ", ".join(mismatches))
progress(f"{len(checks)} sums match the sign-off figures within {TOLERANCE_MW} mW")

print(f"Made by scripts/power_breakdown.py from {instances_path}, {report_path} and {units_path}.")
print("Power is in mW. SRAM figures are estimates from typical-only views.")
print()

# Groups
rows = []
for group, label in [("clock", "clock network"), ("sequential", "sequential"), ("combinational", "combinational")]:
    internal, switching, leakage = groups[group]
    rows.append([label, milliwatts(internal), milliwatts(switching), milliwatts(leakage),
                 milliwatts(internal + switching + leakage), milliwatts(figures[f"{group}_power_mw"])])
internal, switching, leakage = groups["macro"]
sram_total = internal + switching + leakage
rows.append(["macros", milliwatts(internal), milliwatts(switching), milliwatts(leakage),
             milliwatts(sram_total + allowance), milliwatts(figures["macro_power_mw"])])
rows.append(["  SRAM views (estimate)", milliwatts(internal), milliwatts(switching), milliwatts(leakage),
             milliwatts(sram_total), ""])
rows.append([f"  allowance, {len(srams)} x {MACRO_ALLOWANCE_MW:.0f} mW", "", "", "", milliwatts(allowance), ""])
rows.append(["total", milliwatts(sums[0]), milliwatts(sums[1]), milliwatts(sums[2]),
             milliwatts(sum(sums) + allowance), milliwatts(figures["power_mw"])])
rows.append(["sign-off", milliwatts(figures["internal_power_mw"]), milliwatts(figures["switching_power_mw"]),
             milliwatts(figures["leakage_power_mw"]), milliwatts(figures["power_mw"]), ""])
table(["group", "internal", "switching", "leakage", "total", "sign-off"], rows)

# SRAM instances
rows = []
for name, master, unit, internal, switching, leakage in sorted(srams):
    rows.append([name.removesuffix(".u_macro"), master, milliwatts(internal), milliwatts(switching),
                 milliwatts(leakage), milliwatts(internal + switching + leakage)])
table(["SRAM (estimate)", "view", "internal", "switching", "leakage", "total"], rows)

# Units
rows = []
for unit in UNITS:
    cells_power, leakage, clock, sram = unit_power[unit]
    rows.append([unit, unit_cells[unit], milliwatts(cells_power), milliwatts(clock), milliwatts(leakage),
                 milliwatts(sram) if sram else "", milliwatts(cells_power + sram)])
rows.append([f"macro allowance, {len(srams)} x {MACRO_ALLOWANCE_MW:.0f} mW", "", "", "", "", "", milliwatts(allowance)])
totals = [sum(unit_power[unit][index] for unit in UNITS) for index in range(4)]
rows.append(["total", sum(unit_cells.values()), milliwatts(totals[0]), milliwatts(totals[2]), milliwatts(totals[1]),
             milliwatts(totals[3]), milliwatts(totals[0] + totals[3] + allowance)])
table(["unit", "cells", "cells mW", "clock net", "leakage", "SRAM", "total"], rows)
progress("done")
