# Stage reports

# Write timing and size figures of a stage to REPORTS_DIR
proc report_stage {name} {
    set dir $::env(REPORTS_DIR)
    file mkdir $dir

    # Collect the summary figures
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set failing [sta::endpoint_violation_count max]
    set hold [sta::worst_slack -min]
    set area [sta::with_output_to_variable usage { report_design_area }]

    # Write the summary
    set handle [open $dir/$name.summary.txt w]
    puts $handle [format "setup_wns_ps      %.1f" $wns]
    puts $handle [format "setup_tns_ps      %.1f" $tns]
    puts $handle "failing_endpoints $failing"
    puts $handle [format "hold_wns_ps       %.1f" $hold]
    puts $handle [string trim $usage]
    close $handle
    puts "report: $name"
    puts [format "  WNS %.1f ps, TNS %.1f ps, %d failing endpoints, hold WNS %.1f ps" $wns $tns $failing $hold]
    puts "  [string trim $usage]"

    # Write the worst paths
    report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $dir/$name.setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/$name.hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$name.drv.txt
}
