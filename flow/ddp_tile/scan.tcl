# Tile scan insertion

source flow/common/setup.tcl
source flow/common/scan.tcl

open_stage floorplan

# Swap the flops and chain them by name until placement gives their places
scan_swap scan_en
scan_stitch 2 scan_in scan_out BUFx2_ASAP7_75t_R

save_stage scan
