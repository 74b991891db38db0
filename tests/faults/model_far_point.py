#!/usr/bin/env python3
"""Deliberate test bug: one model arc 10 ps late away from its first table point."""

import sys

from model_shift import CORNER_MODEL, SHIFT_PS, change_arc

PIN = "load_ready"


# Move every entry past the first clock slew and the first load
# The first row and column keep their values, so the model still agrees with
# the block where the clock pin has no slew.
def moved(values):
    parts = values.split('"')
    rows = parts[1::2]
    if len(rows) < 2 or any(len(row.split(",")) < 2 for row in rows):
        sys.exit(f"model fault: a delay table of {PIN} is not a table over slew and load")
    for index in range(3, len(parts), 2):
        entries = parts[index].split(",")
        entries[1:] = [f"{float(entry) + SHIFT_PS:.2f}" for entry in entries[1:]]
        parts[index] = ",".join(entries)
    return '"'.join(parts)


# Change the late clock-to-output arc, the one without an sdf_cond
change_arc(sys.argv, "model_far_point.py", PIN,
           lambda group: "timing_type : rising_edge;" in group and "sdf_cond" not in group,
           "late clock to output", moved)
print(f"model fault: {PIN} late clock to output {SHIFT_PS:.0f} ps late past its first clock slew and load in {CORNER_MODEL}")
