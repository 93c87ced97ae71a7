#!/usr/bin/env python3
"""List the worst paths of an OpenSTA path report (report_checks output), one line each.

Usage: scripts/worst_paths.py REPORT COUNT
Prints slack in ps, path group, startpoint and endpoint, worst first. Fails on a report in
which no path or no slack can be read.
"""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: worst_paths.py REPORT COUNT")
text = open(sys.argv[1]).read()
paths = []
for block in text.split("Startpoint: ")[1:]:
    end = re.search(r"Endpoint: (\S+)", block)
    group = re.search(r"Path Group: (\S+)", block)
    slack = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block)
    if not (end and group and slack):
        sys.exit(f"worst paths: unreadable path in {sys.argv[1]}: {block.splitlines()[0]}")
    start = block.splitlines()[0].split(" (")[0].strip()
    paths.append((float(slack.group(1)), group.group(1), start, end.group(1)))
if not paths:
    sys.exit(f"worst paths: no path in {sys.argv[1]}")
paths.sort()
for slack, group, start, end in paths[:int(sys.argv[2])]:
    print(f"{slack * 1000:8.1f}  {group:10s} {start} -> {end}")
print(f"({len(paths)} paths in {sys.argv[1]}, slack in ps)")
