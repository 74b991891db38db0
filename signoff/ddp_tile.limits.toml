# Chambal-DDP tile partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                       # ceiling, twice the tile's estimate of 24,000 cells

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
