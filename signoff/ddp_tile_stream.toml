# Voxel stream budgets of the tile at 1.0 GHz, derived in the SDC (Port budgets)
# from the macro's floorplan. A link between neighbouring tiles has 85 ps
# outside them at SS: one repair buffer with the route across the 9.936 um
# channel (45 ps) and the skew between their clock pins (40 ps). A stream
# input arrives at 400 ps, so an output must reach its pin by 400 - 85 =
# 315 ps, an output delay of 1000 - 315 = 685 ps. For hold at FF
# the launching tile may be clocked 30 ps before its neighbour, so the outputs
# hold for 30 ps (-min of -30 ps) and the inputs keep 0 ps.
[[timing.port]]
name = ["west_*", "east_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [-0.030, 0.685]
