# Port timing and clock insertion of the Liberty models against the flat block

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
# An input's start arrival is its input delay, which no slew or load moves,
# so it is read from the path once and kept for the later points. In a flat
# session the layout tool gives no path point an arrival from the 1,024th
# path end on, and the check makes some 12,000.
set arc_starts {}

proc worst_ends {ends check side port edge} {
    set worst {}
    foreach end $ends {
        set clock [get_property $end ${side}_clock]
        if {$clock eq ""} {
            continue
        }
        set clock [get_name $clock]
        set slack [get_property $end slack]
        if {$check in {setup hold}} {
            set key [list $port $edge $check $clock]
            if {![dict exists $::arc_starts $key]} {
                dict set ::arc_starts $key [get_property [lindex [get_property $end points] 0] arrival]
            }
            set start [dict get $::arc_starts $key]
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

# List the ports by direction
proc port_lines {} {
    set lines {}
    foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
        foreach port [lsort [lmap port $ports { get_full_name $port }]] {
            lappend lines "port $port $direction"
        }
    }
    return $lines
}

# Return the source ports of every clock
proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        lappend ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
    }
    return [lsort -unique $ports]
}

# Operating points of the check
# Each point is a clock slew at clk and fclk, a slew at every other input and
# a load on every output. No arc depends on both the data slew and the load,
# so those two step together, and every clock slew meets every pair.
proc check_points {} {
    set slews [setting CHECK_SLEWS]
    set loads [setting CHECK_LOADS]
    foreach value [concat $slews $loads] {
        if {![string is double -strict $value] || $value < 0} {
            error "check-models: $value is no slew or load"
        }
    }
    if {[llength $slews] != [llength $loads]} {
        error "check-models: [llength $slews] slews against [llength $loads] loads"
    }
    set points {}
    foreach clock_slew $slews {
        foreach data_slew $slews load $loads {
            lappend points [list $clock_slew/$data_slew/$load $clock_slew $data_slew $load]
        }
    }
    return $points
}

# Drive and load the ports at one point
proc apply_point {point} {
    lassign $point - clock_slew data_slew load
    set clocks [clock_ports]
    set data [lmap port [all_inputs] { expr {[get_full_name $port] in $clocks ? [continue] : $port} }]
    set_input_transition $clock_slew [get_ports $clocks]
    set_input_transition $data_slew $data
    set_load $load [all_outputs]
}

# List the figures of every port arc at the point applied
# The inputs go first, so that the first point reads their start arrivals
# from its earliest path ends.
proc arc_lines {name} {
    set lines {}
    set inputs [lsort [lmap port [all_inputs] { get_full_name $port }]]
    set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
    set clocks [clock_ports]
    foreach port [concat $inputs $outputs] {
        if {$port in $clocks} {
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
                dict for {clock found} [worst_ends $ends $check $side $port $edge] {
                    lassign $found slack figure pin
                    lappend lines [format "arc %s %s %s %s %s %.2f %s" $port $edge $check $clock $name $figure $pin]
                }
            }
        }
    }
    return $lines
}

# Time every point and list its arcs
proc point_lines {where} {
    set lines {}
    foreach point [check_points] {
        lassign $point name clock_slew data_slew load
        apply_point $point
        set arcs [arc_lines $name]
        lappend lines "point $name clock $clock_slew data $data_slew load $load" {*}$arcs
        puts "check-models: $where: [llength $arcs] arcs at clock slew $clock_slew ps, data slew $data_slew ps, load $load fF"
    }
    return $lines
}

# Write one side's table, closed by its count of arcs
proc write_table {table lines} {
    set rows [llength [lsearch -all $lines "arc *"]]
    set out [open $table.tmp w]
    puts $out [join $lines "\n"]
    puts $out "end $rows"
    close $out
    file rename -force $table.tmp $table
    return $rows
}

