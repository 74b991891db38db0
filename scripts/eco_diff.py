#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists of the same design.

The endpoints whose function differs between the frozen design's netlist and
the patched one come from an equivalence run of the two (a list of register
data inputs and output ports). Each net of the netlists gets a structure
number that is equal exactly when the logic in front of it is built from the
same cell functions, pins and leaves (register outputs by register name,
input ports, macro outputs), with buffers taken as wire and pairs of
inverters cancelled, so that drive strengths and the layout's buffering do
not count.

The patch is the patched netlist's logic in front of the changed endpoints,
down to the first net whose structure the frozen routed layout already has.
Those layout nets are reused by name. The script writes the patch as Tcl
lists for the layout's ECO stage, and a report of the changed endpoints, the
gates added and the frozen gates that the patch leaves without a load.

    eco_diff.py --frozen build/ddp/synth/synth.v --patched build/ddp_eco1/synth/synth.v
        --layout build/ddp/final.v --changed changed.txt --lib build/lib/AO_RVT_SS.lib ...
        --edits edits.tcl --report diff.txt
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def read_liberty(paths):
    """Pin directions of each cell, and whether it holds state."""
    cells = {}
    header = re.compile(r'(\w+)\s*\(([^(){}]*)\)\s*$')
    for path in paths:
        stack = []
        cell = None
        with open(path) as handle:
            for line in handle:
                if cell is not None and "direction" in line:
                    direction = re.search(r'\bdirection\s*:\s*"?(\w+)', line)
                    if direction:
                        for group, name in reversed(stack):
                            if group in ("pin", "bus"):
                                cell["pins"][name] = direction.group(1)
                                break
                if cell is not None and "clock_gating_integrated_cell" in line:
                    cell["state"] = True
                if "{" not in line and "}" not in line:
                    continue
                for match in re.finditer(r"[{}]", line):
                    if match.group() == "}":
                        if stack and stack.pop()[0] == "cell":
                            cell = None
                        continue
                    opened = header.search(line[:match.start()])
                    group, name = (opened.group(1), opened.group(2).strip().strip('"')) if opened else ("", "")
                    stack.append((group, name))
                    if group == "cell":
                        cell = {"pins": {}, "state": False}
                        cells[name] = cell
                    elif group in ("ff", "latch", "ff_bank", "latch_bank", "statetable") and cell is not None:
                        cell["state"] = True
    return cells


def read_netlist(path):
    """Ports and instances of a flat netlist as synthesis writes it."""
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"eco_diff: no module in {path}")
    body = module.group(3)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w]*)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "assign", "module"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            pin_name, net = pin.groups()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pins[f"{pin_name}[{width - 1 - offset}]"] = bit
            elif net:
                pins[pin_name] = net.lstrip("\\")
        instances[name] = (cell, pins)
    if "assign" in body.split():
        sys.exit(f"eco_diff: {path} has assign statements, which this script does not read")
    return ports, instances


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def cell_function(cell):
    """A kit cell's function, without its drive strength and threshold flavour."""
    return re.sub(r"x\d+(p\d+)?_ASAP7_75t_[A-Z]+$", "", cell)


