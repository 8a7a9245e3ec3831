#!/usr/bin/env python3
# ============================================================================
# channel_markers.py : west channel overflow markers as items
# ============================================================================

import argparse
import os
import re
import sys

# Usage: channel_markers.py --log LOG --report REPORT --status N --since EPOCH
# Writes one row a marker in the west channel (level, item, value, limit,
# verdict), or one passing row when there is none, for pending_items.py.
# A run that left no result, or whose log and report disagree, gives a
# failing row of its own.

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--status", type=int, required=True)
parser.add_argument("--since", type=float, required=True)
arguments = parser.parse_args()


def row(name, value, limit, ok):
    print("\t".join(["mau", name, value, limit, "PASS" if ok else "FAIL"]))


def failed(reason):
    row("channel run", "no result", "a judged route", False)
    print(f"channel_markers: {reason}", file=sys.stderr)
    sys.exit(0)


# ----------------------------------------------------------------------------
# Stage log
# ----------------------------------------------------------------------------

try:
    log = open(arguments.log).read()
except OSError as error:
    failed(str(error))

box = re.search(r"^west channel: x 0 to ([0-9.]+) um, y ([0-9.]+) to ([0-9.]+) um$", log, re.MULTILINE)
counts = re.search(r"^congestion markers: (\d+) on the die, (\d+) in the west channel$", log, re.MULTILINE)
if not box or not counts:
    failed(f"{arguments.log} has no channel or marker line")
east, low, high = (float(value) for value in box.groups())
total, inside = (int(value) for value in counts.groups())

# A failed make whose log is older than this call never reached the route.
if arguments.status != 0:
    if os.path.getmtime(arguments.log) < arguments.since:
        failed(f"make failed (exit {arguments.status}) and {arguments.log} is from an earlier run")
    if inside == 0 or "global route overflows in the west channel" not in log:
        failed(f"make failed (exit {arguments.status}) without an overflow in the west channel")
elif inside:
    failed(f"make passed with {inside} markers in the west channel")

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

try:
    report = open(arguments.report).read()
except FileNotFoundError:
    report = ""
except OSError as error:
    failed(str(error))

bbox = re.compile(r"bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)")
markers = []
for entry in report.split("violation type:")[1:]:
    found = bbox.search(entry)
    if not found:
        failed(f"{arguments.report}: a marker without a box")
    x0, y0, x1, y1 = (float(value) for value in found.groups())
    if not (x0 < east and x1 > 0 and y0 < high and y1 > low):
        markers.append(None)
        continue
    kind = entry.strip().split("\n")[0].split()[0].lower()
    usage = re.search(r"capacity:(\d+) usage:(\d+)", entry)
    nets = re.findall(r"net:(\S+)", entry)
    markers.append((x0, y0, kind, usage.groups() if usage else ("?", "?"), nets))

found_inside = [marker for marker in markers if marker]
if len(markers) != total or len(found_inside) != inside:
    failed(f"{arguments.report} holds {len(markers)} markers, {len(found_inside)} in the channel, "
           f"and the log {total} and {inside}")

for x0, y0, kind, (capacity, usage), nets in found_inside:
    row(f"gcell {x0:.3f} {y0:.3f}", f"{kind}, usage {usage} of capacity {capacity}, nets {' '.join(nets)}",
        "no overflow", False)
if not found_inside:
    row("west channel", f"0 of {total} markers", "0", True)
