#!/usr/bin/env python3
"""Static IR drop of the whole die across both levels.

The top's sign-off analysis takes each partition as one instance, whose
power it draws at the middle of each of the partition's supply pins. Those
pins are the partition's own M6 straps, 171 um long, so the partition's
whole current runs along its straps to their middle. The partition's cells
draw theirs along every row instead.

This check puts the partition's cells and supply wires in each of the four
places of the top's routed DEF, so that the solver sees every cell of the
die where it lies, and judges the result:

  build  writes the flat DEF, the feed points and each instance's power
  judge  reads the solver's voltage files and gives each rail's worst drop,
         over the top's cells and over the partitions' cells
"""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

# Orientations of the partition and of the cells in it: N, FS, FN and S
# only, each a pair of mirrors (about the y axis, about the x axis).
FLIPS = {"N": (0, 0), "FN": (1, 0), "FS": (0, 1), "S": (1, 1)}
ORIENT = {flips: name for name, flips in FLIPS.items()}


def lef_sizes(paths):
    """SIZE of each MACRO in the LEF files, in microns."""
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def sections(path):
    """The DEF as a list of (name, header line, body lines), in order;
    lines outside a section have the name None."""
    out = []
    name, header, body = None, None, []
    section_names = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                     "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS"}
    for line in open(path):
        word = line.split(" ", 1)[0].strip()
        if name is None and word in section_names:
            out.append((None, None, body))
            name, header, body = word, line, []
        elif name is not None and line.startswith("END " + name):
            out.append((name, header, body))
            name, header, body = None, None, []
        else:
            body.append(line)
    if name is not None:
        sys.exit(f"flat_ir: {path}: section {name} has no end")
    out.append((None, None, body))
    return out


def section(parts, name):
    for part_name, _, body in parts:
        if part_name == name:
            return body
    sys.exit(f"flat_ir: no {name} section")


COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
SHAPE = re.compile(r"^\s*(?:NEW|\+ ROUTED) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) (.*?)\s*;?\s*$")
POINT = re.compile(r"^\( (-?\d+) (-?\d+) \)$")


class Place:
    """The transform of one partition copy: origin and mirrors, in DEF units."""

    def __init__(self, x, y, orient, width, height):
        if orient not in FLIPS:
            sys.exit(f"flat_ir: partition orientation {orient} is not handled")
        self.x, self.y = x, y
        self.fx, self.fy = FLIPS[orient]
        self.width, self.height = width, height

    def point(self, x, y):
        return (self.x + (self.width - x if self.fx else x),
                self.y + (self.height - y if self.fy else y))

    def box(self, x0, y0, x1, y1):
        ax, ay = self.point(x0, y0)
        bx, by = self.point(x1, y1)
        return min(ax, bx), min(ay, by)

    def orient(self, orient):
        if orient not in FLIPS:
            sys.exit(f"flat_ir: cell orientation {orient} is not handled")
        fx, fy = FLIPS[orient]
        return ORIENT[(fx ^ self.fx, fy ^ self.fy)]


