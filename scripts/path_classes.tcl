# Setup endpoints by unit at the slow corner

proc class_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "path-classes: $name is not set"
    }
    return $default
}

set margin [class_setting CLASS_MARGIN 60]
set limit [class_setting CLASS_PATHS 20000]
set report [class_setting CLASS_REPORT]

# Open a stage database of one level, or the flat routed macro
set database [class_setting CLASS_DB none]
if {$database eq "none"} {
    source [file dirname [info script]]/flat_design.tcl
    set source flat
} else {
    read_db $database
    foreach lib [class_setting LIB_FILES] {
        read_liberty $lib
    }
    if {[info exists ::env(MACRO_LIB_FILES)]} {
        foreach lib $::env(MACRO_LIB_FILES) {
            read_liberty $lib
        }
    }
    set wires [class_setting CLASS_WIRES]
    if {$wires ne "ideal"} {
        set ::clock_tree_built 1
    }
    read_sdc [class_setting SDC_FILE]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    if {$wires ne "ideal"} {
        estimate_parasitics -$wires
        read_sdc [class_setting SDC_FILE]
    } else {
        estimate_parasitics -placement
    }
    set source [file tail $database]
}
puts "path-classes: $source, endpoints within $margin ps"

# Read the SLVT twins for the swap estimate
# The flat macro is linked from Liberty alone, so it takes no LEF.
foreach lef [class_setting SLVT_LEF none] {
    if {$lef ne "none" && $source ne "flat"} {
        read_lef $lef
    }
}
foreach lib [class_setting SLVT_LIB_FILES none] {
    if {$lib ne "none"} {
        read_liberty $lib
    }
}

# Name the unit of a pin: the module instances above its cell, tile and column numbers dropped
proc unit_of {name} {
    if {[string first / $name] < 0} {
        regsub {\[.*$} $name {} port
        return "port $port"
    }
    set parts [split [string range $name 0 [expr {[string last / $name] - 1}]] .]
    set units {}
    foreach part [lrange $parts 0 end-1] {
        regsub {\[[0-9]+\]$} $part {} part
        if {$part in {column}} {
            continue
        }
        lappend units $part
    }
    if {[llength $units] == 0} {
        return "(top)"
    }
    return [join [lrange $units 0 1] .]
}

# Split a path into cell, wire and clock figures
proc path_split {path} {
    set cells 0.0
    set wires 0.0
    set previous ""
    set previous_arrival 0.0
    set first 1
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$first} {
            set first 0
        } elseif {[get_property $pin direction] eq "output" && $previous ne "" \
                && [get_property $previous direction] eq "input"} {
            set cells [expr {$cells + $arrival - $previous_arrival}]
        } else {
            set wires [expr {$wires + $arrival - $previous_arrival}]
        }
        set previous $pin
        set previous_arrival $arrival
    }
    return [list $cells $wires]
}

# Estimate what the SLVT twins of the path's cells would buy
proc slvt_gain {path} {
    set swapped {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regsub {_ASAP7_75t_[RL]$} $master {_ASAP7_75t_SL} twin]} {
            continue
        }
        if {[llength [get_lib_cells -quiet */$twin]] == 0} {
            continue
        }
        lappend swapped [list [get_full_name $cell] $master]
        replace_cell $cell $twin
    }
    return $swapped
}

# Collect the endpoints within the margin
set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
puts "path-classes: [llength $ends] endpoints"
set classes [dict create]
foreach path $ends {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
    set key "[unit_of $start] -> [unit_of $end]"
    dict lappend classes $key [list $end [get_property $path slack]]
}

# Report each class by its worst path
set handle [open $report w]
puts $handle "# Slack, clock arrivals, the clock's share (launch - capture - pessimism), cell and wire delays of each class's"
puts $handle "# worst path, and that path's slack gain with its cells swapped to their SLVT twins, in ps"
puts $handle [format "%-58s %6s %8s %8s %8s %8s %8s %8s %8s %s" class count worst launch capture clock cells wires slvt worst_endpoint]
foreach key [dict keys $classes] {
    set paths [dict get $classes $key]
    set endpoint [lindex $paths 0 0]
    set literal [string map {[ \\[ ] \\]} $endpoint]
    set object [get_pins -quiet $literal]
    if {[llength $object] == 0} {
        set object [get_ports $literal]
    }
    set worst [lindex [find_timing_paths -to $object -path_delay max] 0]
    set slack [get_property $worst slack]
    lassign [path_split $worst] cells wires

    # Read the clock arrivals and the pessimism removed from the path's report
    sta::with_output_to_variable text {
        report_checks -to [get_property $worst endpoint] -path_delay max -digits 2
    }
    set latencies [regexp -all -inline -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text]
    set launch [expr {[llength $latencies] >= 2 ? [lindex $latencies 1] : 0.0}]
    set capture [expr {[llength $latencies] >= 4 ? [lindex $latencies 3] : 0.0}]
    set pessimism 0.0
    regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> pessimism
    set skew [expr {$launch - $capture - $pessimism}]

    # Swap the path's cells to SLVT, read the endpoint again, and swap back
    # The flat macro shares one tile module among eight copies, whose cells
    # replace_cell does not retime, so the estimate is left to each level.
    if {$source eq "flat"} {
        puts $handle [format "%-58s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8s %s" $key [llength $paths] $slack \
            $launch $capture $skew $cells $wires - $endpoint]
        continue
    }
    set swapped [slvt_gain $worst]
    set target [get_property $worst endpoint]
    set after [get_property [lindex [find_timing_paths -to $target -path_delay max] 0] slack]
    foreach entry $swapped {
        lassign $entry cell master
        replace_cell [get_cells $cell] $master
    }
    set gain [expr {$after - $slack}]
    puts $handle [format "%-58s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %s (%d cells)" $key [llength $paths] $slack \
        $launch $capture $skew $cells $wires $gain $endpoint [llength $swapped]]
}
close $handle
puts "path-classes: [dict size $classes] classes in $report"
