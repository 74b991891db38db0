# Chambal-DDP macro top level
include = "signoff/ddp.limits.toml"
design = "design.json"

# Tile views, which -D can point at other copies
[vars]
tile_views = "build/ddp_tile/abstract"
tile_gds = "build/ddp_tile/final.gds"

[files]
synth = "build/ddp/synth/synth.v"
def = "build/ddp/final.def"
gds = "build/ddp/final.gds"

# Modes: one SDC, chosen by DDP_MODE
[[mode]]
name = "func"
sdc = ["constraints/ddp.sdc"]
vars = { DDP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ddp.sdc"]
vars = { DDP_MODE = "shift" }

# Scan pins in the functional mode, at the shift budget's 30% of the period
[[timing.port]]
name = ["scan_in[19]", "scan_out[19]"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# SRAMs of the feeders
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Hardened tile, eight copies
[[macro]]
name = "ddp_tile"
lef = "$tile_views/ddp_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/ddp_tile_SS.lib", typical = "$tile_views/ddp_tile_TT.lib", fast = "$tile_views/ddp_tile_FF.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "frst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each released by a reset synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "frst_n"]
modes = ["shift"]
reason = "test_mode hands the raw resets to the logic, so that the tester drives them as data"

# Handshakes, pointers and the load enable
[[crossing]]
scheme = "synchroniser"
from = [
  "u_reg_bridge.request_toggle",
  "u_reg_bridge.acknowledge_toggle",
  "u_load_fifo.write_gray",
  "u_load_fifo.read_gray",
  "u_reg_file.load_enable",
  "u_reset_control.u_core_reset_sync.stage2",
  "u_reset_control.u_fabric_reset_sync.stage2",
]
reason = "toggle handshake of the register bridge, Gray pointers of the load FIFO, LOAD_ENABLE and each reset carried into the other domain, each through a two-stage ddp_sync"

# Held words
[[crossing]]
scheme = "qualified"
from = [
  "u_ahb_slave.request_write",
  "u_ahb_slave.request_address",
  "u_ahb_slave.request_write_data",
  "u_reg_file.response_data",
  "u_load_fifo.entry*.word",
]
reason = "the access, the read response and the FIFO words are held while the toggle or the write pointer crosses, and are taken in behind a clock gate or a select that the synchronized toggle or pointer drives"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the flops for scan flops after the floorplan and stitches the top's four chains after a first placement"

# AHB transfer type bit that the slave does not read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE; the slave takes SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] decides an access"
