# Tile global route

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

open_stage cts placement

# Route on the gcell grid
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $::env(REPORTS_DIR)/grt.congestion.rpt -verbose

# Repair against the routed wires
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/grt.congestion.rpt
check_placement -verbose
global_connect

# Repair antennas
# The kit's technology LEF states no antenna rules and the kit has no diode,
# so any repair here is by metal jumpers.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/grt.antenna.txt]
puts "report: grt: $antennas antenna violations"
if {$antennas} {
    repair_antennas -jumper_only
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/grt.antenna.txt]
    if {$antennas} {
        error "grt: $antennas antenna violations after repair"
    }
}

# Report both corners on the routed estimate
estimate_parasitics -global_routing
report_stage grt
report_clock_tree grt clk

# Check the stage
check_constraints $::env(REPORTS_DIR)/grt.check_setup.txt
check_supplies
scan_check 2 scan_in scan_out

save_stage grt
write_guides $::env(RESULTS_DIR)/grt.guide
