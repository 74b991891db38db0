# Clock arrivals by column over both levels

source [file dirname [info script]]/flat_design.tcl

set sinks_file [flat_file [flat_setting SKEW_REPORT]]

# Return the early and late rising arrival at a pin
proc rising_arrival {pin} {
    sta::with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late] || $early eq "---"} {
        error "clock-breakdown: no rising arrival at [get_full_name $pin]"
    }
    list $early $late
}

# Group the measured sinks by column and kind
# Each line of the skew check's list holds early, late, level and pin.
set groups {}
set handle [open $sinks_file]
while {[gets $handle line] >= 0} {
    if {[scan $line "%f %f %s %s" early late level name] != 4} {
        error "clock-breakdown: cannot read '$line' in $sinks_file"
    }
    if {[regexp {^column\[(\d+)\]\.u_tile/} $name -> column]} {
        set kind tile
    } elseif {[regexp {^column\[(\d+)\]\.u_feeder\.u_sram_} $name -> column]} {
        set kind sram
    } elseif {[regexp {^column\[(\d+)\]\.} $name -> column]} {
        set kind feeder
    } else {
        set column shared
        set kind feeder
    }
    dict lappend groups "$column $kind" [list $early $late]
}
close $handle
if {![dict size $groups]} {
    error "clock-breakdown: no sinks in $sinks_file"
}

# Report each column at the tile pin, the tap and the sinks
puts [format "clock-breakdown: %-7s %-15s %-15s %-15s %-15s %-15s" column "tile pin" tap feeder sram tile]
foreach column {0 1 2 3 4 5 6 7 shared} {
    set cells {}
    if {$column ne "shared"} {
        lappend cells [format "%.1f:%.1f" {*}[rising_arrival [get_pins "column\[$column\].u_tile/clk"]]]
        lappend cells [format "%.1f:%.1f" {*}[rising_arrival [get_pins clk_tap_$column/Y]]]
    } else {
        lappend cells - -
    }
    foreach kind {feeder sram tile} {
        if {![dict exists $groups "$column $kind"]} {
            lappend cells -
            continue
        }
        set rows [dict get $groups "$column $kind"]
        set first [lindex [lsort -real -index 0 $rows] 0 0]
        set last [lindex [lsort -real -decreasing -index 1 $rows] 0 1]
        lappend cells [format "%.1f:%.1f" $first $last]
    }
    puts [format "clock-breakdown: %-7s %-15s %-15s %-15s %-15s %-15s" $column {*}$cells]
}
puts "clock-breakdown: each cell is the earliest early and the latest late arrival, in ps from the clk pin"
