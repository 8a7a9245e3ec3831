#!/usr/bin/env python3
# ============================================================================
# pending_items.py : items of a project check against signoff/pending
# ============================================================================

import argparse
import re
import sys

# Usage: pending_items.py --step STEP [--pending FILE] [STAGE=]ROWS ...
# Each ROWS file holds tab-separated rows of level, item, value, limit and
# PASS or FAIL. An item's key is STEP/LEVEL[/STAGE]/ITEM, with blanks in the
# item's name written as underscores. The last line is "STEP: VERDICT, ...".
# Exits 0 when every item passes and no row of STEP/ is left over, 3 when
# every miss is listed, and 1 otherwise.

parser = argparse.ArgumentParser()
parser.add_argument("--step", required=True)
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("rows", nargs="+")
arguments = parser.parse_args()
step = arguments.step

# ----------------------------------------------------------------------------
# Pending rows
# ----------------------------------------------------------------------------

listed = {}
problems = []
try:
    pending_lines = open(arguments.pending).read().splitlines()
except OSError as error:
    pending_lines = []
    problems.append(("FAIL", step, "", "", f"{arguments.pending}: {error}"))

for line in pending_lines:
    if not line.strip() or line.startswith("#"):
        continue
    key, reason = (line.split(None, 1) + [""])[:2]
    if key == step:
        problems.append(("FAIL", key, "", "", "a row for the whole check: list each miss under its own key"))
    elif key.startswith(step + "/"):
        if not reason.strip():
            problems.append(("FAIL", key, "", "", "listed without a figure or reason"))
        listed[key] = reason.strip()

# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

items = {}
for argument in arguments.rows:
    stage, _, path = argument.rpartition("=")
    try:
        rows = [row for row in open(path).read().splitlines() if row.strip()]
    except OSError:
        rows = []
    if not rows:
        problems.append(("FAIL", f"{step}/{path}", "no rows", "", "the check left no result"))
        continue

    for row in rows:
        fields = row.split("\t")
        if len(fields) != 5 or fields[4] not in ("PASS", "FAIL") or not fields[0] or not fields[1]:
            problems.append(("FAIL", f"{step}/{path}", "", "", f"unread row '{row}'"))
            continue
        level, name, value, limit, verdict = fields
        key = "/".join([step, level] + ([stage] if stage else []) + [re.sub(r"\s+", "_", name.strip())])
        if key in items:
            problems.append(("FAIL", key, value, limit, "judged twice"))
            continue
        items[key] = (value, limit, verdict)

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

table = []
for key, (value, limit, verdict) in items.items():
    if verdict == "PASS" and key in listed:
        table.append(("STALE", key, value, limit, "passes, so its row in signoff/pending must go"))
    elif verdict == "PASS":
        table.append(("PASS", key, value, limit, ""))
    elif key in listed:
        table.append(("OPEN", key, value, limit, "listed in signoff/pending"))
    else:
        table.append(("FAIL", key, value, limit, ""))
for key in listed:
    if key not in items:
        table.append(("STALE", key, "", "", "listed in signoff/pending, and no such item was judged"))
table += problems

row_format = "{:<6} {:<64} {:<40} {:<16} {}"
print(row_format.format("", "item", "value", "limit", "").rstrip())
for row in table:
    print(row_format.format(*row).rstrip())

counts = {word: sum(1 for row in table if row[0] == word) for word in ("PASS", "OPEN", "FAIL", "STALE")}
summary = ", ".join(f"{counts[word]} {word.lower()}" for word in ("PASS", "OPEN", "FAIL", "STALE") if counts[word])
if counts["FAIL"] or counts["STALE"]:
    print(f"{step}: FAIL, {summary}")
    sys.exit(1)
if counts["OPEN"]:
    print(f"{step}: OPEN, {summary}; every miss is listed in {arguments.pending}")
    sys.exit(3)
print(f"{step}: PASS, {summary}")
