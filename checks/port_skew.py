#!/usr/bin/env python3
# ============================================================================
# port_skew.py : clock skew between the ends of boundary paths
# ============================================================================

import argparse
import re
import sys

# Usage: port_skew.py --limit PS [--figures FILE] REPORT [REPORT ...]
# Exits 1 on a pair over the limit or an empty group, 2 when a report, a
# partition or a line cannot be read.

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, required=True)
parser.add_argument("--partitions", default="u_tp0 u_tp1 u_tp2 u_tp3")
parser.add_argument("--figures")
parser.add_argument("reports", nargs="+")
arguments = parser.parse_args()

title = re.compile(r"^port skew at (\w+), ")
header = re.compile(r"^partition\s+clock\s+pins\s+near\s+")
number = r"(-?[0-9.]+|-)"
row = re.compile(rf"^(u_tp\d+)\s+(\w+)\s+(\d+)\s+(\d+)\s+{number}\s+{number}\s+{number}"
                 rf"\s+(\d+)\s+{number}\s+{number}\s+{number}\s+{number}\s*$")
pair = re.compile(r"^  worst pair (\S+) -> (\S+)$")
unclocked = re.compile(r"^  (u_tp\d+): (\d+) boundary registers without a clock arrival$")

status = 0
figures = []


def verdict(ok, text, code=1, level="mau", figure=None, value="", limit=""):
    global status
    print(f"{'PASS' if ok else 'FAIL'}  {text}")
    if not ok:
        status = max(status, code)
    if figure or not ok:
        figures.append((level, figure or "port skew report", value or text, limit, "PASS" if ok else "FAIL"))


for path in arguments.reports:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        verdict(False, f"{path}: {error}", 2)
        continue

    corner = None
    seen = set()
    for line in lines:
        if not line.strip():
            continue
        found = title.match(line)
        if found:
            corner = found.group(1)
            continue
        if header.match(line) or pair.match(line):
            continue
        found = unclocked.match(line)
        if found:
            verdict(False, f"{corner} {found.group(1)}: {found.group(2)} boundary registers have no clock arrival",
                    level=f"mau/{found.group(1)}", figure=f"unclocked port registers {corner}",
                    value=found.group(2), limit="0")
            continue
        found = row.match(line)
        if not found or corner is None:
            verdict(False, f"{path}: unread line '{line}'", 2)
            continue

        partition, clock = found.group(1), found.group(2)
        near, far = int(found.group(4)), int(found.group(8))
        seen.add(partition)
        if clock == "none" or near == 0 or far == 0 or found.group(12) == "-":
            verdict(False, f"{corner} {partition} {clock}: {near} registers inside, {far} outside",
                    level=f"mau/{partition}", figure=f"port skew {clock} {corner}", value="no pair",
                    limit=f"{arguments.limit:g} ps")
            continue

        worst = float(found.group(12))
        ok = worst <= arguments.limit
        verdict(ok, f"{corner} {partition} {clock}: worst pair {worst:.1f} ps (at most {arguments.limit:g}), "
                    f"{near} registers inside at {found.group(5)} ps mean, {far} outside at {found.group(9)} ps mean",
                level=f"mau/{partition}", figure=f"port skew {clock} {corner}", value=f"{worst:.1f} ps",
                limit=f"{arguments.limit:g} ps")

    if corner is None:
        verdict(False, f"{path}: no title line", 2)
    for partition in arguments.partitions.split():
        if partition not in seen:
            verdict(False, f"{path}: no row for {partition}", 2)

if arguments.figures:
    with open(arguments.figures, "w") as table:
        for figure in figures:
            table.write("\t".join(figure) + "\n")

sys.exit(status)
