#!/usr/bin/env python3
# Deliberate test bug: one model arc 10 ps late

import sys

from model_shift import shift_arc

# Take the late clock-to-output arc of east_valid, the one without an sdf_cond
shift_arc(sys.argv, "model_arc_shift.py", "east_valid",
          lambda group: "timing_type : rising_edge;" in group and "sdf_cond" not in group,
          "clock to output")
