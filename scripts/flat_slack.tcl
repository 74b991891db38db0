# Flat setup and hold slack

source [file dirname [info script]]/flat_design.tcl

set report_dir [flat_setting REPORT_DIR]
file mkdir $report_dir
set failed 0

# Time each corner
foreach corner $flat_corners {
    foreach {check delay} {setup max hold min} {
        set slack [worst_slack -$delay -corner $corner]
        set total [total_negative_slack -$delay -corner $corner]
        set line [format "%s %s at %s: worst %.1f ps, total %.1f ps" $flat_mode $check $corner $slack $total]
        if {$slack < 0} {
            puts "check-flat: FAIL $line"
            incr failed
        } else {
            puts "check-flat: $line"
        }

        # Write the worst paths
        set report $report_dir/$flat_mode.$corner.$check.txt
        report_checks -path_delay $delay -corner $corner -group_path_count 20 -sort_by_slack -digits 1 > $report
        puts "check-flat: paths in $report"
    }
}

# Give the verdict
if {[llength $flat_trial]} {
    puts "check-flat: FAIL $flat_mode: [join $flat_trial {, }], so the figures are a trial"
    exit 1
}
if {$failed} {
    puts "check-flat: FAIL $flat_mode: $failed negative slacks"
    exit 1
}
puts "check-flat: PASS $flat_mode"
