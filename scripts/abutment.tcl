# Two macros abutted west to east

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "abutment: $name is not set"
    }
    return $::env($name)
}

set corner [setting ABUTMENT_CORNER]
set check [setting ABUTMENT_CHECK]
set model [setting MODEL_FILE]
set report [setting ABUTMENT_REPORT]
set period [setting ABUTMENT_PERIOD]
if {$check ni {setup hold}} {
    error "abutment: unknown check $check"
}
if {![file readable $model]} {
    error "abutment: cannot read $model"
}
read_liberty $model

# Join the stream pins of two copies
# The pins abut, so every link is a wire of no length. Pins off the stream
# are left open, because no link path passes them.
set wrapper [file rootname $report].v
set file [open $wrapper w]
puts $file "module ddp_pair (clk);
  input clk;
  wire link_valid, link_row, link_credit;
  wire \[63:0\] link_data;
  ddp u_west (.clk(clk), .east_valid(link_valid), .east_row(link_row), .east_data(link_data), .east_credit(link_credit));
  ddp u_east (.clk(clk), .west_valid(link_valid), .west_row(link_row), .west_data(link_data), .west_credit(link_credit));
endmodule"
close $file
read_verilog $wrapper
link_design ddp_pair

# Clock both macros at once
# Nothing lies between the clock port and the two clock pins, so both see the
# edge at the same time. The clock is propagated all the same: an ideal clock
# takes each model's own insertion off its arcs, the latest off the launch and
# the earliest off the capture, which hides the spread of the macro's tree.
# Period (the grade's), margins and derates are the macro's SDC. The models' clock-to-output
# arcs are written without derates and their setup and hold arcs with them, so
# the cell derates reach only the launching arcs.
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Time every link
set delay [expr {$check eq "setup" ? "max" : "min"}]
set directions {
    eastward {u_east/west_valid u_east/west_row u_east/west_data[*]}
    westward {u_west/east_credit}
}
set out [open $report.tmp w]
puts $out "# $check at $corner, slack of each link in ps"
puts $out [format "%-10s %-26s %-26s %10s %10s %10s" direction from to arrival required slack]
set failed 0
foreach {direction patterns} $directions {
    set ends [get_pins $patterns]
    set worst {}
    foreach end $ends {
        set to [get_full_name $end]
        set paths [find_timing_paths -to $end -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            puts "abutment: no $check path reaches $to"
            incr failed
            continue
        }
        set path [lindex $paths 0]
        set from [get_full_name [get_property $path startpoint]]
        set arrival [get_property $path arrival]
        set required [get_property $path required]
        set slack [get_property $path slack]
        puts $out [format "%-10s %-26s %-26s %10.2f %10.2f %10.2f" $direction $from $to $arrival $required $slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack $from $to $arrival $required]
        }
        if {$slack < 0} {
            incr failed
        }
    }
    if {![llength $worst]} {
        puts "abutment: no $direction link found"
        incr failed
        continue
    }
    lassign $worst slack from to arrival required
    puts [format "abutment: %s at %s, %s, %d link(s): worst slack %.1f ps, %s to %s (arrival %.1f ps, required %.1f ps)" \
        $check $corner $direction [llength $ends] $slack $from $to $arrival $required]
}
close $out
file rename -force $report.tmp $report

# Give the verdict
if {$failed} {
    puts "abutment: $check at $corner missed on $failed links, table in $report"
    exit 1
}
puts "abutment: $check at $corner met on every link, table in $report"
