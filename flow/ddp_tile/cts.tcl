# Tile clock tree

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

open_stage place

# Build the tree from the north clock pin
# Large LVT buffers reach the registers in about 185 ps at SS, inside the
# tile's share of 230 ps. The RVT buffers of the same sizes took about 240 ps.
# A skew limit of 20 ps, inside what the builder keeps back for routing, gave
# eight levels and 200 ps for the same 7 ps of skew, so the limit is 30 ps.
clock_tree_synthesis {*}[clock_tree_skew_options 30] \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Time the ports against the built tree
estimate_parasitics -placement
follow_tree

# Repair setup at both corners
repair_timing -setup -setup_margin 20

# Repair hold with the scan enable free
# Case analysis on scan_en hides the shift paths from flop to flop, which the
# shift mode times, so it is lifted for this repair. The top loses 4 to 6 ps
# of hold to flat timing, so 15 ps are kept in hand.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Report both corners
estimate_parasitics -placement
report_stage cts
report_clock_tree cts clk

# Check the stage
check_constraints $::env(REPORTS_DIR)/cts.check_setup.txt
check_supplies
scan_check 2 scan_in scan_out

save_stage cts
