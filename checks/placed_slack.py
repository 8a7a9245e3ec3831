#!/usr/bin/env python3
# ============================================================================
# placed_slack.py : worst setup slack of a placed level
# ============================================================================

import re
import sys

# Usage: placed_slack.py REPORT [REPORT ...]
# Each report opens with "worst slack max VALUE" and "tns max VALUE" (ps).
# Exits 1 on negative slack, 2 when a report or its lines are missing.

status = 0
for path in sys.argv[1:]:
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL  {path}: {error}")
        status = max(status, 2)
        continue

    worst = re.search(r"^worst slack max\s+(-?[0-9.]+)\s*$", text, re.MULTILINE)
    total = re.search(r"^tns max\s+(-?[0-9.]+)\s*$", text, re.MULTILINE)
    if not worst or not total:
        print(f"FAIL  {path}: no 'worst slack max' or 'tns max' line")
        status = max(status, 2)
        continue

    wns = float(worst.group(1))
    tns = float(total.group(1))
    verdict = "PASS" if wns >= 0.0 else "FAIL"
    print(f"{verdict}  {path}: WNS {wns:.1f} ps, TNS {tns:.1f} ps")
    if wns < 0.0:
        status = max(status, 1)

sys.exit(status)
