# Slew on the clock tree against the SDC's clock-path limits

# Record each clock-path limit as the SDC sets it
set clock_slew_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -glob $args -*]
        if {[llength $values] != 2} {
            error "check-clock-slew: cannot read set_max_transition $args"
        }
        lassign $values limit objects
        foreach clock $objects {
            if {[catch {get_name $clock} name] || ![llength [get_clocks -quiet $name]]} {
                error "check-clock-slew: a clock-path limit on $clock, which is no clock"
            }
            dict set ::clock_slew_limits $name $limit
        }
    }
    ::sdc_set_max_transition {*}$args
}

source [file dirname [info script]]/flat_design.tcl

set corner [flat_setting CORNER]
set report [flat_setting SLEW_REPORT]
set where "$flat_top $flat_mode at $corner"

# Stop where the SDC sets no limit
if {![dict size $clock_slew_limits]} {
    puts "check-clock-slew: $where has no clock-path slew limit in [flat_setting SDC_FILE], nothing to measure"
    if {[llength $flat_trial]} {
        puts "check-clock-slew: FAIL $where: [join $flat_trial {, }]"
        exit 1
    }
    exit 0
}
dict for {clock limit} $clock_slew_limits {
    puts "check-clock-slew: $where limits $clock to $limit ps"
}

# Measure every pin of the clock network
set measured 0
set over {}
foreach pin [concat [get_ports *] [get_pins -hierarchical *]] {
    if {[get_property $pin is_hierarchical]} {
        continue
    }
    set limits {}
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]
        if {[dict exists $clock_slew_limits $name]} {
            lappend limits [dict get $clock_slew_limits $name]
        }
    }
    if {![llength $limits]} {
        continue
    }
    set limit [tcl::mathfunc::min {*}$limits]
    set slew [get_property $pin slew_max]
    incr measured
    if {$slew > $limit} {
        lappend over [list $slew $limit [get_full_name $pin]]
    }
}
if {!$measured} {
    error "check-clock-slew: $where found no clock pin under a limit"
}

# Write the pins over their limit, worst first
set handle [open $report w]
foreach row [lsort -real -decreasing -index 0 $over] {
    puts $handle [format "%8.1f %8.1f %s" {*}$row]
}
close $handle
foreach row [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "check-clock-slew: %.1f ps over %s ps at %s" {*}$row]
}

# Give the verdict
set verdict PASS
set line "$where: [llength $over] of $measured clock pins over their limit"
if {[llength $over]} {
    set verdict FAIL
}
if {[llength $flat_trial]} {
    set verdict FAIL
    append line ", [join $flat_trial {, }], so the figures are a trial"
}
puts "check-clock-slew: $verdict $line, list in $report"
if {$verdict ne "PASS"} {
    exit 1
}