# Return the early and late arrivals at a pin from one edge of a clock
proc edge_arrivals {pin clock symbol} {
    sta::with_output_to_variable text { report_arrival -digits 3 $pin }
    set pattern [format {\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)} $clock [string map {^ \\^} $symbol]]
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        error "check-models: no arrival from ($clock $symbol) at [get_full_name $pin]"
    }
    set found {}
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {$early ne "---"} {
            lappend found [list $early $late]
        }
    }
    if {![llength $found]} {
        error "check-models: no arrival from ($clock $symbol) at [get_full_name $pin]"
    }
    return $found
}

# List the clock tree figures of one clock port
# The models' clock tree paths were measured to hold arrivals without
# derates, at every register and SRAM clock pin of the clock, falling-edge
# flops and the tiles' registers included and clock gates left out, with
# cell_rise from the rising edge at the port and cell_fall from the falling
# one whatever edge a pin takes. So the derates come off here, after the
# port figures. The arrivals are taken at each of the given slews at the port.
proc tree_figures {clock tile_names slews} {
    if {[llength [all_registers -clock_pins -level_sensitive -clock $clock]]} {
        error "check-models: latch enables on $clock, which no model was measured with"
    }
    set rising [all_registers -clock_pins -edge_triggered -rise_clock $clock]
    set falling [all_registers -clock_pins -edge_triggered -fall_clock $clock]
    set sinks [concat $rising $falling]
    if {![llength $sinks]} {
        error "check-models: no register or SRAM clock pin on $clock"
    }
    unset_timing_derate

    # Count the pins inside the tiles and at the SRAMs
    set in_tiles 0
    set at_srams 0
    foreach pin $sinks {
        if {[lindex [split [get_full_name $pin] /] 0] in $tile_names} {
            incr in_tiles
        }
        if {[get_property [$pin instance] ref_name] eq "fakeram_256x128"} {
            incr at_srams
        }
    }
    set lines [list [format "sinks %s %d rising %d falling %d tile %d sram %d" \
        $clock [llength $sinks] [llength $rising] [llength $falling] $in_tiles $at_srams]]

    # Find the earliest and latest arrival from each edge at each slew
    set port [get_ports $clock]
    foreach port_slew $slews {
        set_input_transition $port_slew $port
        foreach edge {rise fall} symbol {^ v} {
            set start [lindex [edge_arrivals $port $clock $symbol] 0 0]
            set first {}
            set last {}
            foreach pin $sinks {
                foreach found [edge_arrivals $pin $clock $symbol] {
                    lassign $found early late
                    if {![llength $first] || $early < [lindex $first 0]} {
                        set first [list $early $pin]
                    }
                    if {![llength $last] || $late > [lindex $last 0]} {
                        set last [list $late $pin]
                    }
                }
            }
            foreach kind {min max} found [list $first $last] {
                lassign $found arrival pin
                set slew [get_property $port slew_${kind}_$edge]
                lappend lines [format "tree %s %s %s %.2f %.2f %s" $clock $kind $edge $slew \
                    [expr {$arrival - $start}] [get_full_name $pin]]
            }
        }
    }
    return $lines
}

