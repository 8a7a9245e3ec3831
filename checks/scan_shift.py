#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains traced from a stitched netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT_CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                  "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                  "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rd_out"}

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")

# Chains of a partition and their clocks, from the interface specification.
PARTITION_CHAINS = 8
RING_CHAIN = 7


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = []
        self.assigns = []


def tokens_of(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b" and all(digit in "01" for digit in digits):
        bits = digits.rjust(int(width), "0")[-int(width):]
        return [f"1'b{bit}" for bit in bits]
    if base in "dh" and digits.isalnum():
        number = int(digits, 16 if base == "h" else 10)
        return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
    return ["1'bx"] * int(width)


class Reader:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise TraceError("netlist ends early")
        if expected is not None and token != expected:
            raise TraceError(f"netlist: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        name = self.take()
        if "'" in name:
            return constant_bits(name)
        if self.peek() == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if name in module.buses:
            msb, lsb = module.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.take())
            while self.take() != ";":
                pass
            while True:
                keyword = self.take()
                if keyword == "endmodule":
                    break
                if keyword in ("input", "output", "inout", "wire"):
                    span = self.range() if self.peek() == "[" else None
                    while True:
                        name = self.take()
                        if span:
                            module.buses[name] = span
                        if keyword != "wire":
                            module.ports[name] = keyword
                        if self.take() == ";":
                            break
                elif keyword == "assign":
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    self.take(";")
                    module.assigns += list(zip(target, source))
                else:
                    name = self.take()
                    self.take("(")
                    pins = {}
                    while self.peek() != ")":
                        self.take(".")
                        pin = self.take()
                        self.take("(")
                        pins[pin] = self.expression(module)
                        self.take(")")
                        if self.peek() == ",":
                            self.take(",")
                    self.take(")")
                    self.take(";")
                    module.instances.append((keyword, name, pins))
            found[module.name] = module
        return found


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Level:
    """One module's nets, with the drivers and loads of every bit."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.aliases = defaultdict(list)
        for master, name, pins in module.instances:
            self.masters[name] = master
            bits = {}
            for pin, nets in pins.items():
                block = blocks.get(master)
                for offset, net in enumerate(nets):
                    if len(nets) == 1 and (block is None or pin not in block.buses):
                        pin_bit = pin
                    elif block is not None and pin in block.buses:
                        msb, lsb = block.buses[pin]
                        step = -1 if msb >= lsb else 1
                        pin_bit = f"{pin}[{msb + step * offset}]"
                    else:
                        pin_bit = f"{pin}[{len(nets) - 1 - offset}]"
                    bits[pin_bit] = net
                    if self.is_output(master, pin):
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
            self.pins[name] = bits
        for target, source in module.assigns:
            self.aliases[source].append(target)
            self.driver[target] = ("assign", source)

    def is_output(self, master, pin):
        block = self.blocks.get(master)
        if block is not None:
            return block.ports.get(pin) == "output"
        return pin in CELL_OUTPUTS or pin in MACRO_OUTPUTS

    def port_bits(self, name):
        if name in self.module.buses:
            msb, lsb = self.module.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def source_of(self, net, through_gates=False):
        """The input port behind a net, through buffers, inverters and,
        for clocks, clock gates, with the count of inversions."""
        inversions = 0
        for hop in range(256):
            base = net.split("[")[0]
            if self.module.ports.get(base) == "input":
                return net, inversions
            if net not in self.driver:
                return None, inversions
            name, pin = self.driver[net]
            if name == "assign":
                net = pin
                continue
            master = self.masters[name]
            if INVERTER.match(master):
                inversions += 1
                net = self.pins[name]["A"]
            elif BUFFER.match(master):
                net = self.pins[name]["A"]
            elif through_gates and CLOCK_GATE.match(master):
                net = self.pins[name]["CLK"]
            else:
                return None, inversions
        return None, inversions

    def chain_loads(self, net):
        """Scan inputs, partition scan inputs and scan outputs that a net
        reaches through buffers and inverters, with their inversions."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out[") and self.module.ports.get("scan_out") == "output":
                found.append(("port", net, inversions))
            for target in self.aliases.get(net, []):
                pending.append((target, inversions))
            for name, pin in self.loads.get(net, []):
                master = self.masters[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), inversions))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pins[name].get("Y")
                    if output is not None:
                        pending.append((output, inversions + bool(INVERTER.match(master))))
        return found


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def expected_domain(chain):
    return "ring_clk" if chain % PARTITION_CHAINS == RING_CHAIN else "core_clk"


def flop_domain(level, name):
    return level.source_of(level.pins[name]["CLK"], through_gates=True)[0]


