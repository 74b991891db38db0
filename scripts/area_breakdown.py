#!/usr/bin/env python3
"""Cell area of a level by class, structure and unit."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import FILLER, read_core, read_def, read_sizes  # noqa: E402

# Classes in the order of the table; the first pattern that fits a master wins
CLASSES = [
    ("scan flops", re.compile(r"^SDF")),
    ("other sequential", re.compile(r"^(DFF|DHL|DLL|SDF)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("inverters", re.compile(r"^INV")),
    ("other logic", re.compile(r".")),
]
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
INVERTER = re.compile(r"^INV")
# Family and drive of a kit cell: AO32 x1, NAND2 xp5, ICG x2p67 DC
KIT_NAME = re.compile(r"^([A-Z0-9]+?)(x\d+(?:p\d+)?|xp\d+)([A-Z]*)_ASAP7_75t_(\w+)$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")


class Unreadable(Exception):
    """A file that the breakdown cannot use."""


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def class_of(master):
    return next(name for name, pattern in CLASSES if pattern.match(master))


def read_lefs(paths):
    """Cell sizes by check_floorplan's reader, and the output pins of each cell."""
    for path in paths:
        read_text(path)
    sizes = read_sizes(paths)
    if not sizes:
        raise Unreadable(f"no MACRO with a SIZE in {' '.join(paths)}")
    outputs = defaultdict(set)
    for path in paths:
        master = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                master = words[1]
            elif words[:1] == ["PIN"] and len(words) > 1:
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"] and master and pin:
                outputs[master].add(pin)
    return sizes, outputs


def read_netlist(path):
    """Modules of a gate netlist: for each, its instances as (master, name, {pin: net}).

    The netlist must be whole: every line inside a module is a port list,
    a declaration, an instance or one of its connections, and every module and
    instance is closed.
    """
    modules = {}
    module = None
    header = False
    instance = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip() or line.lstrip().startswith("//"):
            continue
        if module is None:
            start = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if start:
                module = modules.setdefault(start.group(1), [])
                header = not line.rstrip().endswith(");")
            elif line.strip() != "endmodule":
                raise Unreadable(f"{where}: cannot read '{line.strip()[:60]}' outside a module")
            continue
        if header:
            header = not line.rstrip().endswith(");")
            continue
        if instance is not None:
            if re.match(r"^\s*\);\s*$", line):
                module.append(instance)
                instance = None
                continue
            connection = CONNECTION.match(line)
            if not connection:
                raise Unreadable(f"{where}: cannot read the connection '{line.strip()[:60]}'")
            instance[2][connection.group(1)] = connection.group(2).strip()
            continue
        if re.match(r"\s*endmodule\b", line):
            module = None
            continue
        if re.match(r"\s*(input|output|inout|wire|reg|assign|supply0|supply1)\b.*;\s*$", line):
            continue
        opened = INSTANCE.match(line)
        if not opened:
            raise Unreadable(f"{where}: cannot read '{line.strip()[:60]}'")
        instance = (opened.group(1), opened.group(2).lstrip("\\"), {})
    if module is not None or instance is not None:
        raise Unreadable(f"{path} ends inside a module")
    if not modules:
        raise Unreadable(f"no module in {path}")
    if not any(modules.values()):
        raise Unreadable(f"no cell instance in {path}")
    return modules


def area_of(master, sizes, where):
    if master not in sizes:
        raise Unreadable(f"no LEF size for {master} in {where}")
    width, height = sizes[master]
    return width * height


def print_classes(title, masters, sizes, where, core=None):
    """Count and area of each class, and the shares."""
    counts = Counter()
    areas = Counter()
    skipped = Counter()
    for master in masters:
        if FILLER.match(master):
            skipped[master] += 1
            continue
        name = class_of(master)
        counts[name] += 1
        areas[name] += area_of(master, sizes, where)
    total = sum(areas.values())
    print(title)
    heading = f"  {'class':24} {'cells':>7} {'um2':>9} {'share':>7}"
    print(heading + (f" {'of core':>8}" if core else ""))
    for name, _ in CLASSES:
        line = f"  {name:24} {counts[name]:>7} {areas[name]:>9.1f} {100 * areas[name] / total:>6.1f}%"
        print(line + (f" {100 * areas[name] / core:>7.2f}%" if core else ""))
    line = f"  {'all counted':24} {sum(counts.values()):>7} {total:>9.1f} {100.0:>6.1f}%"
    print(line + (f" {100 * total / core:>7.2f}%" if core else ""))
    if skipped:
        print(f"  left out: {sum(skipped.values())} taps, fill and decaps")
    print()
    return total


