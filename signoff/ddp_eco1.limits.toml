# Chambal-DDP macro, top level after ECO 1: the same limits from the specification as the frozen top
kind = "block"
kit = "asap7"
cells = 82000                       # ceiling, twice the top's planned size of 41,000 cells (eight feeders and the shared units)

[limits]
ir_drop_pct = 1.5                   # the top's share of 2% per rail; the tile holds 0.5

[timing]
max_delay_ns = 1.0                  # bound on crossings and asynchronous inputs, one core period

# Clocks by mode; the last entry gives every clock its uncertainty
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["fclk"]
modes = ["func"]
period_ns = 2.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# Port budgets by interface and mode
[[timing.port]]
name = ["west_*", "east_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["load_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"                    # M8 and M9 stay with the chip
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 1.5 }

# Sustained rate on a 512x512 slice: 1.6 voxels a cycle with two lanes, 0.9 with one
[[goal]]
figure = "voxel_rate_margin"
value = "bench_voxels_per_cycle - (0.7 * bench_lanes + 0.2)"
min = 0.0

# Outline fixed at RTL freeze: 684.72 x 177.12 um, the tiles at about 58% at their first placement
[[goal]]
figure = "die_area_um2"
max = 121278
