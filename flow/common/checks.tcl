# Stage checks

# Fail on any gap that check_setup finds, such as an unconstrained endpoint.
# check_setup only warns, so its report is read back.
proc check_constraints {report} {
    set text [sta::with_output_to_variable found {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }]
    set handle [open $report w]
    puts $handle $found
    close $handle
    if {[regexp {Warning} $found]} {
        puts $found
        error "check_constraints: check_setup found gaps, see $report"
    }
    puts "check: constraints complete"
}

# Fail on a supply pin of a cell that is on no supply net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$open} {
        error "check_supplies: $open supply pins are not connected"
    }
    foreach type {POWER GROUND} {
        set pins 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] eq $type} {
                incr pins [llength [$net getBTerms]]
            }
        }
        if {!$pins} {
            error "check_supplies: no $type block pin"
        }
    }
    puts "check: every supply pin connected"
}

# Fail on a macro that is unplaced, off the grid, outside the core or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set bad 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$inst isPlaced]} {
            puts "check: macro $name is not placed"
            incr bad
        } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "check: macro $name is off the manufacturing grid"
            incr bad
        } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "check: macro $name lies outside the core"
            incr bad
        }
        foreach {other others} $boxes {
            lassign $others x0 y0 x1 y1
            if {[lindex $corner 0] < $x1 && $x0 < [lindex $corner 2] && [lindex $corner 1] < $y1 && $y0 < [lindex $corner 3]} {
                puts "check: macros $name and $other overlap"
                incr bad
            }
        }
        lappend boxes $name $corner
    }
    if {$bad} {
        error "check_macros: $bad faults"
    }
    puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# Check the routes afresh and return the router's violation count
proc route_violations {report} {
    file delete $report
    detailed_route -check_only -output_drc $report
    if {![file exists $report]} {
        error "route_violations: the router wrote no report $report"
    }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Fail on a row site that no cell covers
proc check_fill {} {
    set block [ord::get_db_block]
    set rows 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        incr rows [expr {[$box dx] * [$box dy]}]
    }
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
            continue
        }
        incr cells [expr {[$master getWidth] * [$master getHeight]}]
    }
    if {$cells != $rows} {
        set open [expr {double($rows - $cells) / [$block getDbUnitsPerMicron] ** 2}]
        error [format "check_fill: %.3f um2 of the rows hold no cell" $open]
    }
    puts "check: every row filled"
}
