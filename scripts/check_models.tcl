# Port timing of the Liberty models against the flat block

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "check-models: $name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        error "check-models: cannot read $path"
    }
    return $path
}

set side [setting CHECK_SIDE]
set corner [setting CHECK_CORNER]

# Keep the worst path end of each clock with its figure
# Inputs are taken by the clock of their endpoint, outputs by that of their
# startpoint. Every figure is a time at the pin after the launching edge at
# the clock pin: the latest (setup) or earliest (hold) arrival that an input
# may have, and the latest or earliest arrival at an output.
proc worst_ends {ends check side} {
    set worst {}
    foreach end $ends {
        set clock [get_property $end ${side}_clock]
        if {$clock eq ""} {
            continue
        }
        set clock [get_name $clock]
        set slack [get_property $end slack]
        if {$check in {setup hold}} {
            set start [get_property [lindex [get_property $end points] 0] arrival]
            set figure [expr {$check eq "setup" ? $start + $slack : $start - $slack}]
        } else {
            set figure [get_property $end arrival]
        }
        if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $slack $figure [get_full_name [get_property $end $side]]]
        }
    }
    return $worst
}

# Write the figures of every port
proc port_figures {table} {
    set out [open $table.tmp w]
    set inputs [lsort [lmap port [all_inputs] { get_full_name $port }]]
    set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
    foreach port $inputs {
        puts $out "port $port input"
    }
    foreach port $outputs {
        puts $out "port $port output"
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
    }
    set rows 0
    foreach port [concat $inputs $outputs] {
        if {$port in $clock_ports} {
            continue
        }
        foreach edge {rise fall} {
            if {$port in $inputs} {
                set queries [list setup -${edge}_from max endpoint hold -${edge}_from min endpoint]
            } else {
                set queries [list output_max -${edge}_to max startpoint output_min -${edge}_to min startpoint]
            }
            foreach {check option delay side} $queries {
                set ends [find_timing_paths $option [get_ports $port] -path_delay $delay -group_path_count 1]
                dict for {clock found} [worst_ends $ends $check $side] {
                    lassign $found slack figure pin
                    puts $out [format "arc %s %s %s %s %.2f %s" $port $edge $check $clock $figure $pin]
                    incr rows
                }
            }
        }
    }
    puts $out "end $rows"
    close $out
    file rename -force $table.tmp $table
    return $rows
}

# Read the same constraints on both sides
# The SDC is read as before the tree, so that its port delays count from the
# clock ports: a model has no register that a reference pin could name, and
# its arcs hold the insertion already. Its cell derates then reach only the
# model's clock-to-output arcs, which are written without them, while the
# model's setup and hold arcs carry them from the flat session.
proc read_constraints {sdc} {
    set ::env(DDP_MODE) func
    set ::env(DDP_NO_DRIVERS) 1
    set ::clock_tree_built 0
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # Time the resets as clocked inputs
    # A Liberty arc counts from the clock pin with the insertion included, so
    # it cannot follow the SDC's set_max_delay -ignore_clock_latency on the
    # resets. Both sides drop that bound and time each reset against the clock
    # of its synchronizer instead, hold staying false.
    unset_path_exceptions -setup -from [get_ports {rst_n frst_n}]
    set_input_delay 0 -clock clk [get_ports rst_n]
    set_input_delay 0 -clock fclk [get_ports frst_n]
}

# Time the flat block from both levels' final netlists and parasitics
if {$side eq "flat"} {
    set table [setting CHECK_TABLE]
    foreach lib [concat [setting LIB_FILES] [setting MACRO_LIB_FILES]] {
        read_liberty [readable $lib]
    }
    read_verilog [readable [setting NETLIST]]
    read_verilog [readable [setting TILE_NETLIST]]
    link_design ddp
    set tiles [get_cells -hierarchical -filter "ref_name == ddp_tile"]
    if {[llength $tiles] != 8} {
        error "check-models: [llength $tiles] tile instances in ddp, not 8"
    }
    read_spef [readable [setting SPEF]]
    set tile_spef [readable [setting TILE_SPEF]]
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_spef
    }
    read_constraints [readable [setting SDC_FILE]]
    puts "check-models: flat block at $corner with [llength $tiles] tiles"
    set rows [port_figures $table]

    # Note the mean clock arrivals that the budgets count from
    set ::clock_tree_built 1
    foreach clock {clk fclk} {
        puts [format "check-models: flat at %s: mean %s arrival %.1f ps" $corner $clock [mean_clock_arrival $clock]]
    }
    puts "check-models: flat at $corner: $rows arcs in $table"
    exit 0
}

