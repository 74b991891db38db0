# Tile placement

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

open_stage pdn

# Buffer the ports
buffer_ports -inputs -outputs

# Place once to learn the flop places
global_placement -density 0.65

# Restitch the chains by place
scan_stitch 2 scan_in scan_out BUFx2_ASAP7_75t_R

# Place for timing
global_placement -timing_driven -density 0.65
estimate_parasitics -placement

# Repair slew and load, then legalize
# Case analysis holds scan_en constant, which hides its load from repair, so
# it is lifted for this one repair to give the enable its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect

# Report at SS
estimate_parasitics -placement
report_stage place

# Check the stage
check_constraints $::env(REPORTS_DIR)/place.check_setup.txt
check_supplies
check_macros
scan_check 2 scan_in scan_out

save_stage place
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/place.v
