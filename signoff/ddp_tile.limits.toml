# Chambal-DDP tile partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                       # ceiling, twice the tile's planned size of 16,000 cells with two lanes

[limits]
ir_drop_pct = 0.5                   # the tile's share of 2% per rail; the top holds 1.5

# Clocks by mode; the last entry gives every clock its uncertainty
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

[routing]
top_layer = "M5"                    # tiles route on M1 to M5

# Outline fixed at RTL freeze: 75.6 x 62.64 um, about 58% at the first placement
[[goal]]
figure = "die_area_um2"
max = 4736
