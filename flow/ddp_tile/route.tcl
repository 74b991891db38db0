# Tile detailed route

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl

open_stage grt global_routing
read_guides $::env(RESULTS_DIR)/grt.guide

# Route on the tracks, M2 to M5
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
    -output_drc $::env(REPORTS_DIR)/route.drc.rpt -verbose 1

# Count the router's violations
puts "report: route: [route_violations $::env(REPORTS_DIR)/route.drc.rpt] router violations"
save_stage route

# Report both corners on extracted wires
estimate_wires extraction
report_stage route
report_clock_tree route clk