# Time the model in a wrapper of its ports
# The SRAM's view is read as well, so that the SDC's SRAM derate names a
# library cell here too. No SRAM is placed, so it derates nothing.
if {$side eq "model"} {
    set table [setting CHECK_TABLE]
    set model [readable [setting MODEL_FILE]]
    read_liberty $model
    foreach lib [setting MACRO_LIB_FILES] {
        read_liberty [readable $lib]
    }

    # Write the wrapper from the model's cell
    set file [open $model]
    set text [read $file]
    close $file
    set start [string first "cell (\"ddp\")" $text]
    if {$start < 0} {
        error "check-models: no cell ddp in $model"
    }
    set body [string range $text $start end]
    set widths {}
    foreach {- type high low} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*bit_from : (\d+);\s*bit_to : (\d+);} $text] {
        dict set widths $type "\[$high:$low\] "
    }
    set declarations {}
    set connections {}
    foreach {- name type direction} [regexp -all -inline {\n    bus\("(\w+)"\) \{\s*bus_type : (\w+);\s*direction : (\w+);} $body] {
        lappend declarations "  $direction [dict get $widths $type]$name;"
        lappend connections ".$name\($name\)"
    }
    foreach {- name direction} [regexp -all -inline {\n    pin\("(\w+)"\) \{\s*direction : (\w+);} $body] {
        lappend declarations "  $direction $name;"
        lappend connections ".$name\($name\)"
    }
    if {![llength $connections]} {
        error "check-models: no pins in the cell of $model"
    }
    set names [lmap connection $connections { regsub {^\.(\w+)\(.*$} $connection {\1} }]
    set wrapper [file rootname $table].v
    set file [open $wrapper w]
    puts $file "module ddp_model_check ([join $names {, }]);"
    puts $file [join $declarations "\n"]
    puts $file "  ddp u_model ([join $connections {, }]);"
    puts $file "endmodule"
    close $file

    read_verilog $wrapper
    link_design ddp_model_check
    read_constraints [readable [setting SDC_FILE]]
    puts "check-models: model $model at $corner with [llength $names] port names"
    set rows [port_figures $table]
    puts "check-models: model at $corner: $rows arcs in $table"
    exit 0
}

# Read one side's table
proc read_table {path} {
    set ports {}
    set arcs {}
    set ended 0
    set file [open [readable $path]]
    while {[gets $file line] >= 0} {
        if {$ended} {
            error "check-models: $path goes on after its end line"
        }
        if {[regexp {^port (\S+) (input|output)$} $line -> port direction]} {
            dict set ports $port $direction
        } elseif {[regexp {^arc (\S+) (rise|fall) (setup|hold|output_max|output_min) (\S+) (-?[0-9]+\.[0-9]+) (\S+)$} $line -> port edge check clock figure pin]} {
            dict set arcs [list $port $edge $check $clock] [list $figure $pin]
        } elseif {[regexp {^end (\d+)$} $line -> count]} {
            if {$count != [dict size $arcs]} {
                error "check-models: $path ends with $count arcs but holds [dict size $arcs]"
            }
            set ended 1
        } else {
            error "check-models: cannot parse line of $path: $line"
        }
    }
    close $file
    if {!$ended} {
        error "check-models: $path has no end line"
    }
    return [list $ports $arcs]
}

# Compare the two sides
if {$side eq "compare"} {
    set limit [setting CHECK_LIMIT]
    set report [setting CHECK_REPORT]
    lassign [read_table [setting FLAT_TABLE]] flat_ports flat_arcs
    lassign [read_table [setting MODEL_TABLE]] model_ports model_arcs
    set problems {}

    # Match the ports
    dict for {port direction} $flat_ports {
        if {![dict exists $model_ports $port]} {
            lappend problems "port $port missing from the model"
        } elseif {[dict get $model_ports $port] ne $direction} {
            lappend problems "port $port is an $direction of the block but not of the model"
        }
    }
    dict for {port direction} $model_ports {
        if {![dict exists $flat_ports $port]} {
            lappend problems "port $port of the model is not in the block"
        }
    }

    # Match the arcs
    set keys [lsort -unique [concat [dict keys $flat_arcs] [dict keys $model_arcs]]]
    set out [open $report.tmp w]
    puts $out "# $corner, figures in ps after the launching edge at the clock pin"
    puts $out "# setup, hold: latest and earliest arrival that passes at an input"
    puts $out "# output_max, output_min: latest and earliest arrival at an output"
    puts $out [format "%-22s %-4s %-10s %-5s %10s %10s %8s  %s" port edge check clock flat model diff "flat path end"]
    set compared 0
    set worst {}
    foreach key $keys {
        lassign $key port edge check clock
        set in_flat [dict exists $flat_arcs $key]
        set in_model [dict exists $model_arcs $key]
        set flat_figure [expr {$in_flat ? [lindex [dict get $flat_arcs $key] 0] : "none"}]
        set model_figure [expr {$in_model ? [lindex [dict get $model_arcs $key] 0] : "none"}]
        set pin [expr {$in_flat ? [lindex [dict get $flat_arcs $key] 1] : "-"}]
        if {!$in_flat || !$in_model} {
            lappend problems "$port $edge $check against $clock only in the [expr {$in_flat ? {block} : {model}}]"
            puts $out [format "%-22s %-4s %-10s %-5s %10s %10s %8s  %s" $port $edge $check $clock $flat_figure $model_figure missing $pin]
            continue
        }
        incr compared
        set diff [expr {$model_figure - $flat_figure}]
        if {![llength $worst] || abs($diff) > abs([lindex $worst end])} {
            set worst [list $port $edge $check $clock $flat_figure $model_figure $diff]
        }
        if {abs($diff) > $limit} {
            lappend problems [format "%s %s %s against %s: model %.2f, block %.2f, %+.2f ps" $port $edge $check $clock $model_figure $flat_figure $diff]
        }
        puts $out [format "%-22s %-4s %-10s %-5s %10.2f %10.2f %+8.2f  %s" $port $edge $check $clock $flat_figure $model_figure $diff $pin]
    }
    close $out
    file rename -force $report.tmp $report

    # List the ports that neither side times
    set timed [lsort -unique [lmap key $keys { lindex $key 0 }]]
    set untimed [lmap port [lsort [dict keys $flat_ports]] { expr {$port in $timed ? [continue] : $port} }]
    puts "check-models: $corner ports without an arc on either side: [join $untimed {, }]"

    # Give the corner's verdict
    if {!$compared} {
        lappend problems "no arc compared"
    } else {
        lassign $worst port edge check clock flat_figure model_figure diff
        puts [format "check-models: %s worst arc %s %s %s against %s: block %.2f ps, model %.2f ps, difference %+.2f ps" \
            $corner $port $edge $check $clock $flat_figure $model_figure $diff]
    }
    puts "check-models: $corner compared $compared arcs, table in $report"
    foreach problem [lrange $problems 0 19] {
        puts "check-models: $corner $problem"
    }
    if {[llength $problems] > 20} {
        puts "check-models: $corner and [expr {[llength $problems] - 20}] more problems, see $report"
    }
    if {[llength $problems]} {
        set plural [expr {[llength $problems] == 1 ? "" : "s"}]
        puts "check-models: $corner fails, [llength $problems] problem$plural in $compared arcs"
        exit 1
    }
    puts "check-models: $corner passes, $compared arcs within $limit ps"
    exit 0
}

error "check-models: unknown side $side"
