# Chambal-DDP tile partition
include = ["signoff/ddp_tile.limits.toml", "signoff/ddp_tile_stream$grade.toml"]
design = "designs/ddp_tile.json"
name = "ddp_tile$grade"

# Speed grade: empty for the 1.0 GHz build; -D grade=-1200 -D
# bench_period_ns=0.833 signs off the 1.2 GHz grade (make GRADE=1200), from
# its own build folder, with the core period that the SDC takes from DDP_GRADE
# and the workload's clock at that period
[vars]
grade = ""
bench_period_ns = "1.0"

[files]
synth = "build/ddp_tile$grade/synth/synth.v"
def = "build/ddp_tile$grade/final.def"
gds = "build/ddp_tile$grade/final.gds"

# Modes: one SDC, chosen by DDP_MODE
[[mode]]
name = "func"
sdc = ["constraints/ddp_tile.sdc"]
vars = { DDP_MODE = "func", DDP_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/ddp_tile.sdc"]
vars = { DDP_MODE = "shift", DDP_GRADE = "$grade" }

# Workload for power, with clk at the grade's period
[power]
workload = "+test=workload +period_ns=$bench_period_ns"

# Port budgets, derived in the SDC (Port budgets) from the top's floorplan.
# The stream's depend on the grade's period and stand in
# signoff/ddp_tile_stream$grade.toml.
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

# Table reply bits that the tile does not read
[[allow]]
what = "unread_input"
names = [
    "reply_data[26]", "reply_data[27]", "reply_data[28]", "reply_data[29]", "reply_data[30]",
    "reply_data[31]", "reply_data[49]", "reply_data[50]", "reply_data[51]", "reply_data[52]",
    "reply_data[53]", "reply_data[54]", "reply_data[55]", "reply_data[56]", "reply_data[57]",
    "reply_data[58]", "reply_data[59]", "reply_data[60]", "reply_data[61]", "reply_data[62]",
    "reply_data[63]", "reply_data[90]", "reply_data[91]", "reply_data[92]", "reply_data[93]",
    "reply_data[94]", "reply_data[95]", "reply_data[113]", "reply_data[114]", "reply_data[115]",
    "reply_data[116]", "reply_data[117]", "reply_data[118]", "reply_data[119]", "reply_data[120]",
    "reply_data[121]", "reply_data[122]", "reply_data[123]", "reply_data[124]", "reply_data[125]",
    "reply_data[126]", "reply_data[127]"
]
reason = "a valid table holds |P| <= 2^25 with neighbours one 16-bit sample apart, so each port's reply queue keeps only P[k] bits 25:0 and P[k+1] bits 16:0"
