#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level."""

import argparse
import re
import sys

# Targets by level
# Utilization counts standard cells without taps, fill and decap over the core
# less the macros. Pins name their edge, layer and, for the stream, the rule
# that east and west pins share offsets. Chains list every scan input port.
TARGETS = {
    "ddp_tile": {
        "utilization": (0.55, 0.68),
        "start_utilization": (0.58, 0.01, "tile-start-utilization"),
        "pins": [
            ("west_*", "W", "M4"),
            ("east_*", "E", "M4"),
            ("request_*", "N", "M5"),
            ("reply_*", "N", "M5"),
            ("param_*", "N", "M5"),
            ("view_done", "N", "M5"),
            ("row_error", "N", "M5"),
            ("clk", "N", "M5"),
            ("rst_n", "N", "M5"),
            ("scan_*", "N", "M5"),
        ],
        "macros": {},
        "chains": 2,
        "routing_script": "flow/ddp_tile/floorplan.tcl",
        "top_layer": "M5",
    },
    "ddp": {
        "utilization": (0.10, 0.75),
        "pins": [
            ("west_*", "W", "M4"),
            ("east_*", "E", "M4"),
            ("load_*", "N", "M5"),
            ("ahb_*", "N", "M5"),
            ("clk", "S", "M5"),
            ("fclk", "S", "M5"),
            ("rst_n", "S", "M5"),
            ("frst_n", "S", "M5"),
            ("scan_*", "S", "M5"),
            ("test_mode", "S", "M5"),
        ],
        "macros": {"ddp_tile": {"R0"}, "fakeram_256x128": {"MY", "R0"}},
        "halo_um": 1.0,
        "aspect": (3.5, 4.5),
        "channel_master": "ddp_tile",
        "channel_um": 10.0,
        "chains": 0,
        "routing_script": "flow/ddp/floorplan.tcl",
        "top_layer": "M7",
    },
}

FILLER = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5)")
DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def fail(message):
    print(f"FAIL {message}")
    return 1