def trace_chain(level, chain, partition_chains):
    """Flops, inversions and clock of chain 'chain' of one level."""
    start = f"scan_in[{chain}]"
    net = start
    length = 0
    inversions = 0
    segments = []
    members = set()
    domains = set()
    last = start
    for step in range(1 << 20):
        found = level.chain_loads(net)
        if not found:
            raise TraceError(f"chain {chain}: broken after {last}, no scan input or scan output follows")
        if len(found) > 1:
            names = ", ".join(str(item[1]) for item in found[:4])
            raise TraceError(f"chain {chain}: {last} feeds {len(found)} chain inputs ({names})")
        kind, target, hops = found[0]
        inversions += hops
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise TraceError(f"chain {chain}: ends at {target}")
            break
        if kind == "flop":
            if target in members:
                raise TraceError(f"chain {chain}: loops back to {target}")
            members.add(target)
            domains.add(flop_domain(level, target))
            length += 1
            inversions += 1
            last = target
            net = level.pins[target].get("QN")
            if net is None:
                raise TraceError(f"chain {chain}: {target} has no QN net")
            continue
        name, pin = target
        index = int(pin[len("scan_in["):-1])
        if index not in partition_chains:
            raise TraceError(f"chain {chain}: chain {index} of {name} was not traced")
        block_chain = partition_chains[index]
        length += block_chain["length"]
        inversions += block_chain["inversions"]
        domain = block_domain(level, name, block_chain["domain"])
        domains.add(domain)
        segments.append(f"{name}:{index}")
        last = f"{name}/scan_out[{index}]"
        net = level.pins[name].get(f"scan_out[{index}]")
        if net is None:
            raise TraceError(f"chain {chain}: {name} scan_out[{index}] is unconnected")
    else:
        raise TraceError(f"chain {chain}: no end found")

    if len(domains) != 1 or None in domains:
        raise TraceError(f"chain {chain}: clocks {sorted(str(domain) for domain in domains)}")
    domain = domains.pop()
    if domain != expected_domain(chain):
        raise TraceError(f"chain {chain}: in {domain}, expected {expected_domain(chain)}")
    return {"chain": chain, "length": length, "inversions": inversions, "domain": domain,
            "segments": segments, "members": members}


def block_domain(level, name, clock_pin):
    return level.source_of(level.pins[name][clock_pin], through_gates=True)[0]


def check_controls(level, gates):
    """Scan enables, clock gate test enables and partition control pins."""
    problems = []
    for name, master in level.masters.items():
        if PLAIN_FLOP.match(master):
            problems.append(f"{name} ({master}) is not a scan flop")
        elif SCAN_FLOP.match(master):
            port, inversions = level.source_of(level.pins[name]["SE"])
            if port != "scan_en" or inversions % 2:
                problems.append(f"{name}: SE from {port} with {inversions} inversions")
        elif CLOCK_GATE.match(master):
            port, inversions = level.source_of(level.pins[name]["SE"])
            if port != "test_mode" or inversions % 2:
                problems.append(f"{name}: clock gate SE from {port} with {inversions} inversions")
            gates.append(name)
        elif master in level.blocks:
            for pin in ("core_clk", "ring_clk", "scan_en", "test_mode"):
                port, inversions = level.source_of(level.pins[name][pin], through_gates=pin.endswith("clk"))
                if port != pin or inversions % 2:
                    problems.append(f"{name}.{pin} from {port} with {inversions} inversions")
    return problems