class Netlist:
    """A netlist with its drivers, loads and structure numbers."""

    def __init__(self, path, cells, numbers, keys):
        self.path = path
        self.keys = keys
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.numbers = numbers
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    if net in self.driver:
                        sys.exit(f"eco_diff: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        self.structure = {}

    def direction(self, cell, pin):
        info = self.cells.get(cell)
        if info is None:
            sys.exit(f"eco_diff: {self.path}: no Liberty for cell {cell}")
        base = pin.split("[")[0]
        direction = info["pins"].get(pin) or info["pins"].get(base)
        if direction is None:
            sys.exit(f"eco_diff: {self.path}: cell {cell} has no pin {pin}")
        return direction

    def is_cut(self, instance):
        cell = self.instances[instance][0]
        info = self.cells[cell]
        return info["state"] or cell not in KIT_CELLS

    def number(self, net):
        """Structure number of a net, equal across netlists for equal logic."""
        if net in self.structure:
            return self.structure[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.structure:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.structure[current] = self.intern(key)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell, pins = self.instances[instance]
            inputs = sorted((name, value) for name, value in pins.items()
                            if self.direction(cell, name) != "output")
            missing = [value for _, value in inputs if value not in self.structure]
            if missing:
                stack.extend(missing)
                continue
            function = cell_function(cell)
            if function == "BUF":
                number = self.structure[inputs[0][1]]
            elif function == "INV" and self.keys[self.structure[inputs[0][1]]][0] == "not":
                number = self.keys[self.structure[inputs[0][1]]][1]
            elif function == "INV":
                number = self.intern(("not", self.structure[inputs[0][1]]))
            else:
                number = self.intern(("gate", function, pin, tuple((name, self.structure[value])
                                                                   for name, value in inputs)))
            self.structure[current] = number
            stack.pop()
        return self.structure[net]

    def intern(self, key):
        if key not in self.numbers:
            self.numbers[key] = len(self.keys)
            self.keys.append(key)
        return self.numbers[key]

    def leaf_key(self, net):
        if re.fullmatch(r"\d+'b[01]", net):
            return ("constant", net[-1])
        if net not in self.driver:
            return ("undriven", net)
        instance, pin = self.driver[net]
        if instance == "":
            return ("input", pin)
        if self.is_cut(instance):
            return ("cut", register_name(instance), pin)
        return None

    def endpoints(self):
        """Structure number of every endpoint, by register name and pin."""
        result = {}
        for name, (cell, pins) in self.instances.items():
            if not self.is_cut(name):
                continue
            for pin, net in pins.items():
                if self.direction(cell, pin) != "output":
                    result[(register_name(name), pin)] = (self.number(net), name, net)
        for port, direction in self.ports.items():
            if direction == "output":
                result[("output", port)] = (self.number(port), "", port)
        return result


KIT_CELLS = set()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the frozen routed layout")
    parser.add_argument("--lib", action="append", required=True, help="kit Liberty")
    parser.add_argument("--macro-lib", action="append", default=[], help="Liberty of a macro")
    parser.add_argument("--changed", required=True,
                        help="changed endpoints, one a line: data INSTANCE, or output PORT")
    parser.add_argument("--prefix", default="eco1", help="prefix of new instance and net names")
    parser.add_argument("--edits", required=True, help="Tcl list of the patch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    KIT_CELLS.update(cells)
    cells.update(read_liberty(args.macro_lib))
    numbers = {}
    keys = []
    print(f"eco_diff: reading {args.frozen}")
    frozen = Netlist(args.frozen, cells, numbers, keys)
    print(f"eco_diff: reading {args.patched}")
    patched = Netlist(args.patched, cells, numbers, keys)
    print(f"eco_diff: reading {args.layout}")
    layout = Netlist(args.layout, cells, numbers, keys)

    # Compare the endpoints
    frozen_ends = frozen.endpoints()
    patched_ends = patched.endpoints()
    only_frozen = sorted(set(frozen_ends) - set(patched_ends))
    only_patched = sorted(set(patched_ends) - set(frozen_ends))
    if only_frozen or only_patched:
        sys.exit("eco_diff: the netlists differ in registers or ports: "
                 f"frozen only {only_frozen[:10]}, patched only {only_patched[:10]}")
    changed = []
    for line in Path(args.changed).read_text().splitlines():
        if not line.strip():
            continue
        kind, name = line.split(maxsplit=1)
        if kind == "output":
            key = ("output", name)
        elif kind == "data":
            key = (register_name(name), "D")
        else:
            sys.exit(f"eco_diff: {args.changed}: cannot read '{line}'")
        if key not in frozen_ends:
            sys.exit(f"eco_diff: changed endpoint {name} is not in the netlists")
        changed.append(key)
    if not changed:
        sys.exit(f"eco_diff: {args.changed} lists no changed endpoint")
    changed = sorted(set(changed))
    same = [key for key in changed if frozen_ends[key][0] == patched_ends[key][0]]
    if same:
        sys.exit(f"eco_diff: endpoints listed as changed have the same structure in both netlists: {same}")
    print(f"eco_diff: {len(changed)} of {len(frozen_ends)} endpoints changed")

    # Nets of the frozen netlist and of its layout by structure, for reuse
    # The layout's repair buffered, resized and restructured some logic, so
    # only a layout net whose own logic has the patch's structure is reused,
    # with buffers taken as wire and pairs of inverters cancelled. Nets that
    # a cell drives come before port nets, which keep their input buffers.
    for net in list(frozen.driver):
        frozen.number(net)
    frozen_by_number = {}
    for net, number in frozen.structure.items():
        if net in frozen.driver:
            frozen_by_number.setdefault(number, net)
    layout_by_number = {}
    for net in sorted(layout.driver, key=lambda name: (layout.driver[name][0] == "", name)):
        layout_by_number.setdefault(layout.number(net), net)

    # Gates of the patch, from each changed endpoint back to known structure
    new_gates = []
    new_nets = {}
    reused = {}
    stack = [patched_ends[key][2] for key in changed]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        number = patched.number(net)
        if number in layout_by_number:
            reused[net] = layout_by_number[number]
            continue
        if patched.leaf_key(net) is not None:
            sys.exit(f"eco_diff: leaf {net} of the patched netlist has no match in the layout")
        instance, pin = patched.driver[net]
        if instance not in [gate for gate, _ in new_gates]:
            new_gates.append((instance, patched.instances[instance][0]))
        cell, pins = patched.instances[instance]
        for name, value in pins.items():
            if patched.direction(cell, name) == "output":
                new_nets.setdefault(value, f"{args.prefix}_net_{len(new_nets)}")
            else:
                stack.append(value)

    def reference(net):
        """A patched net as the layout finds it."""
        if net in new_nets:
            return f"new {new_nets[net]}"
        return f"net {{{reused[net]}}}"

    # Frozen gates that lose every load
    live = set()
    kept_roots = [frozen_ends[key][2] for key in frozen_ends if key not in set(changed)]
    kept_roots += [frozen_by_number[patched.number(net)] for net in reused
                   if patched.number(net) in frozen_by_number]
    stack = list(kept_roots)
    while stack:
        net = stack.pop()
        if net in live or net not in frozen.driver:
            continue
        live.add(net)
        instance, _ = frozen.driver[net]
        if instance == "" or frozen.is_cut(instance):
            continue
        cell, pins = frozen.instances[instance]
        stack.extend(value for name, value in pins.items() if frozen.direction(cell, name) != "output")
    dead = set()
    stack = [frozen_ends[key][2] for key in changed]
    while stack:
        net = stack.pop()
        if net in live or net not in frozen.driver:
            continue
        instance, _ = frozen.driver[net]
        if instance == "" or frozen.is_cut(instance) or instance in dead:
            continue
        cell, pins = frozen.instances[instance]
        outputs = [value for name, value in pins.items() if frozen.direction(cell, name) == "output"]
        if any(value in live for value in outputs):
            continue
        dead.add(instance)
        stack.extend(value for name, value in pins.items() if frozen.direction(cell, name) != "output")

    # Write the patch
    names = {instance: f"{args.prefix}_cell_{index}" for index, (instance, _) in enumerate(new_gates)}
    lines = ["# Functional ECO patch, generated by scripts/eco_diff.py", f"# frozen {args.frozen}",
             f"# patched {args.patched}", "set eco_cells {"]
    for instance, cell in new_gates:
        pins = patched.instances[instance][1]
        connections = " ".join(f"{{{name} {reference(value)}}}" for name, value in sorted(pins.items()))
        lines.append(f"  {{{names[instance]} {cell} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for key in changed:
        _, frozen_instance, _ = frozen_ends[key]
        _, _, patched_net = patched_ends[key]
        if key[0] == "output":
            lines.append(f"  {{port {{{key[1]}}} {reference(patched_net)}}}")
        else:
            lines.append(f"  {{pin {{{frozen_instance}}} {key[1]} {reference(patched_net)}}}")
    lines.append("}")
    lines.append("set eco_dead {")
    lines.extend(f"  {{{instance}}}" for instance in sorted(dead))
    lines.append("}")
    Path(args.edits).write_text("\n".join(lines) + "\n")

    report = [f"frozen netlist: {args.frozen}", f"patched netlist: {args.patched}",
              f"endpoints compared: {len(frozen_ends)}", f"endpoints changed: {len(changed)}"]
    report += [f"  {key[0]} {key[1]}" for key in changed]
    counts = Counter(cell for _, cell in new_gates)
    report.append(f"gates added: {len(new_gates)}")
    report += [f"  {cell} {count}" for cell, count in sorted(counts.items())]
    report.append(f"layout nets reused as inputs of the patch: {len(set(reused.values()))}")
    dead_counts = Counter(frozen.instances[instance][0] for instance in dead)
    report.append(f"frozen gates left without a load: {len(dead)}")
    report += [f"  {cell} {count}" for cell, count in sorted(dead_counts.items())]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(f"eco_diff: {line}" for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    main()
