#!/usr/bin/env python3
# ============================================================================
# sustained_table.py : sustained workload figures from testbench logs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PARTITIONS = 4

NUMBER = r"(-?\d+(?:\.\d+)?)"
FIGURE_START = {
    "bank_requests": "FIGURE bank_requests_per_clock",
    "lookups": "FIGURE partition_lookups_per_clock",
}
FIGURE = {
    "bank_requests": re.compile(r"^FIGURE bank_requests_per_clock " + NUMBER + "$"),
    "lookups": re.compile(r"^FIGURE partition_lookups_per_clock " + NUMBER + "$"),
}
ACCEPTED_START = re.compile(r"^INFO tp\d+ accepted ")
ACCEPTED = re.compile(r"^INFO tp(\d+) accepted " + NUMBER + r" lookups per clock over \d+ cycles of L0 hits$")

# The bench prints three decimals, so its lowest partition and its own
# figure may differ by rounding alone.
ROUNDING = 0.0005


class Run:
    def __init__(self, label, log, status):
        self.label = label
        self.log = log
        self.status = status
        self.figures = {}
        self.accepted = {}
        self.problems = []

    def fail(self, text):
        self.problems.append(f"{self.label}: {text}")


def read_log(run):
    """Fill the run's figures and partition rates from its log."""
    try:
        lines = Path(run.log).read_text(errors="replace").splitlines()
    except OSError as error:
        run.fail(f"{run.log}: {error.strerror}")
        return

    for number, line in enumerate(lines, 1):
        text = line.strip()
        if text.startswith("BENCH FAIL") or text.startswith("ERROR"):
            run.fail(f"line {number}: {text}")

        for name, start in FIGURE_START.items():
            if not text.startswith(start):
                continue
            match = FIGURE[name].match(text)
            if not match:
                run.fail(f"line {number}: not understood: {text}")
            elif name in run.figures:
                run.fail(f"line {number}: {start[7:]} printed twice")
            else:
                run.figures[name] = float(match.group(1))

        if ACCEPTED_START.match(text):
            match = ACCEPTED.match(text)
            if not match:
                run.fail(f"line {number}: not understood: {text}")
                continue
            partition = int(match.group(1))
            if partition >= PARTITIONS or partition in run.accepted:
                run.fail(f"line {number}: tp{partition} is outside the table or measured twice")
                continue
            run.accepted[partition] = float(match.group(2))

    last = next((line.strip() for line in reversed(lines) if line.strip()), "")
    if last != "BENCH PASS":
        run.fail(f"last line is not BENCH PASS: {last or 'empty log'}")


def judge(run, bank_requests_min, lookups_min):
    """The lowest partition, and every figure against its target."""
    if run.status is not None and run.status != 0:
        reason = " (time-out)" if run.status == 124 else ""
        run.fail(f"simulator exit {run.status}{reason}")

    missing = [partition for partition in range(PARTITIONS) if partition not in run.accepted]
    if missing:
        run.fail("no accepted lookups per clock for " + ", ".join(f"tp{partition}" for partition in missing))
    lowest = None
    if run.accepted:
        lowest = min(run.accepted, key=lambda partition: run.accepted[partition])

    for name in FIGURE_START:
        if name not in run.figures:
            run.fail(f"no line {FIGURE_START[name]}")

    if "bank_requests" in run.figures and run.figures["bank_requests"] < bank_requests_min:
        run.fail(f"bank_requests_per_clock {run.figures['bank_requests']:.3f}, target {bank_requests_min:g}")
    if lowest is not None and run.accepted[lowest] < lookups_min:
        run.fail(f"tp{lowest} accepted {run.accepted[lowest]:.3f} lookups per clock, target {lookups_min:g}")
    if lowest is not None and "lookups" in run.figures:
        if abs(run.figures["lookups"] - run.accepted[lowest]) > ROUNDING:
            run.fail(f"partition_lookups_per_clock {run.figures['lookups']:.3f} is not the lowest partition's "
                     f"{run.accepted[lowest]:.3f}")
    return lowest


def render(runs, lowest, bank_requests_min, lookups_min):
    def value(number):
        return "-" if number is None else f"{number:.3f}"

    layout = "{:<38}{:>10}" + "{:>12}" * len(runs)
    rows = ["Sustained workload, figures of each run against the target", ""]
    rows.append(layout.format("figure", "target", *(run.label for run in runs)))
    rows.append(layout.format("bank_requests_per_clock", f">= {bank_requests_min:g}",
                              *(value(run.figures.get("bank_requests")) for run in runs)))
    rows.append(layout.format("lowest partition lookups per clock", f">= {lookups_min:g}",
                              *(value(run.accepted.get(lowest[run.label])) for run in runs)))
    rows.append(layout.format("  lowest partition", "",
                              *("-" if lowest[run.label] is None else f"tp{lowest[run.label]}" for run in runs)))
    rows.append(layout.format("partition_lookups_per_clock (bench)", "",
                              *(value(run.figures.get("lookups")) for run in runs)))
    rows.append(layout.format("simulator exit", "0",
                              *("-" if run.status is None else str(run.status) for run in runs)))
    return "\n".join(rows) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "LOG", "STATUS"),
                        help="one testbench log and the simulator's exit code")
    parser.add_argument("--bank-requests-min", type=float, required=True)
    parser.add_argument("--lookups-min", type=float, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    runs = []
    for label, log, status in arguments.run:
        run = Run(label, log, int(status) if re.fullmatch(r"\d+", status) else None)
        if run.status is None:
            run.fail(f"simulator exit not understood: '{status}'")
        runs.append(run)

    lowest = {}
    for run in runs:
        read_log(run)
        lowest[run.label] = judge(run, arguments.bank_requests_min, arguments.lookups_min)

    problems = [problem for run in runs for problem in run.problems]
    text = render(runs, lowest, arguments.bank_requests_min, arguments.lookups_min)
    text += "".join(f"FAIL  {problem}\n" for problem in problems[:40])
    if len(problems) > 40:
        text += f"FAIL  and {len(problems) - 40} more\n"
    text += f"sustained workload: {'FAIL' if problems else 'PASS'}\n"
    Path(arguments.out).write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