def build(args):
    dbu = 1000
    sizes = lef_sizes(args.lef)
    if args.partition_master not in sizes:
        sys.exit(f"flat_ir: no SIZE for {args.partition_master} in the LEF files")
    width = round(sizes[args.partition_master][0] * dbu)
    height = round(sizes[args.partition_master][1] * dbu)

    top = sections(args.top_def)
    part = sections(args.partition_def)

    # Partition copies in the top
    places = {}
    top_components = []
    for line in section(top, "COMPONENTS"):
        match = COMPONENT.match(line)
        if not match:
            if line.strip():
                sys.exit(f"flat_ir: unparsed component line in the top: {line.strip()}")
            continue
        name, master, _, x, y, orient = match.groups()
        if master == args.partition_master:
            places[name] = Place(int(x), int(y), orient, width, height)
        if master != args.partition_master or args.keep_partitions:
            top_components.append(line)
    if len(places) != args.copies:
        sys.exit(f"flat_ir: {len(places)} copies of {args.partition_master} in the top, "
                 f"expected {args.copies}")

    # Vias: the partition's own get a prefix, since both levels name theirs
    # from their parameters.
    part_vias = section(part, "VIAS")
    via_names = set()
    renamed_vias = []
    for line in part_vias:
        match = re.match(r"^(\s*- )(\S+)(.*)$", line)
        if match:
            via_names.add(match.group(2))
            line = f"{match.group(1)}P_{match.group(2)}{match.group(3)}\n"
        renamed_vias.append(line)
    top_vias = section(top, "VIAS")
    via_count = sum(1 for line in top_vias + renamed_vias if line.lstrip().startswith("- "))

    # Partition cells, four times
    part_components = []
    for line in section(part, "COMPONENTS"):
        match = COMPONENT.match(line)
        if not match:
            if line.strip():
                sys.exit(f"flat_ir: unparsed component line in the partition: {line.strip()}")
            continue
        part_components.append(match.groups())
    flat_components = list(top_components)
    for copy, place in ([] if args.keep_partitions else sorted(places.items())):
        for name, master, status, x, y, orient in part_components:
            if master not in sizes:
                sys.exit(f"flat_ir: no SIZE for {master} in the LEF files")
            w = round(sizes[master][0] * dbu)
            h = round(sizes[master][1] * dbu)
            x, y = int(x), int(y)
            nx, ny = place.box(x, y, x + w, y + h)
            flat_components.append(
                f"    - {copy}/{name} {master} + {status} ( {nx} {ny} ) {place.orient(orient)} ;\n")

    # Supply wires: the partition's, moved into each place, join the top's.
    def supply_routes(parts, label):
        routes = {}
        net = None
        for line in section(parts, "SPECIALNETS"):
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                routes[net] = []
                continue
            if not stripped:
                continue
            match = SHAPE.match(line)
            if not match:
                sys.exit(f"flat_ir: unparsed supply line in the {label}: {stripped}")
            routes[net].append(match.groups())
        return routes

    top_routes = supply_routes(top, "top")
    part_routes = supply_routes(part, "partition")
    nets = sorted(top_routes)
    if set(part_routes) != set(nets):
        sys.exit(f"flat_ir: supply nets differ: top {nets}, partition {sorted(part_routes)}")

    def route_lines(routes, place, prefix):
        lines = []
        for layer, width_, shape, x, y, rest in routes:
            x, y = int(x), int(y)
            if place:
                x, y = place.point(x, y)
            rest = rest.strip()
            point = POINT.match(rest)
            if point:
                x2, y2 = int(point.group(1)), int(point.group(2))
                if place:
                    x2, y2 = place.point(x2, y2)
                end = f"( {x2} {y2} )"
            elif re.match(r"^\S+$", rest):
                end = f"P_{rest}" if (prefix and rest in via_names) else rest
            else:
                sys.exit(f"flat_ir: unparsed route end: {rest}")
            lines.append(f"      NEW {layer} {width_} + SHAPE {shape} ( {x} {y} ) {end}\n")
        return lines

    with open(args.out, "w") as out:
        out.write("# Generated by checks/flat_ir.py from the routed DEFs of both levels:\n")
        out.write("# the partition's cells and supply wires in each of its places.\n")
        for line in top[0][2]:
            out.write(line)
        out.write(f"VIAS {via_count} ;\n")
        out.writelines(top_vias)
        out.writelines(renamed_vias)
        out.write("END VIAS\n")
        out.write(f"COMPONENTS {len(flat_components)} ;\n")
        out.writelines(flat_components)
        out.write("END COMPONENTS\n")
        out.write(f"SPECIALNETS {len(nets)} ;\n")
        for net in nets:
            use = "GROUND" if net.upper().startswith("VSS") else "POWER"
            lines = route_lines(top_routes[net], None, False)
            for copy, place in ([] if args.keep_partitions else sorted(places.items())):
                lines += route_lines(part_routes[net], place, True)
            lines[0] = lines[0].replace("      NEW ", "      + ROUTED ", 1)
            out.write(f"    - {net} ( * {net} ) + USE {use}\n")
            out.writelines(lines)
            out.write("      ;\n")
        out.write("END SPECIALNETS\n")
        out.write("END DESIGN\n")

    # Feed points, as the top's sign-off configuration gives them
    sources = tomllib.load(open(args.bumps, "rb"))["power"]["sources"]
    for net, points in sources.items():
        volts = 0.0 if net.upper().startswith("VSS") else args.supply
        with open(Path(args.out).with_name(f"{net}.vsrc"), "w") as vsrc:
            for _, x, y in points:
                vsrc.write(f"{x}, {y}, {args.source_size}, {volts}\n")

    # Instance powers: the top's from its sign-off run, each copy's cells
    # from the partition's own run, the partitions themselves left out.
    def powers(path):
        table = {}
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                table[row["instance"].replace("\\", "")] = float(row["total_w"]) * args.power_scale
        return table

    # The reports name cells without the DEF's escapes.
    top_power = powers(args.top_power)
    part_power = powers(args.partition_power)
    top_names = [COMPONENT.match(line).group(1) for line in top_components]
    part_names = [name for name, *_ in part_components]
    for label, names, table in (("top", top_names, top_power), ("partition", part_names, part_power)):
        missing = [name for name in names if name.replace("\\", "") not in table]
        if missing:
            sys.exit(f"flat_ir: {len(missing)} {label} cells have no power, e.g. {missing[:3]}")
    total_top = total_part = 0.0
    with open(Path(args.out).with_name("power.tcl"), "w") as tcl:
        tcl.write("# Generated by checks/flat_ir.py from the two levels' power reports\n")
        for name in top_names:
            watts = top_power[name.replace("\\", "")]
            if name in places:
                watts = args.partition_mw / 1000.0
            if watts > 0:
                tcl.write(f"set_pdnsim_inst_power -inst {{{name}}} -power {watts:.6e}\n")
            total_top += watts
        for copy in ([] if args.keep_partitions else sorted(places)):
            for name in part_names:
                watts = part_power[name.replace("\\", "")]
                if watts > 0:
                    tcl.write(f"set_pdnsim_inst_power -inst {{{copy}/{name}}} -power {watts:.6e}\n")
                total_part += watts
    print(f"flat DEF: {len(flat_components)} cells, {len(places)} partition copies, "
          f"{via_count} vias")
    print(f"power: top cells {total_top * 1e3:.1f} mW, partition cells "
          f"{total_part * 1e3:.1f} mW ({total_part * 1e3 / len(places):.1f} mW a copy)")


