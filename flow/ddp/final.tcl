# ddp fill and final views

source [file dirname [info script]]/setup.tcl
load_stage eco
source [file dirname [info script]]/tree.tcl
source flow/common/report.tcl
source flow/common/checks.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Fill every row
# Each Vt needs its own filler, because LVT cells bring their implant layer.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_fill

# Count the router's violations with the fill in place
detailed_route -check_only -output_drc $reports/final.drc.rpt
set violations [route_violations $reports/final.drc.rpt]
puts "final: $violations router violations"

# Write the views for sign-off
save_stage final
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v

# Report both corners on extracted wires
extract_wires $results/final.spef
follow_tree
set_propagated_clock [all_clocks]
report_stage final
report_tree final [tile_views]

# Check the supplies from the M7 straps
foreach net {VDD VSS} {
  check_power_grid -net $net
}
