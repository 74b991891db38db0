# Clock insertion and skew over both levels

source [file dirname [info script]]/flat_design.tcl

set clock_name [flat_setting SKEW_CLOCK clk]
set insertion_limit [flat_setting INSERTION_LIMIT]
set skew_limit [flat_setting SKEW_LIMIT]
set report [flat_setting SKEW_REPORT]

# Return the early and late arrival of one transition from one clock edge,
# failing where the pin sees both transitions from that edge
proc edge_arrival {pin edge} {
    sta::with_output_to_variable text { report_arrival -digits 3 $pin }
    set pattern [format {\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)} $::clock_name [string map {^ \\^} $edge]]
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        error "check-skew: no arrival from ($::clock_name $edge) at [get_full_name $pin]"
    }
    set found {}
    if {$rise_early ne "---"} {
        lappend found [list $rise_early $rise_late]
    }
    if {$fall_early ne "---"} {
        lappend found [list $fall_early $fall_late]
    }
    if {[llength $found] != 1} {
        error "check-skew: [get_full_name $pin] sees [llength $found] transitions from one clock edge"
    }
    return [lindex $found 0]
}

# Find the time of each source edge
set source [get_ports $clock_name]
set edge_time(^) [lindex [edge_arrival $source ^] 0]
set edge_time(v) [lindex [edge_arrival $source v] 0]

# Collect the clock pins by active edge
set sinks {}
foreach {edge option} {^ -rise_clock v -fall_clock} {
    foreach pin [all_registers -clock_pins -edge_triggered $option $clock_name] {
        lappend sinks [list $pin $edge]
    }
}
set sink_names [lmap sink $sinks { get_full_name [lindex $sink 0] }]
puts "check-skew: [llength $sinks] flop and SRAM clock pins on $clock_name"

# Check that every SRAM is among them
set srams [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x128"]
foreach sram $srams {
    set pin [get_full_name [get_pins -of_objects $sram -filter "name == clk"]]
    if {$pin ni $sink_names} {
        error "check-skew: SRAM clock pin $pin is not a sink of $clock_name"
    }
}
puts "check-skew: [llength $srams] SRAM clock pins among them"

# Measure every sink
set tile_names [lmap tile $tiles { get_full_name $tile }]
set sram_names [lmap sram $srams { get_full_name $sram }]
set rows {}
set count 0
foreach sink $sinks {
    lassign $sink pin edge
    lassign [edge_arrival $pin $edge] early late
    set name [get_full_name $pin]
    set level $flat_top
    if {[lsearch -exact $tile_names [lindex [split $name /] 0]] >= 0} {
        set level tile
    }
    if {[string range $name 0 [string last / $name]-1] in $sram_names} {
        set level sram
    }
    lappend rows [list [expr {$early - $edge_time($edge)}] [expr {$late - $edge_time($edge)}] $level $name]
    incr count
    if {$count % 10000 == 0} {
        puts "check-skew: measured $count pins"
    }
}
if {![llength $rows]} {
    error "check-skew: no clock pins measured"
}

# Write every sink, latest first
set handle [open $report w]
foreach row [lsort -real -decreasing -index 1 $rows] {
    puts $handle [format "%8.1f %8.1f %-4s %s" {*}$row]
}
close $handle
puts "check-skew: every pin in $report"

# Sum up each level
foreach level [list $flat_top tile sram] {
    set members [lsearch -all -inline -index 2 $rows $level]
    if {![llength $members]} {
        continue
    }
    set first [lindex [lsort -real -index 0 $members] 0]
    set last [lindex [lsort -real -decreasing -index 1 $members] 0]
    puts [format "check-skew: %s %d pins, early %.1f ps at %s, late %.1f ps at %s" \
        $level [llength $members] [lindex $first 0] [lindex $first 3] [lindex $last 1] [lindex $last 3]]
}

# Compare with the limits
set first [lindex [lsort -real -index 0 $rows] 0]
set last [lindex [lsort -real -decreasing -index 1 $rows] 0]
set insertion [lindex $last 1]
set skew [expr {[lindex $last 1] - [lindex $first 0]}]
set verdict PASS
set line [format "insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" $insertion $insertion_limit $skew $skew_limit]
if {$insertion > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
}
if {[llength $flat_trial]} {
    set verdict FAIL
    append line ", [join $flat_trial {, }], so the figures are a trial"
}
puts "check-skew: $verdict $line"
if {$verdict ne "PASS"} {
    exit 1
}