def trace_level(modules, top, blocks):
    """Every chain of one level. At the top, each partition's chains are
    traced in the partition's own netlist and added where it is placed."""
    level = Level(modules[top], blocks)
    block_names = [name for name, master in level.masters.items() if master in blocks]
    inner = None
    partition_chains = {}
    problems = []
    if block_names:
        inner = trace_level(blocks, next(iter(blocks)), {})
        partition_chains = {entry["chain"]: entry for entry in inner["chains"]}
        problems += [f"{inner['top']}: {problem}" for problem in inner["problems"]]

    if "scan_in" not in level.module.buses:
        raise TraceError(f"{top}: no scan_in bus")
    msb, lsb = level.module.buses["scan_in"]
    chains = []
    for chain in range(min(msb, lsb), max(msb, lsb) + 1):
        try:
            chains.append(trace_chain(level, chain, partition_chains))
        except TraceError as error:
            problems.append(str(error))

    gates = []
    problems += check_controls(level, gates)

    scan_flops = {name for name, master in level.masters.items() if SCAN_FLOP.match(master)}
    chained = set()
    for entry in chains:
        overlap = chained & entry["members"]
        if overlap:
            problems.append(f"chain {entry['chain']}: shares {len(overlap)} flops with another chain")
        chained |= entry["members"]
    if not problems and chained != scan_flops:
        problems.append(f"{len(scan_flops - chained)} scan flops are on no chain")
    return {"top": top, "chains": chains, "problems": problems, "gates": gates,
            "blocks": block_names, "flops": len(scan_flops), "inner": inner}


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def sv_path(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def write_include(result, partition, path):
    chains = result["chains"]
    lines = [f"// Generated by checks/scan_shift.py from the {result['top']} netlist.", ""]
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append(f"localparam int LENGTH [CHAINS] = {sv_list(entry['length'] for entry in chains)};")
    lines.append(f"localparam bit INVERT [CHAINS] = {sv_list(entry['inversions'] % 2 for entry in chains)};")
    lines.append(f"localparam bit RING [CHAINS] = {sv_list(int(entry['domain'] == 'ring_clk') for entry in chains)};")

    gates = [(sv_path(name),) for name in result["gates"]]
    if partition:
        for block in result["blocks"]:
            gates += [(sv_path(block), sv_path(name)) for name in partition["gates"]]
    lines.append(f"localparam int GATES = {len(gates)};")
    lines.append("")
    lines.append("wire [GATES-1:0] gate_input;")
    lines.append("wire [GATES-1:0] gate_output;")
    for index, path_parts in enumerate(gates):
        scope = "dut." + ".".join(path_parts)
        lines.append(f"assign gate_input[{index}] = {scope}.CLK;")
        lines.append(f"assign gate_output[{index}] = {scope}.GCLK;")
    Path(path).write_text("\n".join(lines) + "\n")


def log_lengths(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^scan chain (\d+): (\w+), (\d+) flops$", line)
        if match:
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return lengths


def command_trace(arguments):
    modules = Reader(Path(arguments.netlist).read_text()).modules()
    blocks = {}
    if arguments.partition:
        blocks = Reader(Path(arguments.partition).read_text()).modules()
    if arguments.top not in modules:
        raise TraceError(f"{arguments.netlist}: no module {arguments.top}")
    result = trace_level(modules, arguments.top, blocks)
    partition = result["inner"]

    if arguments.log:
        logged = log_lengths(arguments.log)
        own = {entry["chain"]: entry for entry in result["chains"] if not entry["segments"]}
        if not logged:
            result["problems"].append(f"{arguments.log}: no 'scan chain' lines")
        for chain, (domain, length) in sorted(logged.items()):
            entry = own.get(chain)
            if entry is None or entry["length"] != length or entry["domain"] != domain:
                traced = f"{entry['domain']}, {entry['length']}" if entry else "not traced"
                result["problems"].append(f"chain {chain}: placement log {domain}, {length}; netlist {traced}")

    print(f"{result['top']}: {len(result['chains'])} chains, {result['flops']} scan flops, "
          f"{len(result['gates'])} clock gates")
    print(f"{'chain':>5}  {'clock':<9} {'length':>6}  {'parity':<8} path")
    for entry in result["chains"]:
        parity = "inverts" if entry["inversions"] % 2 else "same"
        path = " ".join(entry["segments"]) or "own flops"
        print(f"{entry['chain']:>5}  {entry['domain']:<9} {entry['length']:>6}  {parity:<8} {path}")
    for problem in result["problems"]:
        print(f"FAIL  {problem}")
    if result["problems"]:
        return 1
    write_include(result, partition, arguments.include)
    return 0


def command_break(arguments):
    """Ties the scan input of the middle flop of one chain low."""
    text = Path(arguments.netlist).read_text()
    modules = Reader(text).modules()
    level = Level(modules[arguments.top], {})
    entry = trace_chain(level, arguments.chain, {})
    order = []
    net = f"scan_in[{arguments.chain}]"
    while len(order) < entry["length"]:
        kind, name, hops = level.chain_loads(net)[0]
        order.append(name)
        net = level.pins[name]["QN"]
    victim = order[len(order) // 2]
    escaped = re.escape(sv_path(victim))
    pattern = re.compile(r"(\s" + escaped + r"\s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        raise TraceError(f"{victim}: scan input not found in the text")
    Path(arguments.out).write_text(text)
    print(f"chain {arguments.chain}: SI of {victim} (flop {len(order) // 2 + 1} of {len(order)}) tied low")
    return 0


def command_cells(arguments):
    """The kit's cell models, renamed for the LVT and SLVT cells."""
    kit = Path(arguments.kit)
    parts = []
    delayed = 0
    for flavour in ("L", "SL"):
        for name in KIT_CELL_FILES:
            text = (kit / name).read_text()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            if arguments.output_delay:
                text, count = re.subn(r"^(\s*)buf \((QN|Q), (int_fwire_IQN?)\);",
                                      rf"\1buf #({arguments.output_delay}) (\2, \3);", text, flags=re.M)
                delayed += count
            parts.append(f"// {name}, {flavour}\n{text}")
    if arguments.output_delay and not re.search(r"buf #\S+ \(QN, ", "".join(parts)):
        raise TraceError("no flop output found to delay in the cell models")
    Path(arguments.out).write_text("\n".join(parts))
    print(f"cell models: {delayed} flop and latch outputs delayed by {arguments.output_delay or 0} ns")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--netlist", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--partition")
    trace.add_argument("--log")
    trace.add_argument("--include", required=True)
    fault = commands.add_parser("break")
    fault.add_argument("--netlist", required=True)
    fault.add_argument("--top", required=True)
    fault.add_argument("--chain", type=int, required=True)
    fault.add_argument("--out", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("--kit", required=True)
    cells.add_argument("--output-delay")
    cells.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return {"trace": command_trace, "break": command_break, "cells": command_cells}[arguments.command](arguments)
    except (TraceError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
