#!/usr/bin/env python3
# ============================================================================
# pin_map.py : the top's signal and supply pins by die edge
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# Usage: pin_map.py DEF, on the top's routed DEF
# Prints one row for each edge and port group, then the supply pin shapes by
# edge and layer. Exits 2 when the DEF, its die area or a pin cannot be read.

GROUPS = [
    (re.compile(r"^(tp[0-3])_"), lambda match: f"{match.group(1)}_*"),
    (re.compile(r"^l2_"), lambda match: "l2_*"),
    (re.compile(r"^ring_(in|out)_"), lambda match: "ring_in_*, ring_out_*"),
    (re.compile(r"^(core_clk|ring_clk)$"), lambda match: "core_clk, ring_clk"),
    (re.compile(r"^(core_rst_n|ring_rst_n)$"), lambda match: "core_rst_n, ring_rst_n"),
    (re.compile(r"^(scan_en|test_mode)$"), lambda match: "scan_en, test_mode"),
]
SCAN = re.compile(r"^scan_(in|out)\[(\d+)\]$")
EDGES = ["north", "south", "west", "east"]


def fail(text):
    print(f"pin_map: {text}", file=sys.stderr)
    sys.exit(2)


def group_of(name):
    """Port group of a signal pin; scan bits go by the eight chains of one
    partition, or the top's own."""
    scan = SCAN.match(name)
    if scan:
        first = int(scan.group(2)) // 8 * 8
        return f"scan_in, scan_out [{first + 7}:{first}]"
    for pattern, label in GROUPS:
        match = pattern.match(name)
        if match:
            return label(match)
    fail(f"pin {name} belongs to no port group")


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    touches = []
    if y1 >= height:
        touches.append("north")
    if y0 <= 0:
        touches.append("south")
    if x0 <= 0:
        touches.append("west")
    if x1 >= width:
        touches.append("east")
    return touches[0] if len(touches) == 1 else None


def parse_pins(text, scale):
    """Each pin's name, net use and its ports, a port being a list of
    (layer, box in um) after placement."""
    pins = []
    for statement in text.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            fail(f"pin statement not understood: {' '.join(tokens[:8])}")
        name = tokens[1]
        use = "SIGNAL"
        ports = []
        shapes = []
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word != "+":
                fail(f"pin {name}: unexpected '{word}'")
            keyword = tokens[index + 1]
            if keyword in ("NET", "DIRECTION"):
                index += 3
            elif keyword == "USE":
                use = tokens[index + 2]
                index += 3
            elif keyword == "SPECIAL":
                index += 2
            elif keyword == "PORT":
                shapes = []
                index += 2
            elif keyword == "LAYER":
                layer = tokens[index + 2]
                numbers = [tokens[index + 4], tokens[index + 5], tokens[index + 8], tokens[index + 9]]
                shapes.append((layer, [int(value) for value in numbers]))
                index += 11
            elif keyword in ("FIXED", "PLACED", "COVER"):
                x, y, orient = int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
                if orient != "N":
                    fail(f"pin {name}: orientation {orient} is not handled")
                ports.append([(layer, (
                    (x + box[0]) / scale, (y + box[1]) / scale,
                    (x + box[2]) / scale, (y + box[3]) / scale)) for layer, box in shapes])
                index += 7
            else:
                fail(f"pin {name}: keyword {keyword} not understood")
        if not ports:
            fail(f"pin {name} is not placed")
        pins.append((name, use, ports))
    return pins


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
arguments = parser.parse_args()

try:
    with open(arguments.def_file) as source:
        header = []
        section = []
        inside = False
        declared = None
        for line in source:
            if inside:
                if line.startswith("END PINS"):
                    break
                section.append(line)
            elif line.startswith("PINS "):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith(("UNITS", "DIEAREA")):
                header.append(line)
        else:
            fail("no complete PINS section")
except OSError as error:
    fail(str(error))

units = re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(header))
die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", "".join(header))
if not units or not die:
    fail("no UNITS or DIEAREA line with the origin at 0 0")
scale = int(units.group(1))
width, height = int(die.group(1)) / scale, int(die.group(2)) / scale

pins = parse_pins("".join(section), scale)
if len(pins) != declared:
    fail(f"{len(pins)} pins read, {declared} declared")

# Signal pins by edge and group
rows = defaultdict(lambda: {"pins": 0, "layers": set(), "low": None, "high": None})
for name, use, ports in pins:
    if use in ("POWER", "GROUND"):
        continue
    if len(ports) != 1 or len(ports[0]) != 1:
        fail(f"signal pin {name} has more than one shape")
    layer, box = ports[0][0]
    edge = edge_of(box, width, height)
    if edge is None:
        fail(f"signal pin {name} at {box[0]:.3f}, {box[1]:.3f} lies on no single die edge")
    along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
    row = rows[(edge, group_of(name))]
    row["pins"] += 1
    row["layers"].add(layer)
    row["low"] = along if row["low"] is None else min(row["low"], along)
    row["high"] = along if row["high"] is None else max(row["high"], along)

print(f"die {width:.3f} x {height:.3f} um, {len(pins)} pins")
print(f"{'edge':<6} {'ports':<32} {'pins':>5}  {'layers':<7} {'from (um)':>10} {'to (um)':>10}")
totals = defaultdict(int)
for edge in EDGES:
    for (row_edge, group), row in sorted(rows.items()):
        if row_edge != edge:
            continue
        totals[edge] += row["pins"]
        print(f"{edge:<6} {group:<32} {row['pins']:>5}  {' '.join(sorted(row['layers'])):<7} "
              f"{row['low']:>10.3f} {row['high']:>10.3f}")
print("signal pins by edge: " + ", ".join(f"{edge} {totals[edge]}" for edge in EDGES)
      + f", all {sum(totals.values())}")

# Supply pin shapes by edge and layer
for name, use, ports in pins:
    if use not in ("POWER", "GROUND"):
        continue
    count = defaultdict(int)
    for port in ports:
        for layer, box in port:
            edge = edge_of(box, width, height)
            if edge is None:
                fail(f"supply pin {name} has a shape at {box[0]:.3f}, {box[1]:.3f} on no single edge")
            count[(edge, layer)] += 1
    print(f"supply {name}: {len(ports)} ports, shapes "
          + ", ".join(f"{edge} {layer} {number}" for (edge, layer), number in sorted(count.items())))
