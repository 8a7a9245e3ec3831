#!/usr/bin/env python3
# ============================================================================
# fold_gate_copies.py : clock gate copies folded onto their originals
# ============================================================================

import argparse
import re
import sys

# The tree builder names a copy clone_N_ followed by the original's name
# with every character other than a letter, digit or underscore made "_".
# Folding is only a step towards the proof: the folded netlist is proved
# against the routed one, so a copy that is folded wrongly fails there.

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--damage", action="store_true",
                    help="write the netlist with its first copy on another gate's enable, unfolded")
arguments = parser.parse_args()
text = open(arguments.netlist).read()

gate_pattern = re.compile(r"^[ \t]*(ICG\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
plain_name = re.compile(r"^[A-Za-z_]\w*$")

# ----------------------------------------------------------------------------
# Gates and copies
# ----------------------------------------------------------------------------

gates = []
for match in gate_pattern.finditer(text):
    name = match.group(2).lstrip("\\")
    pins = dict(pin_pattern.findall(match.group(3)))
    if "GCLK" not in pins or "ENA" not in pins:
        sys.exit(f"fold_gate_copies: gate {name} lacks a GCLK or ENA connection")
    copy = re.match(r"clone_\d+_(.+)$", name)
    base = copy.group(1) if copy else re.sub(r"\W", "_", name)
    gates.append({"span": match.span(), "name": name, "base": base, "copy": bool(copy), "pins": pins})

originals = {gate["base"]: gate for gate in gates if not gate["copy"]}
copies = [gate for gate in gates if gate["copy"]]

# ----------------------------------------------------------------------------
# Damaged netlist
# ----------------------------------------------------------------------------

if arguments.damage:
    if not copies:
        sys.exit("fold_gate_copies: the netlist has no gate copy to damage")
    victim = copies[0]
    donor = next((gate for gate in gates if gate["base"] != victim["base"]), None)
    if donor is None:
        sys.exit("fold_gate_copies: no other gate gives an enable")
    start, end = victim["span"]
    enable = victim["pins"]["ENA"]
    body = re.sub(rf"\.ENA\(\s*{re.escape(enable)}\s*\)", f".ENA({donor['pins']['ENA']})", text[start:end])
    open(arguments.output, "w").write(text[:start] + body + text[end:])
    print(f"fold_gate_copies: {victim['name']} takes enable {donor['pins']['ENA']} of {donor['name']} "
          f"in place of {enable}")
    sys.exit(0)

# ----------------------------------------------------------------------------
# Netlist without the copies
# ----------------------------------------------------------------------------

ports = set(re.findall(r"^\s*(?:input|output|inout)\b[^;]*?(\w+)\s*;", text, re.M))
renames = {}
for gate in copies:
    net = gate["pins"]["GCLK"]
    if gate["base"] not in originals:
        sys.exit(f"fold_gate_copies: copy {gate['name']} has no original gate")
    if not plain_name.match(net) or net in ports:
        sys.exit(f"fold_gate_copies: copy {gate['name']} drives {net}, which cannot be folded")
    renames[net] = originals[gate["base"]]["pins"]["GCLK"]

for gate in sorted(copies, key=lambda gate: gate["span"], reverse=True):
    start, end = gate["span"]
    text = text[:start] + text[end:]
if renames:
    nets = "|".join(re.escape(net) for net in renames)
    declaration = re.compile(rf"^\s*wire\s+({nets})\s*;\s*\n", re.M)
    declared = len(declaration.findall(text))
    if declared != len(renames):
        sys.exit(f"fold_gate_copies: {len(renames) - declared} copy outputs are not declared as wires")
    text = declaration.sub("", text)
    text = re.sub(rf"(?<![\w$\\])({nets})(?![\w$])", lambda found: renames[found.group(1)], text)
open(arguments.output, "w").write(text)

print(f"fold_gate_copies: {len(copies)} copies folded onto {len({gate['base'] for gate in copies})} "
      f"of {len(originals)} clock gates")
