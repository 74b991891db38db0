#!/usr/bin/env python3
"""SLVT share of the macro's cells."""

import argparse
import re
import sys
from collections import Counter

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def module_cells(path, module, macros):
    """Count the cells of one module by flavour, and the macros it holds."""
    try:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    except OSError as error:
        sys.exit(f"check-slvt: FAIL cannot read {path}: {error.strerror}")
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, flags=re.S)
    if not match:
        sys.exit(f"check-slvt: FAIL no module {module} in {path}")
    flavours = Counter()
    held = Counter()
    statements = match.group(1).split(";")[1:]
    for statement in statements:
        words = statement.split()
        if not words or words[0] in DECLARATIONS:
            continue
        cell = words[0]
        kit = KIT_CELL.match(cell)
        if kit:
            if not PHYSICAL.match(cell):
                flavours[FLAVOURS[kit.group(1)]] += 1
        elif cell in macros:
            held[cell] += 1
        else:
            sys.exit(f"check-slvt: FAIL cannot read the statement '{' '.join(words[:3])} ...' in {path}")
    return flavours, held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Count each level
    tile, _ = module_cells(args.tile, "ddp_tile", set())
    print(f"check-slvt: ddp_tile {sum(tile.values())} cells in {args.tile}")
    top, held = module_cells(args.top, "ddp", {"ddp_tile", "fakeram_256x128"})
    print(f"check-slvt: ddp {sum(top.values())} cells, {held['ddp_tile']} tiles, "
          f"{held['fakeram_256x128']} SRAMs in {args.top}")
    if not held["ddp_tile"]:
        sys.exit("check-slvt: FAIL the top holds no tile")

    # Add the tile copies to the top
    total = Counter(top)
    for flavour, count in tile.items():
        total[flavour] += count * held["ddp_tile"]
    cells = sum(total.values())
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        print(f"check-slvt: {flavour} {total[flavour]} of {cells} cells, {100.0 * total[flavour] / cells:.2f}%")

    # Compare with the limit
    share = 100.0 * total["SLVT"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check-slvt: {verdict} SLVT {share:.2f}% of {cells} cells (limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
