#!/usr/bin/env python3
# Deliberate test bug: the latest clock insertion of one model 10 ps late

import sys

from model_shift import shift_arc

# Take the max clock tree path of clk, its rise and fall tables
shift_arc(sys.argv, "model_insertion_shift.py", "clk",
          lambda group: "timing_type : max_clock_tree_path;" in group,
          "max clock tree path")
