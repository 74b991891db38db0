# ddp global route

source [file dirname [info script]]/setup.tcl
load_stage cts
source [file dirname [info script]]/tree.tcl
source flow/common/report.tcl

set block [ord::get_db_block]
set_dont_use [setting DONT_USE]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Keep signals to M7 and the clock trunks on M6 and M7
# M8 and M9 stay with the chip. The clock range binds the clock nets that
# reach no register or macro, which are the trunk and the upper levels of
# the local trees.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25

# Route on the gcell grid
global_route -congestion_report_file $reports/grt.congestion.rpt -verbose

# Time against the routed wires
estimate_parasitics -global_routing
follow_tree
set_propagated_clock [all_clocks]
global_route -start_incremental

# Balance the leaves again on the routed clock wires
# The tree was balanced on estimates at M5, while the trunk and the upper
# levels of the local trees now run on M6 and M7. The hold repair below then
# sees the clock as it stays.
balance_leaves grt global_routing
even_leaves grt global_routing

# Repair setup and hold
repair_design
repair_timing -setup -setup_margin 10
set before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]
puts "grt: [expr {[llength [$block getInsts]] - $before}] hold buffers"
detailed_placement

global_route -end_incremental -congestion_report_file $reports/grt.congestion.rpt
check_placement -verbose
global_connect

# Check antennas
# The kit's technology LEF states no antenna rules, so a repair here would
# only use metal jumpers.
set antennas [check_antennas -report_file $reports/grt.antenna.txt]
puts "grt: $antennas antenna violations"
if {$antennas} {
  repair_antennas -jumper_only
  set antennas [check_antennas -report_file $reports/grt.antenna.txt]
  if {$antennas} {
    error "grt: $antennas antenna violations after repair"
  }
}

# Report both corners on the routed estimate
estimate_parasitics -global_routing
report_stage grt
report_tree grt [tile_views]

save_stage grt
write_guides $results/grt.guide
