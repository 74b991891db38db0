# Stage reports

# Return the names of the session's corners
proc corner_names {} {
    lmap scene [sta::scenes] { $scene name }
}

# Write timing and size figures of a stage to REPORTS_DIR
proc report_stage {name} {
    set dir $::env(REPORTS_DIR)
    file mkdir $dir
    set handle [open $dir/$name.summary.txt w]

    # Collect the figures of each corner
    foreach corner [corner_names] {
        set wns [worst_slack -max -corner $corner]
        set tns [total_negative_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set hold_tns [total_negative_slack -min -corner $corner]
        puts $handle [format "%-6s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $corner $wns $tns $hold $hold_tns]
        puts [format "report: %s at %s: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $name $corner $wns $tns $hold $hold_tns]
    }

    # Write the summary
    set failing [sta::endpoint_violation_count max]
    sta::with_output_to_variable usage { report_design_area }
    set area [string trim $usage]
    puts $handle "failing_endpoints $failing"
    puts $handle $area
    close $handle
    puts "report: $name: $failing failing endpoints, $area"

    # Write the worst paths
    report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $dir/$name.setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/$name.hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$name.drv.txt
}

# Write the clock tree's insertion and skew at each corner.
# Every cell and net carries a 5% derate, so the latency without derates of the
# earliest register is its early arrival over 0.95, and that of the latest its
# late arrival over 1.05.
proc report_clock_tree {name clock} {
    set dir $::env(REPORTS_DIR)
    set handle [open $dir/$name.clock.txt w]
    foreach corner [corner_names] {
        sta::with_output_to_variable text { report_clock_latency -clock $clock -corner $corner -digits 2 }
        puts $handle "corner $corner"
        puts $handle $text
        if {![regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} $text -> early late]} {
            close $handle
            error "report_clock_tree: no latency line for $clock at $corner"
        }
        set first [expr {$early / 0.95}]
        set last [expr {$late / 1.05}]
        set line [format "%s at %s: insertion %.1f to %.1f ps, skew %.1f ps" $clock $corner $first $last [expr {$last - $first}]]
        puts $handle $line
        puts "report: $line"
    }
    close $handle
}
