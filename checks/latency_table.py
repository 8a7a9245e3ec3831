#!/usr/bin/env python3
# ============================================================================
# latency_table.py : bank hit latency table from a testbench log
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PARTITIONS = 4
BANKS = 8

MEASURE_START = "INFO bank hit latency tp"
MEASURE = re.compile(r"^INFO bank hit latency tp(\d+) bank (\d+) lane (\d+): (-?\d+) cycles$")


def read_log(path, lanes):
    """Latencies by (partition, bank, lane), the problems found and the
    testbench's own error lines."""
    found = {}
    problems = []
    errors = []
    lines = Path(path).read_text(errors="replace").splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("BENCH FAIL") or text.startswith("ERROR"):
            errors.append(f"line {number}: {text}")
        if not text.startswith(MEASURE_START):
            continue
        match = MEASURE.match(text)
        if not match:
            problems.append(f"line {number}: not understood: {text}")
            continue
        partition, bank, lane, cycles = (int(field) for field in match.groups())
        if partition >= PARTITIONS or bank >= BANKS or lane >= lanes:
            problems.append(f"line {number}: tp{partition} bank {bank} lane {lane} is outside the table")
            continue
        key = (partition, bank, lane)
        if key in found:
            problems.append(f"line {number}: tp{partition} bank {bank} lane {lane} measured twice")
        found[key] = cycles

    last = next((line.strip() for line in reversed(lines) if line.strip()), "")
    if last != "BENCH PASS":
        problems.insert(0, f"last line is not BENCH PASS: {last or 'empty log'}")
    return found, problems, errors


def build_table(found, lanes, limit, problems):
    """Largest latency over the lanes of every partition and bank."""
    table = {}
    for partition in range(PARTITIONS):
        for bank in range(BANKS):
            values = [found[(partition, bank, lane)] for lane in range(lanes) if (partition, bank, lane) in found]
            if len(values) < lanes:
                missing = [lane for lane in range(lanes) if (partition, bank, lane) not in found]
                problems.append(f"tp{partition} bank {bank}: no measurement for lanes {missing}")
            if not values:
                continue
            table[(partition, bank)] = max(values)
            if max(values) > limit:
                problems.append(f"tp{partition} bank {bank}: {max(values)} cycles, limit {limit}")
    return table


def render(table, lanes, limit):
    rows = [f"Bank hit latency in core cycles, largest over lanes 0 to {lanes - 1}, limit {limit}", ""]
    rows.append("       " + "".join(f"{'bank' + str(bank):>7}" for bank in range(BANKS)))
    for partition in range(PARTITIONS):
        cells = "".join(f"{table.get((partition, bank), '-'):>7}" for bank in range(BANKS))
        rows.append(f"tp{partition:<5}{cells}")
    if table:
        rows.append("")
        rows.append(f"largest {max(table.values())} cycles over {len(table)} of {PARTITIONS * BANKS} pairs")
    return "\n".join(rows) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit code of the simulator")
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    problems = []
    if arguments.status != 0:
        reason = " (time-out)" if arguments.status == 124 else ""
        problems.append(f"simulator exit {arguments.status}{reason}")
    try:
        found, log_problems, errors = read_log(arguments.log, arguments.lanes)
    except OSError as error:
        found, log_problems, errors = {}, [f"{arguments.log}: {error.strerror}"], []
    problems += log_problems
    table = build_table(found, arguments.lanes, arguments.limit, problems)
    problems += errors

    text = render(table, arguments.lanes, arguments.limit)
    text += "".join(f"FAIL  {problem}\n" for problem in problems[:40])
    if len(problems) > 40:
        text += f"FAIL  and {len(problems) - 40} more\n"
    text += f"bank hit latency: {'FAIL' if problems else 'PASS'}\n"
    Path(arguments.out).write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