def family(master):
    match = KIT_NAME.match(master)
    return (match.group(1) + match.group(3), match.group(4)) if match else None


def print_structure(modules, top, sizes, outputs, barred):
    """Area that the netlist's shapes take: inverters at flop outputs, hold gates, inverter pairs, sizes."""
    if top not in modules:
        raise Unreadable(f"no module {top} in the synthesis netlist")
    cells = modules[top]
    drivers = {}
    for master, name, pins in cells:
        for pin in outputs.get(master, ()):
            if pin in pins:
                drivers[pins[pin]] = (master, name, pins)

    # Smallest twin of each family, among the allowed cells and among all
    smallest = {}
    allowed = {}
    for master in sizes:
        key = family(master)
        if key is None:
            continue
        area = area_of(master, sizes, "LEF")
        smallest[key] = min(area, smallest.get(key, area))
        if not any(re.fullmatch(pattern.replace("*", ".*").replace("?", "."), master) for pattern in barred):
            allowed[key] = min(area, allowed.get(key, area))

    rows = Counter()
    areas = Counter()
    by_unit = defaultdict(Counter)

    def note(row, master, unit=None):
        rows[row] += 1
        area = area_of(master, sizes, "the synthesis netlist")
        areas[row] += area
        if unit:
            by_unit[unit][row] += area

    for master, name, pins in cells:
        if not re.match(r"^(DFF|SDF)", master):
            continue
        unit = re.match(r"((?:g_\w+\[\d+\]\.)?[^.]+)\.", name)
        unit = unit.group(1) if unit else top
        outs = {pins[pin] for pin in outputs.get(master, ()) if pin in pins}
        # The gate that drives the data pin and reads the flop itself, with
        # an inverter between either side and the gate or none
        data = drivers.get(pins.get("D"))
        behind = None
        if data is not None and INVERTER.match(data[0]):
            behind = data
            data = drivers.get(data[2].get("A"))
        if data is None or SEQUENTIAL.match(data[0]):
            continue
        gate_master, _, gate_pins = data
        reads = set(gate_pins.values())
        ahead = []
        for net in reads:
            source = drivers.get(net)
            if source and INVERTER.match(source[0]) and source[2].get("A") in outs:
                ahead.append(source[0])
        if not (reads & outs or ahead):
            continue
        note("hold gates (enable held in logic)", gate_master, unit)
        for inverter in ahead + ([behind[0]] if behind else []):
            note("inverters at hold gates", inverter, unit)

    for master, name, pins in cells:
        if INVERTER.match(master):
            source = drivers.get(pins.get("A"))
            if source and INVERTER.match(source[0]):
                note("inverters behind an inverter", master)
            elif source and re.match(r"^(DFF|SDF)", source[0]):
                note("inverters behind a flop output", master)
        key = family(master)
        if key in allowed:
            extra = area_of(master, sizes, "the synthesis netlist") - allowed[key]
            if extra > 1e-9:
                rows["drive above the smallest allowed twin"] += 1
                areas["drive above the smallest allowed twin"] += extra
        if key in smallest and key in allowed and allowed[key] - smallest[key] > 1e-9:
            rows["smallest twin barred by the don't-use list"] += 1
            areas["smallest twin barred by the don't-use list"] += allowed[key] - smallest[key]

    print("Shapes in the synthesis netlist (the same cells counted under several rows; um2 of cells or of the excess)")
    print(f"  {'shape':48} {'cells':>7} {'um2':>9}")
    for row in ("hold gates (enable held in logic)", "inverters at hold gates",
                "inverters behind a flop output", "inverters behind an inverter",
                "drive above the smallest allowed twin", "smallest twin barred by the don't-use list"):
        print(f"  {row:48} {rows[row]:>7} {areas[row]:>9.1f}")
    print()
    return by_unit