def read_def(path):
    """Die, components, pins and nets of a DEF, with sizes from the LEFs."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)
        elif entry.strip():
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            components[match.group(1)] = (match.group(2), None, None, None)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        box = None
        if layer and place:
            x, y = int(place.group(2)), int(place.group(3))
            left, bottom, right, top = (int(v) for v in layer.groups()[1:])
            corners = {"N": [(left, bottom), (right, top)], "S": [(-left, -bottom), (-right, -top)],
                       "W": [(-bottom, left), (-top, right)], "E": [(bottom, -left), (top, -right)]}[place.group(4)[-1]]
            xs = [x + c[0] for c in corners]
            ys = [y + c[1] for c in corners]
            box = (min(xs), min(ys), max(xs), max(ys))
        pins[name.group(1).replace("\\", "")] = (layer.group(1) if layer else None, box)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return units, die, components, pins, nets


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and master:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def matches(pattern, name):
    return re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", name)) is not None


def check_pins(targets, die, pins, units):
    errors = 0
    x0, y0, x1, y1 = die
    edges = {"W": lambda b: b[0] == x0, "E": lambda b: b[2] == x1, "S": lambda b: b[1] == y0, "N": lambda b: b[3] == y1}
    checked = 0
    for name, (layer, place) in pins.items():
        rule = next((r for r in targets["pins"] if matches(r[0], name)), None)
        if rule is None:
            errors += fail(f"pin {name} has no target side")
            continue
        if place is None:
            errors += fail(f"pin {name} is not placed")
            continue
        if not edges[rule[1]](place) or layer != rule[2]:
            errors += fail(f"pin {name} on {layer} at {place} wants the {rule[1]} edge on {rule[2]}")
        checked += 1
    # Match stream offsets
    for name, (layer, place) in pins.items():
        if name.startswith("west_"):
            east = pins.get("east_" + name[5:])
            if east is None or place is None or east[1] is None or (east[1][1], east[1][3]) != (place[1], place[3]) or east[0] != layer:
                errors += fail(f"pin {name} has no east twin at the same layer and offset")
    print(f"pins: {checked} checked against their sides and layers")
    return errors


def check_macros(targets, components, sizes, units, die):
    errors = 0
    found = 0
    boxes = []
    for name, (master, x, y, orient) in components.items():
        if master not in targets["macros"]:
            continue
        found += 1
        if x is None:
            errors += fail(f"macro {name} is not placed")
            continue
        if DEF_ORIENT[orient] not in targets["macros"][master]:
            errors += fail(f"macro {name} is {DEF_ORIENT[orient]}, not one of {sorted(targets['macros'][master])}")
        width, height = sizes[master]
        boxes.append((name, x / units, y / units, x / units + width, y / units + height))
    if targets["macros"] and found == 0:
        errors += fail("no macro found")
    # Check keep-outs
    halo = targets.get("halo_um", 0.0)
    for name, (master, x, y, orient) in components.items():
        if master in targets["macros"] or x is None or FILLER.match(master):
            continue
        cx, cy = x / units, y / units
        for macro, left, bottom, right, top in boxes:
            if left - halo < cx < right + halo and bottom - halo < cy < top + halo:
                errors += fail(f"cell {name} lies inside the keep-out of {macro}")
                break
    print(f"macros: {found} placed and oriented as planned")
    return errors, boxes


def check_utilization(targets, components, sizes, units, die, boxes):
    area = 0.0
    for master, x, y, orient in components.values():
        if master in targets["macros"] or FILLER.match(master):
            continue
        if master not in sizes:
            return fail(f"no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
    core = (die[2] - die[0]) * (die[3] - die[1]) / units / units
    core -= sum((r - l) * (t - b) for _, l, b, r, t in boxes)
    utilization = area / core
    low, high = targets["utilization"]
    print(f"utilization: {utilization:.3f} of the free area (target {low} to {high})")
    if not low <= utilization <= high:
        return fail(f"utilization {utilization:.3f} outside {low} to {high}")
    return 0


def read_pending(path):
    """Keys of the pending list, with their reasons."""
    rows = {}
    for line in open(path):
        if line.strip() and not line.lstrip().startswith("#"):
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()
    return rows


def read_core(path):
    """Core area in um2 that the rows of a DEF span, or None and the reason."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        return None, f"no rows in {path}"
    left = min(int(x) for _, x, _, _, _, _, _ in rows)
    bottom = min(int(y) for _, _, y, _, _, _, _ in rows)
    right = max(int(x) + int(count) * int(step) for _, x, _, count, _, step, _ in rows)
    heights = sorted({int(y) for _, _, y, _, _, _, _ in rows})
    if len(heights) < 2:
        return None, f"cannot find the row height in {path}"
    top = heights[-1] + heights[1] - heights[0]
    return (right - left) * (top - bottom) / units / units, None


def check_start(targets, start_def, sizes, pending):
    """Standard-cell area of the netlist that enters placement over the core."""
    if "start_utilization" not in targets:
        return 0
    goal, tolerance, key = targets["start_utilization"]
    if start_def is None:
        return fail("no netlist entering placement given (--start)")
    core, problem = read_core(start_def)
    if core is None:
        return fail(problem)
    _, _, components, _, _ = read_def(start_def)
    area = 0.0
    cells = 0
    flops = 0
    for master, _, _, _ in components.values():
        if FILLER.match(master) or master in targets["macros"]:
            continue
        if master not in sizes:
            return fail(f"no LEF size for {master}")
        area += sizes[master][0] * sizes[master][1]
        cells += 1
        flops += master.startswith("SDF")
    utilization = area / core
    print(f"start utilization: {utilization:.4f} ({area:.1f} um2 of {cells} cells, {flops} scan flops, "
          f"over a core of {core:.1f} um2; target {goal} +- {tolerance})")
    missed = abs(utilization - goal) > tolerance + 1e-9
    if key in pending:
        if missed:
            print(f"MISS start utilization {utilization:.4f}, listed in the pending list as {key}")
            return 0
        return fail(f"start utilization {utilization:.4f} is met, so the pending row {key} must go")
    if missed:
        return fail(f"start utilization {utilization:.4f} is more than {tolerance} from {goal}")
    return 0


