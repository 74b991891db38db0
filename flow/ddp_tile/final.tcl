# Tile fill and final views

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

open_stage route

# Fill every row
# The fill carries the n-well from cell to cell, so a gap would leave cells
# without a tap. Each Vt needs its own filler, because LVT cells bring their
# implant layer. Plain fillers draw only the rails and cannot come too close
# to the routes, as decap can.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_fill

# Count the router's violations with the fill in place
puts "report: final: [route_violations $::env(REPORTS_DIR)/final.drc.rpt] router violations"

# Write the views for sign-off and the top
save_stage final
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(RESULTS_DIR)/final.v

# Report both corners on extracted wires
estimate_wires extraction
follow_tree
write_spef $::env(RESULTS_DIR)/final.spef
report_stage final
report_clock_tree final clk

# Check the stage
check_constraints $::env(REPORTS_DIR)/final.check_setup.txt
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -fed_at_ports
}
scan_check 2 scan_in scan_out