# List the clock tree path tables of one pin of a model
# Each line holds the slew index and the values, or - for a scalar.
proc tree_tables {text pin} {
    set pattern [string map [list PIN $pin] {\n\s*pin\s*\(\s*"?PIN"?\s*\)\s*\{}]
    if {![regexp -indices $pattern $text found]} {
        error "check-models: no pin $pin in the model"
    }
    set body [string range $text [lindex $found 1] end]
    if {[regexp -indices {\n\s*(pin|bus)\s*\(} $body found]} {
        set body [string range $body 0 [lindex $found 0]]
    }
    set starts [lmap found [regexp -all -indices -inline {timing\s*\(\s*\)\s*\{} $body] { lindex $found 0 }]
    lappend starts [string length $body]
    set lines {}
    set kinds {}
    foreach begin [lrange $starts 0 end-1] end [lrange $starts 1 end] {
        set group [string range $body $begin [expr {$end - 1}]]
        if {![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path"?\s*;} $group -> kind]} {
            continue
        }
        if {$kind in $kinds} {
            error "check-models: two ${kind}_clock_tree_path groups on $pin"
        }
        lappend kinds $kind
        set tables 0
        foreach edge {rise fall} {
            set pattern [string map [list EDGE $edge] {cell_EDGE\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}}]
            if {![regexp $pattern $group -> template table]} {
                if {[regexp "cell_$edge" $group]} {
                    error "check-models: cannot parse the cell_$edge table of ${kind}_clock_tree_path on $pin"
                }
                continue
            }
            set strings [regexp -all -inline {"([^"]*)"} [lindex [regexp -inline {values\s*\(([^)]*)\)} $table] 1]]
            if {[llength $strings] != 2} {
                error "check-models: cell_$edge of ${kind}_clock_tree_path on $pin is not a single row"
            }
            set values [lmap value [split [lindex $strings 1] ,] { string trim $value }]
            set index {}
            if {[regexp {index_1\s*\(\s*"([^"]*)"\s*\)} $table -> row]} {
                set index [lmap value [split $row ,] { string trim $value }]
            } elseif {$template ne "scalar"} {
                set pattern [string map [list NAME $template] {lu_table_template\s*\(\s*"?NAME"?\s*\)\s*\{([^\}]*)\}}]
                if {![regexp $pattern $text -> definition]} {
                    error "check-models: no template $template for ${kind}_clock_tree_path on $pin"
                }
                if {![regexp {variable_1\s*:\s*input_net_transition\s*;} $definition] || [regexp {variable_2} $definition]
                    || ![regexp {index_1\s*\(\s*"([^"]*)"\s*\)} $definition -> row]} {
                    error "check-models: template $template is not a table over the input slew"
                }
                set index [lmap value [split $row ,] { string trim $value }]
            }
            foreach value [concat $index $values] {
                if {![string is double -strict $value]} {
                    error "check-models: cannot read $value in cell_$edge of ${kind}_clock_tree_path on $pin"
                }
            }
            if {[llength $index] ? [llength $index] != [llength $values] : [llength $values] != 1} {
                error "check-models: cell_$edge of ${kind}_clock_tree_path on $pin has [llength $values] values for [llength $index] slews"
            }
            set slews [expr {[llength $index] ? [join $index ,] : "-"}]
            lappend lines "table $pin $kind $edge $slews [join $values ,]"
            incr tables
        }
        if {!$tables} {
            error "check-models: no delay table in ${kind}_clock_tree_path on $pin"
        }
    }
    return $lines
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
    set lines [concat [port_lines] [point_lines "flat at $corner"]]

    # Note the mean clock arrivals that the budgets count from
    # They are taken with no slew at the clock pins, as the models are written.
    set_input_transition 0 [get_ports [clock_ports]]
    set ::clock_tree_built 1
    foreach clock {clk fclk} {
        puts [format "check-models: flat at %s: mean %s arrival %.1f ps" $corner $clock [mean_clock_arrival $clock]]
    }

    # Measure the clock tree of clk, without derates from here on
    set clock_slews [lsort -unique -real [lmap point [check_points] { lindex $point 1 }]]
    set tree [tree_figures clk [lmap tile $tiles { get_full_name $tile }] $clock_slews]
    lassign [lindex $tree 0] - - count - rising - falling - in_tiles - at_srams
    puts "check-models: flat at $corner: clk reaches $count clock pins, $rising rising-edge and $falling falling-edge, $in_tiles in the tiles and $at_srams at SRAMs"
    lappend lines {*}$tree

    set rows [write_table $table $lines]
    puts "check-models: flat at $corner: $rows arc figures and [expr {[llength $tree] - 1}] clock tree figures in $table"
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
    set lines [concat [port_lines] [point_lines "model at $corner"]]

    # Read the clock tree paths of clk
    set tree [tree_tables $text clk]
    if {[llength $tree] < 4} {
        puts "check-models: model at $corner: only [llength $tree] clock tree path tables on clk"
    }
    lappend lines {*}$tree

    set rows [write_table $table $lines]
    puts "check-models: model at $corner: $rows arc figures and [llength $tree] clock tree path tables in $table"
    exit 0
}

# Read one side's table
proc read_table {path} {
    set ports {}
    set points {}
    set arcs {}
    set sinks {}
    set trees {}
    set tables {}
    set ended 0
    set file [open [readable $path]]
    while {[gets $file line] >= 0} {
        if {$ended} {
            error "check-models: $path goes on after its end line"
        }
        if {[regexp {^port (\S+) (input|output)$} $line -> port direction]} {
            dict set ports $port $direction
        } elseif {[regexp {^point (\S+) clock (\S+) data (\S+) load (\S+)$} $line -> name clock_slew data_slew load]} {
            dict set points $name [list $clock_slew $data_slew $load]
        } elseif {[regexp {^arc (\S+) (rise|fall) (setup|hold|output_max|output_min) (\S+) (\S+) (-?[0-9]+\.[0-9]+) (\S+)$} $line -> port edge check clock point figure pin]} {
            if {![dict exists $points $point]} {
                error "check-models: $path gives an arc at point $point before the point"
            }
            dict set arcs [list $port $edge $check $clock $point] [list $figure $pin]
        } elseif {[regexp {^sinks (\S+) (\d+) rising (\d+) falling (\d+) tile (\d+) sram (\d+)$} $line -> clock count rising falling in_tiles at_srams]} {
            dict set sinks $clock [list $count $rising $falling $in_tiles $at_srams]
        } elseif {[regexp {^tree (\S+) (min|max) (rise|fall) (-?[0-9]+\.[0-9]+) (-?[0-9]+\.[0-9]+) (\S+)$} $line -> clock kind edge slew figure pin]} {
            dict set trees [list $clock $kind $edge $slew] [list $figure $pin]
        } elseif {[regexp {^table (\S+) (min|max) (rise|fall) (\S+) (\S+)$} $line -> pin kind edge slews values]} {
            dict set tables [list $pin $kind $edge] [list [expr {$slews eq "-" ? {} : [split $slews ,]}] [split $values ,]]
        } elseif {[regexp {^end (\d+)$} $line -> count]} {
            if {$count != [dict size $arcs]} {
                error "check-models: $path ends with $count arc figures but holds [dict size $arcs]"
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
    return [list $ports $points $arcs $sinks $trees $tables]
}

# Interpolate a table over the input slew, linearly beyond its ends
proc interpolate {slews values slew} {
    if {![llength $slews]} {
        return [lindex $values 0]
    }
    if {[llength $slews] == 1} {
        error "check-models: a table of one slew, $slews"
    }
    foreach low [lrange $slews 0 end-1] high [lrange $slews 1 end] {
        if {$high <= $low} {
            error "check-models: slew index $slews does not rise"
        }
    }
    set last [expr {[llength $slews] - 2}]
    for {set i 0} {$i < $last && $slew > [lindex $slews $i+1]} {incr i} {}
    lassign [lrange $slews $i $i+1] s0 s1
    lassign [lrange $values $i $i+1] d0 d1
    expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}
}

# Describe a point by what an arc of the check depends on
proc point_text {points name check} {
    lassign [dict get $points $name] clock_slew data_slew load
    if {$check in {setup hold}} {
        return "clock slew $clock_slew ps, data slew $data_slew ps"
    }
    return "clock slew $clock_slew ps, load $load fF"
}

# Compare the two sides
if {$side eq "compare"} {
    set limit [setting CHECK_LIMIT]
    set report [setting CHECK_REPORT]
    lassign [read_table [setting FLAT_TABLE]] flat_ports flat_points flat_arcs flat_sinks flat_trees
    lassign [read_table [setting MODEL_TABLE]] model_ports model_points model_arcs - - model_tables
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

    # Match the points
    set points [dict keys $flat_points]
    if {![llength $points]} {
        lappend problems "no point timed in the block"
    }
    dict for {name values} $flat_points {
        if {![dict exists $model_points $name] || [dict get $model_points $name] ne $values} {
            lappend problems "point $name is not timed alike in the model"
        }
    }
    dict for {name values} $model_points {
        if {![dict exists $flat_points $name]} {
            lappend problems "point $name is timed in the model only"
        }
    }

    # Match each arc at every point
    set arcs [lsort -unique [lmap key [concat [dict keys $flat_arcs] [dict keys $model_arcs]] { lrange $key 0 3 }]]
    set out [open $report.tmp w]
    puts $out "# $corner, figures in ps after the launching edge at the clock pin"
    puts $out "# setup, hold: latest and earliest arrival that passes at an input"
    puts $out "# output_max, output_min: latest and earliest arrival at an output"
    puts $out "# point: slew at the clock pins (ps) / slew at the other inputs (ps) / load on the outputs (fF)"
    puts $out [format "%-22s %-4s %-10s %-5s %-12s %10s %10s %8s  %s" port edge check clock point flat model diff "flat path end"]
    set compared 0
    set figures 0
    set worst {}
    set point_worst {}
    foreach arc $arcs {
        lassign $arc port edge check clock
        set whole 1
        foreach name $points {
            set key [list {*}$arc $name]
            set in_flat [dict exists $flat_arcs $key]
            set in_model [dict exists $model_arcs $key]
            set flat_figure [expr {$in_flat ? [lindex [dict get $flat_arcs $key] 0] : "none"}]
            set model_figure [expr {$in_model ? [lindex [dict get $model_arcs $key] 0] : "none"}]
            set pin [expr {$in_flat ? [lindex [dict get $flat_arcs $key] 1] : "-"}]
            set where [point_text $flat_points $name $check]
            if {!$in_flat || !$in_model} {
                set found [expr {$in_flat ? "only in the block" : ($in_model ? "only in the model" : "on neither side")}]
                lappend problems "$port $edge $check against $clock at $where $found"
                puts $out [format "%-22s %-4s %-10s %-5s %-12s %10s %10s %8s  %s" $port $edge $check $clock $name $flat_figure $model_figure missing $pin]
                set whole 0
                continue
            }
            incr figures
            set diff [expr {$model_figure - $flat_figure}]
            set found [list $port $edge $check $clock $name $flat_figure $model_figure $diff]
            if {![llength $worst] || abs($diff) > abs([lindex $worst end])} {
                set worst $found
            }
            if {![dict exists $point_worst $name] || abs($diff) > abs([lindex [dict get $point_worst $name] end])} {
                dict set point_worst $name $found
            }
            if {abs($diff) > $limit} {
                lappend problems [format "%s %s %s against %s at %s: model %.2f, block %.2f, %+.2f ps" \
                    $port $edge $check $clock $where $model_figure $flat_figure $diff]
            }
            puts $out [format "%-22s %-4s %-10s %-5s %-12s %10.2f %10.2f %+8.2f  %s" $port $edge $check $clock $name $flat_figure $model_figure $diff $pin]
        }
        if {$whole} {
            incr compared
        }
    }

    # Match the clock tree paths of clk at each clock slew
    # Each model table is read at the slew that the flat block sees at clk and
    # compared with the block's arrivals from the same edge of clk without
    # derates. The min tables take the earliest early arrival and the max
    # tables the latest late one, over every register and SRAM clock pin on
    # clk in the top and the tiles, whichever edge the pin takes.
    set tree_problems {}
    set tree_compared 0
    set clock_slews [lsort -unique -real [lmap values [dict values $flat_points] { lindex $values 0 }]]
    if {![dict exists $flat_sinks clk]} {
        lappend tree_problems "no clock pins of clk counted in the block"
        set sinks_note "no clock pins counted"
    } else {
        lassign [dict get $flat_sinks clk] count rising falling in_tiles at_srams
        set sinks_note "$count clock pins, $rising rising-edge and $falling falling-edge, $in_tiles in the tiles and $at_srams at SRAMs"
    }
    puts $out ""
    puts $out "# clock tree paths of clk, in ps after the edge at the clk pin, without derates"
    puts $out "# model: its table at the slew in the block; flat: earliest early (min) and latest late (max) arrival"
    puts $out "# over $sinks_note"
    puts $out [format "%-22s %-4s %10s %-5s %10s %10s %8s  %s" "clock tree path" edge slew clock flat model diff "flat pin"]
    foreach kind {min max} {
        if {![dict exists $model_tables [list clk $kind rise]] && ![dict exists $model_tables [list clk $kind fall]]} {
            lappend tree_problems "no ${kind}_clock_tree_path on clk in the model"
        }
        foreach edge {rise fall} {
            set tree_worst {}
            foreach port_slew $clock_slews {
                set slew [format %.2f $port_slew]
                set key [list clk $kind $edge $slew]
                if {![dict exists $flat_trees $key]} {
                    lappend tree_problems "clock tree path $kind $edge of clk: no arrival in the block at $slew ps slew"
                    continue
                }
                lassign [dict get $flat_trees $key] flat_figure pin
                if {![dict exists $model_tables [list clk $kind $edge]]} {
                    puts $out [format "%-22s %-4s %10.2f %-5s %10.2f %10s %8s  %s" $kind $edge $slew clk $flat_figure none - $pin]
                    puts "check-models: $corner clock tree path $kind $edge: no table in the model, flat $flat_figure ps at $slew ps slew"
                    continue
                }
                lassign [dict get $model_tables [list clk $kind $edge]] slews values
                set model_figure [interpolate $slews $values $slew]
                set diff [expr {$model_figure - $flat_figure}]
                incr tree_compared
                puts $out [format "%-22s %-4s %10.2f %-5s %10.2f %10.2f %+8.2f  %s" $kind $edge $slew clk $flat_figure $model_figure $diff $pin]
                if {![llength $tree_worst] || abs($diff) > abs([lindex $tree_worst end])} {
                    set tree_worst [list $port_slew $model_figure $flat_figure $diff]
                }
                if {abs($diff) > $limit} {
                    lappend tree_problems [format "clock tree path %s %s of clk: model %.2f, block %.2f, %+.2f ps, at %s ps slew" \
                        $kind $edge $model_figure $flat_figure $diff $slew]
                }
            }
            if {[llength $tree_worst]} {
                lassign $tree_worst slew model_figure flat_figure diff
                puts [format "check-models: %s clock tree path %s %s at %s ps slew: worst %+.2f ps at %s ps, model %.2f ps, flat %.2f ps" \
                    $corner $kind $edge [join $clock_slews ", "] $diff $slew $model_figure $flat_figure]
            }
        }
    }
    set problems [concat $tree_problems $problems]
    close $out
    file rename -force $report.tmp $report

    # List the ports that neither side times
    set timed [lsort -unique [lmap arc $arcs { lindex $arc 0 }]]
    set untimed [lmap port [lsort [dict keys $flat_ports]] { expr {$port in $timed ? [continue] : $port} }]
    puts "check-models: $corner ports without an arc on either side: [join $untimed {, }]"

    # Give the worst arc of each point and of the corner
    foreach name $points {
        if {![dict exists $point_worst $name]} {
            continue
        }
        lassign [dict get $flat_points $name] clock_slew data_slew load
        lassign [dict get $point_worst $name] port edge check clock - flat_figure model_figure diff
        puts [format "check-models: %s at clock slew %s ps, data slew %s ps, load %s fF: worst %+.2f ps, %s %s %s against %s" \
            $corner $clock_slew $data_slew $load $diff $port $edge $check $clock]
    }
    if {!$figures} {
        lappend problems "no arc compared"
    } else {
        lassign $worst port edge check clock name flat_figure model_figure diff
        puts [format "check-models: %s worst arc %s %s %s against %s at %s: block %.2f ps, model %.2f ps, difference %+.2f ps" \
            $corner $port $edge $check $clock [point_text $flat_points $name $check] $flat_figure $model_figure $diff]
    }

    # Give the corner's verdict
    set scope "$compared arcs at [llength $points] points ($figures figures) and $tree_compared clock tree path figures"
    puts "check-models: $corner compared $scope, table in $report"
    foreach problem [lrange $problems 0 19] {
        puts "check-models: $corner $problem"
    }
    if {[llength $problems] > 20} {
        puts "check-models: $corner and [expr {[llength $problems] - 20}] more problems, see $report"
    }
    if {[llength $problems]} {
        set plural [expr {[llength $problems] == 1 ? "" : "s"}]
        puts "check-models: $corner fails, [llength $problems] problem$plural in $scope"
        exit 1
    }
    puts "check-models: $corner passes, $scope within $limit ps"
    exit 0
}

error "check-models: unknown side $side"