def print_units(modules, top, sizes, holds):
    """Area of each unit under the top, by class, from the run that keeps the units."""
    if top not in modules:
        raise Unreadable(f"no module {top} in the netlist of units")

    def total(module, seen=()):
        if module in seen:
            raise Unreadable(f"module {module} holds itself")
        sums = Counter()
        for master, _, _ in modules[module]:
            if master in modules:
                sums.update(total(master, seen + (module,)))
            else:
                name = class_of(master)
                sums[name] += area_of(master, sizes, "the netlist of units")
                sums["cells"] += 1
        return sums

    units = sorted((name, master) for master, name, _ in modules[top] if master in modules)
    own = Counter()
    for master, _, _ in modules[top]:
        if master not in modules:
            own[class_of(master)] += area_of(master, sizes, "the netlist of units")
            own["cells"] += 1
    columns = [("sequential", ("scan flops", "other sequential")), ("gates", ("clock gates",)),
               ("buf+inv", ("buffers", "inverters")), ("logic", ("other logic",))]
    print("Units, from the synthesis run that keeps them apart (um2); hold = hold gates and their inverters in the flat netlist")
    print(f"  {'unit':28} {'cells':>6}" + "".join(f" {label:>10}" for label, _ in columns) + f" {'total':>9} {'hold':>8}")
    grand = Counter()
    for name, sums in [(name, total(master)) for name, master in units] + [(f"{top} (own logic)", own)]:
        grand.update(sums)
        values = [sum(sums[c] for c in classes) for _, classes in columns]
        hold = sum(holds.get(name, {}).values())
        print(f"  {name:28} {sums['cells']:>6}" + "".join(f" {value:>10.1f}" for value in values)
              + f" {sum(values):>9.1f} {hold:>8.1f}")
    values = [sum(grand[c] for c in classes) for _, classes in columns]
    print(f"  {'all units':28} {grand['cells']:>6}" + "".join(f" {value:>10.1f}" for value in values)
          + f" {sum(values):>9.1f} {sum(sum(h.values()) for h in holds.values()):>8.1f}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lefs", nargs="+", help="kit cell LEFs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", help="DEF of the netlist that enters placement")
    parser.add_argument("--netlist", help="flat synthesis netlist")
    parser.add_argument("--units", help="synthesis netlist that keeps the units")
    parser.add_argument("--dont-use", default="", help="barred cell patterns of synthesis")
    args = parser.parse_args()
    if not (args.def_file or args.netlist or args.units):
        parser.error("give --def, --netlist or --units")
    try:
        sizes, outputs = read_lefs(args.lefs)
        if args.def_file:
            read_text(args.def_file)
            core, problem = read_core(args.def_file)
            if core is None:
                raise Unreadable(f"{args.def_file}: {problem}")
            _, _, components, _, _ = read_def(args.def_file)
            if not components:
                raise Unreadable(f"no components in {args.def_file}")
            print_classes(f"Netlist entering placement, {args.def_file} (core {core:.1f} um2)",
                          [master for master, *_ in components.values()], sizes, args.def_file, core)
        holds = {}
        if args.netlist:
            modules = read_netlist(args.netlist)
            if args.top not in modules:
                raise Unreadable(f"no module {args.top} in {args.netlist}")
            print_classes(f"Synthesis netlist, {args.netlist}",
                          [master for master, _, _ in modules[args.top]], sizes, args.netlist)
            holds = print_structure(modules, args.top, sizes, outputs, args.dont_use.split())
        if args.units:
            print_units(read_netlist(args.units), args.top, sizes, holds)
    except Unreadable as error:
        print(f"area_breakdown: FAIL {error}", file=sys.stderr)
        return 1
    except (AttributeError, ValueError) as error:
        # check_floorplan's DEF reader stops on a missing section
        print(f"area_breakdown: FAIL cannot read the DEF: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