def judge(args):
    missed = 0
    rows = []
    for spec in args.rail:
        net, volts = spec.split("=")
        volts = float(volts)
        path = Path(args.dir) / f"{net}.voltage.csv"
        if not path.is_file():
            sys.exit(f"flat_ir: {path} is missing")
        worst = {"top": (0.0, None), "partition": (0.0, None)}
        count = 0
        with open(path) as handle:
            for row in csv.DictReader(handle):
                count += 1
                volt = float(row["Voltage"])
                drop = volts - volt if volts > 0 else volt
                level = "partition" if re.match(r"^u_tp\d/", row["Instance"]) else "top"
                if drop > worst[level][0]:
                    worst[level] = (drop, row)
        if count == 0:
            sys.exit(f"flat_ir: {path} has no rows")
        supply = args.supply
        for level, limit in (("top", args.top_limit), ("partition", args.total_limit)):
            drop, row = worst[level]
            if row is None:
                sys.exit(f"flat_ir: {path} has no {level} cell")
            pct = 100.0 * drop / supply
            verdict = "PASS" if pct <= limit else "FAIL"
            missed += verdict == "FAIL"
            where = f"{row['Instance']} ({float(row['X location']):.2f}, {float(row['Y location']):.2f})"
            rows.append((net, level, f"{drop * 1e3:.2f} mV", f"{pct:.2f} %", f"{limit} %", verdict, where))
    fmt = "{:<5} {:<10} {:>9} {:>7} {:>6}  {:<5} {}"
    print(fmt.format("rail", "cells", "drop", "share", "limit", "", "worst at"))
    for row in rows:
        print(fmt.format(*row))
    print(f"flat IR drop: {'FAIL' if missed else 'PASS'}, {missed} of {len(rows)} figures missed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)
    b = sub.add_parser("build")
    b.add_argument("--top-def", required=True)
    b.add_argument("--partition-def", required=True)
    b.add_argument("--partition-master", default="mau_tp")
    b.add_argument("--copies", type=int, default=4)
    b.add_argument("--lef", nargs="+", required=True)
    b.add_argument("--bumps", required=True)
    b.add_argument("--source-size", type=float, default=1.6)
    b.add_argument("--supply", type=float, required=True)
    b.add_argument("--keep-partitions", action="store_true",
                   help="the top alone, each partition one instance drawing --partition-mw")
    b.add_argument("--partition-mw", type=float, default=0.0)
    b.add_argument("--power-scale", type=float, default=1.0,
                   help="every cell's power times this, for the check's fault run")
    b.add_argument("--top-power", required=True)
    b.add_argument("--partition-power", required=True)
    b.add_argument("--out", required=True)
    j = sub.add_parser("judge")
    j.add_argument("--dir", required=True)
    j.add_argument("--rail", nargs="+", required=True, help="NET=VOLTS, 0 for ground")
    j.add_argument("--supply", type=float, required=True)
    j.add_argument("--top-limit", type=float, required=True)
    j.add_argument("--total-limit", type=float, required=True)
    args = parser.parse_args()
    if args.command == "build":
        build(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
