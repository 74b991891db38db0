#!/usr/bin/env python3
"""Copy of a netlist with some output ports turned into inner wires."""

import re
import sys

if len(sys.argv) < 3:
    sys.exit("usage: strip_ports.py TOP PORT... < NETLIST > COPY")

top = sys.argv[1]
ports = set(sys.argv[2:])
text = sys.stdin.read()

# Find the top module's header
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"strip_ports.py: no module {top}")
names = [name.strip() for name in header.group(1).split(",")]
missing = ports - set(names)
if missing:
    sys.exit(f"strip_ports.py: {top} has no port {' '.join(sorted(missing))}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[: header.start(1)] + kept + text[header.end(1):]

# Turn each port's declaration into a wire
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"strip_ports.py: no output declaration of {port}")

sys.stdout.write(text)
