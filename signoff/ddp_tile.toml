# Chambal-DDP tile partition
include = "signoff/ddp_tile.limits.toml"
design = "designs/ddp_tile.json"

[files]
synth = "build/ddp_tile/synth/synth.v"
def = "build/ddp_tile/place.def"

# Modes: one SDC, chosen by DDP_MODE
[[mode]]
name = "func"
sdc = ["constraints/ddp_tile.sdc"]
vars = { DDP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ddp_tile.sdc"]
vars = { DDP_MODE = "shift" }

# Port budgets, derived in the SDC from the top's floorplan
[[timing.port]]
name = ["west_*", "east_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.60]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan flops and chains come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches two chains after placement"