def check_outline(targets, die, units, boxes, components):
    errors = 0
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    if "aspect" in targets:
        low, high = targets["aspect"]
        print(f"outline: {width:.3f} x {height:.3f} um, aspect {width / height:.2f} (target {low} to {high})")
        if not low <= width / height <= high:
            errors += fail(f"aspect {width / height:.2f} outside {low} to {high}")
    if "channel_master" in targets:
        row = sorted(box for box in boxes if components[box[0]][0] == targets["channel_master"])
        row = sorted(row, key=lambda box: box[1])
        gaps = [row[i + 1][1] - row[i][3] for i in range(len(row) - 1)]
        print(f"channels: {len(gaps)} between {targets['channel_master']} copies, widest {max(gaps, default=0):.3f} um")
        if not gaps:
            errors += fail("no channel found")
        for gap in gaps:
            if gap > targets["channel_um"] + 1e-6:
                errors += fail(f"channel of {gap:.3f} um over {targets['channel_um']} um")
    return errors


def check_chains(targets, components, pins, nets):
    if targets["chains"] == 0:
        print("chains: none expected at this stage")
        return 0
    errors = 0
    by_pin = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            by_pin[terminal] = net
    flops = [n for n, c in components.items() if re.match(r"(SDF|DFF)", c[0])]
    plain = [n for n in flops if not components[n][0].startswith("SDF")]
    for name in plain:
        errors += fail(f"flop {name} is not a scan flop")
    # Follow a scan net through buffers and inverters to the next scan input
    def successors(net, index):
        found = []
        stack = [net]
        reached = set()
        while stack:
            current = stack.pop()
            if current in reached:
                continue
            reached.add(current)
            for component, pin in nets.get(current, []):
                if component == "PIN":
                    if pin == f"scan_out[{index}]":
                        found.append(("PIN", pin))
                    continue
                master = components.get(component, ("",))[0]
                if master.startswith("SDF") and pin == "SI":
                    found.append((component, pin))
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    following = by_pin.get((component, "Y"))
                    if following:
                        stack.append(following)
        return found

    seen = 0
    for index in range(targets["chains"]):
        net = by_pin.get(("PIN", f"scan_in[{index}]"))
        length = 0
        ended = False
        while net is not None:
            found = successors(net, index)
            if len(found) != 1:
                errors += fail(f"chain {index} branches or breaks after {length} flops ({len(found)} successors)")
                break
            component, pin = found[0]
            if component == "PIN":
                ended = True
                break
            length += 1
            net = by_pin.get((component, "QN")) or by_pin.get((component, "Q"))
            if length > len(flops):
                errors += fail(f"chain {index} loops")
                break
        if not ended:
            errors += fail(f"chain {index} does not reach scan_out[{index}]")
        print(f"chain {index}: {length} flops")
        seen += length
    if seen != len(flops):
        errors += fail(f"chains hold {seen} of {len(flops)} flops")
    return errors


def check_layers(targets):
    text = open(targets["routing_script"]).read()
    layers = re.findall(r"set_routing_layers\s+-signal\s+\S+-(M\d)", text)
    print(f"routing layers: top signal layer {layers} in {targets['routing_script']}")
    if not layers or any(layer != targets["top_layer"] for layer in layers):
        return fail(f"routing must end on {targets['top_layer']}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--start", help="DEF of the netlist that enters placement")
    parser.add_argument("--pending", default="signoff/pending", help="pending list of misses")
    args = parser.parse_args()
    targets = TARGETS[args.level]
    print(f"check_floorplan: {args.level} from {args.def_file}")
    units, die, components, pins, nets = read_def(args.def_file)
    sizes = read_sizes(args.lefs)
    errors = check_pins(targets, die, pins, units)
    macro_errors, boxes = check_macros(targets, components, sizes, units, die)
    errors += macro_errors
    errors += check_utilization(targets, components, sizes, units, die, boxes)
    errors += check_start(targets, args.start, sizes, read_pending(args.pending))
    errors += check_outline(targets, die, units, boxes, components)
    errors += check_chains(targets, components, pins, nets)
    errors += check_layers(targets)
    print(f"check_floorplan: {'PASS' if errors == 0 else 'FAIL'} ({errors} faults)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
