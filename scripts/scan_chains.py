#!/usr/bin/env python3
"""Scan chains traced through a routed netlist, for the shift bench."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF([HL])x")
REPEATER = re.compile(r"^(BUF|INV|HB)")
SEARCH_DEPTH = 16


class Module:
    """Cells of one netlist module, with the loads of each net."""

    def __init__(self, name, text):
        self.name = name
        self.widths = {}
        self.cells = {}
        self.loads = defaultdict(list)
        for _, rng, names in re.findall(r"\b(input|output|inout|wire)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);", text):
            for net in names.split(","):
                if rng:
                    high, low = (int(value) for value in re.findall(r"\d+", rng))
                    self.widths[clean(net)] = (high, low)
        self.aliases = {}
        for left, right in re.findall(r"\bassign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", text):
            left, right = self.expand(left), self.expand(right)
            if len(left) != len(right):
                raise SystemExit(f"scan chains: FAIL cannot read the assign to {left[0]} in {name}")
            self.aliases.update(zip(left, right))
        for statement in text.split(";")[1:]:
            words = statement.split(None, 2)
            if len(words) < 3 or words[0] in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            cell = words[0]
            instance, connections = split_instance(words[1] + " " + words[2])
            pins = {}
            for pin, expression in connections:
                nets = [self.net(net) for net in self.expand(expression)]
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            self.cells[instance] = (cell, pins)
            for pin, net in pins.items():
                self.loads[net].append((instance, pin))

    def net(self, name):
        """Return the net that an assign makes a name stand for."""
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def expand(self, expression):
        """Return the bit nets of a connection, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            nets = []
            for part in split_top(expression[1:-1]):
                nets += self.expand(part)
            return nets
        match = re.fullmatch(r"(\\\S+|[\w$]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
        if match:
            base, high, low = clean(match.group(1)), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
        name = clean(expression)
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def clean(name):
    """Drop the escape of a Verilog name and join a bit select."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def split_top(text):
    """Split a list at the commas outside braces and parentheses."""
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def split_instance(text):
    """Return an instance's name and its pin connections."""
    match = re.match(r"\s*(\\\S+|[\w$]+)\s*\((.*)\)\s*$", text, flags=re.S)
    if not match:
        raise SystemExit(f"scan chains: FAIL cannot read the statement {text[:80]!r}")
    connections = []
    for part in split_top(match.group(2)):
        pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", part, flags=re.S)
        if not pin:
            raise SystemExit(f"scan chains: FAIL cannot read the connection {part[:80]!r}")
        if pin.group(2).strip():
            connections.append((pin.group(1), pin.group(2)))
    return clean(match.group(1)), connections


def read_modules(paths):
    """Read every module of the netlist files."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, flags=re.S):
            modules[name] = Module(name, body)
    return modules


def next_stop(module, net, end, blocks):
    """Find the one chain element that a net reaches past repeaters."""
    found = []
    frontier = [(net, 0)]
    for _ in range(SEARCH_DEPTH):
        wider = []
        for candidate, inversions in frontier:
            if candidate == end:
                found.append(("end", None, inversions))
                continue
            for instance, pin in module.loads[candidate]:
                cell, pins = module.cells[instance]
                if pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", instance, inversions))
                elif cell in blocks and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), inversions))
                elif pin == "A" and REPEATER.match(cell) and "Y" in pins:
                    wider.append((pins["Y"], inversions + cell.startswith("INV")))
        if found:
            break
        frontier = wider
    if len(found) != 1:
        return None
    return found[0]


def trace(module, start, end, blocks):
    """Follow one chain from a start net to an end net.

    Return its steps: ("flop", edge) for a scan flop, ("inv",) for an
    inverter on the way, and the steps of each block chain that it passes.
    """
    steps = []
    net = start
    while True:
        stop = next_stop(module, net, end, blocks)
        if stop is None:
            return None, f"breaks or forks after {sum(step[0] == 'flop' for step in steps)} flops"
        kind, target, inversions = stop
        steps += [("inv",)] * inversions
        if kind == "end":
            return steps, None
        if kind == "flop":
            cell, pins = module.cells[target]
            steps.append(("flop", "rise" if SCAN_FLOP.match(cell).group(1) == "H" else "fall"))
            net = pins["QN"]
        else:
            instance, pin = target
            cell, pins = module.cells[instance]
            index = pin[len("scan_in"):]
            steps += blocks[cell][int(index[1:-1])]
            net = pins.get(f"scan_out{index}")
            if net is None:
                return None, f"{instance} has no scan_out{index}"


def latency(steps):
    """Return the cycles from a bit driven a quarter period after a rising edge
    to the sample three quarters of a period after a later rising edge."""
    time = 1
    for step in steps:
        if step[0] != "flop":
            continue
        phase = 0 if step[1] == "rise" else 2
        time += 1
        while time % 4 != phase:
            time += 1
    return max(0, -(-(time - 3) // 4))


def chains_of(module, count, blocks):
    """Trace every chain of a module, failing on a break."""
    chains = []
    for index in range(count):
        steps, fault = trace(module, module.net(f"scan_in[{index}]"), module.net(f"scan_out[{index}]"), blocks)
        if fault:
            raise SystemExit(f"scan chains: FAIL {module.name} chain {index} {fault}")
        chains.append(steps)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module to trace")
    parser.add_argument("--chains", type=int, required=True, help="chains of that module")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "CHAINS"),
                        help="a hardened block inside it, traced first")
    parser.add_argument("--header", required=True, help="SystemVerilog include to write")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    modules = read_modules(args.netlists)
    for name in [args.top] + [block for block, _ in args.block]:
        if name not in modules:
            raise SystemExit(f"scan chains: FAIL no module {name} in {' '.join(args.netlists)}")

    # Trace the blocks, then the top through them
    blocks = {}
    for name, count in args.block:
        blocks[name] = chains_of(modules[name], int(count), {})
        lengths = [sum(step[0] == "flop" for step in steps) for steps in blocks[name]]
        print(f"scan chains: {name} chains hold {lengths} flops")
    top = modules[args.top]
    chains = chains_of(top, args.chains, blocks)

    # Check that the chains reach every scan flop
    placed = sum(1 for cell, _ in top.cells.values() if SCAN_FLOP.match(cell))
    for name, block_chains in blocks.items():
        copies = sum(1 for cell, _ in top.cells.values() if cell == name)
        own = sum(1 for cell, _ in modules[name].cells.values() if SCAN_FLOP.match(cell))
        reached = sum(sum(step[0] == "flop" for step in steps) for steps in block_chains)
        if reached != own:
            raise SystemExit(f"scan chains: FAIL {name} chains hold {reached} of {own} scan flops")
        placed += copies * own
    reached = sum(sum(step[0] == "flop" for step in steps) for steps in chains)
    if reached != placed:
        raise SystemExit(f"scan chains: FAIL {args.top} chains hold {reached} of {placed} scan flops")

    # Write the bench's figures
    latencies = []
    inverts = []
    for index, steps in enumerate(chains):
        flops = sum(step[0] == "flop" for step in steps)
        falling = sum(step[0] == "flop" and step[1] == "fall" for step in steps)
        inverters = sum(step[0] == "inv" for step in steps)
        latencies.append(latency(steps))
        inverts.append((flops + inverters) % 2)
        print(f"scan chains: {args.top} chain {index}: {flops} flops ({falling} on the falling edge), "
              f"{inverters} inverters, {latencies[-1]} cycles, {'inverting' if inverts[-1] else 'not inverting'}")
    with open(args.header, "w") as handle:
        handle.write(f"// Written by scripts/scan_chains.py from {' '.join(args.netlists)}\n")
        handle.write(f"localparam int SCAN_CHAINS = {args.chains};\n")
        handle.write(f"localparam int SCAN_LATENCY [SCAN_CHAINS] = '{{{', '.join(str(value) for value in latencies)}}};\n")
        handle.write(f"localparam bit SCAN_INVERT [SCAN_CHAINS] = '{{{', '.join(str(value) for value in inverts)}}};\n")
    print(f"scan chains: {reached} scan flops in {args.chains} chains, figures in {args.header}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
