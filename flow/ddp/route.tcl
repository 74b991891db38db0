# ddp detailed route

source [file dirname [info script]]/setup.tcl
load_stage grt
source [file dirname [info script]]/tree.tcl
source flow/common/report.tcl
source flow/common/checks.tcl

set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
read_guides $results/grt.guide

# Route on the tracks, M2 to M7
# The time limit stops a route that does not converge, with its violations
# left in the report.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports/route.drc.rpt -droute_time_limit [setting ROUTE_TIME_LIMIT 3600] -verbose 1

# Count the router's violations
detailed_route -check_only -output_drc $reports/route.drc.rpt
puts "route: [route_violations $reports/route.drc.rpt] router violations"
save_stage route

# Report both corners on extracted wires
extract_wires $results/route.spef
follow_tree
set_propagated_clock [all_clocks]
report_stage route
report_tree route [tile_views]
