# Voxel stream links between neighbouring tiles, at one corner
#
# Reads the routed top with the tiles as their timing views, as the top's
# sign-off does, and measures what the tile's stream budgets assume of the
# macro (constraints/ddp_tile.sdc, Port budgets):
# - the skew between the clock pins of two neighbouring tiles, the latest late
#   arrival at one less the earliest early arrival at the other, in both
#   directions, since beats run east and credits west;
# - the route across each channel, from a tile's east_* output to its
#   neighbour's west_* input and from west_credit back to east_credit, with
#   any cell on it;
# - the edge buffers that drive a tile's stream inputs from the macro pins,
#   which stand for a repair buffer in a channel.
# The verdict holds the worst skew to STREAM_SKEW_LIMIT and, where
# STREAM_BUFFER_LIMIT is set, the worst buffer and the worst route together to
# that limit, both in ps.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "stream-links: $name is not set"
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        error "stream-links: cannot read $path"
    }
    return $path
}

set corner [setting CORNER]
foreach lib [concat [setting LIB_FILES] [setting MACRO_LIB_FILES]] {
    read_liberty [readable $lib]
}
read_verilog [readable [setting NETLIST]]
link_design ddp
read_spef [readable [setting SPEF]]
set ::env(DDP_MODE) func
set ::clock_tree_built 1
read_sdc [readable [setting SDC_FILE]]
set_propagated_clock [all_clocks]

set skew_limit [setting STREAM_SKEW_LIMIT]
set buffer_limit ""
if {[info exists ::env(STREAM_BUFFER_LIMIT)]} {
    set buffer_limit $::env(STREAM_BUFFER_LIMIT)
}

# Arrival of one transition at a pin, failing where the pin has none
proc arrival {pin bound edge} {
    set value [get_property $pin arrival_${bound}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "stream-links: no $bound $edge arrival at [get_full_name $pin]"
    }
    return $value
}

# Late delay from one pin to another, the larger of rise and fall
proc late_delay {from to} {
    set delays {}
    foreach edge {rise fall} {
        lappend delays [expr {[arrival $to max $edge] - [arrival $from max $edge]}]
    }
    return [tcl::mathfunc::max {*}$delays]
}

proc tile_pin {tile name} {
    set pin [get_pins -of_objects $tile -filter "name == $name"]
    if {[llength $pin] != 1} {
        error "stream-links: [get_full_name $tile] has [llength $pin] pins named $name"
    }
    return $pin
}

# The pins on the other end of a pin's net
proc net_peers {pin direction} {
    set net [get_nets -of_objects $pin]
    if {[llength $net] != 1} {
        error "stream-links: [get_full_name $pin] is on [llength $net] nets"
    }
    return [get_pins -of_objects $net -filter "direction == $direction"]
}

set tiles [get_cells -filter "ref_name == ddp_tile" *]
if {[llength $tiles] != 8} {
    error "stream-links: [llength $tiles] tiles in ddp, not 8"
}

# Clock pins
foreach tile $tiles {
    set name [get_full_name $tile]
    set clock_pin [tile_pin $tile clk]
    set early($name) [arrival $clock_pin min rise]
    set late($name) [arrival $clock_pin max rise]
    puts [format "stream-links: %s clock pin at %s, early %.1f ps, late %.1f ps" $name $corner $early($name) $late($name)]
}

# Pair each tile with its eastern neighbour through the east_valid net, and
# measure every link between the two
set pairs 0
set links 0
set cells_on_links 0
set worst_skew 0.0
set worst_route 0.0
foreach tile $tiles {
    set name [get_full_name $tile]
    set east {}
    foreach peer [net_peers [tile_pin $tile east_valid] input] {
        set cell [get_cells -of_objects $peer]
        if {[get_property $cell ref_name] eq "ddp_tile"} {
            set east $cell
        }
    }
    if {$east eq ""} {
        continue
    }
    set neighbour [get_full_name $east]
    incr pairs
    set skew [expr {max($late($name) - $early($neighbour), $late($neighbour) - $early($name))}]
    if {$skew > $worst_skew} {
        set worst_skew $skew
        set worst_pair "$name and $neighbour"
    }
    set link_pairs [list [list $tile east_valid $east west_valid] [list $tile east_row $east west_row] \
        [list $east west_credit $tile east_credit]]
    for {set bit 0} {$bit < 64} {incr bit} {
        lappend link_pairs [list $tile "east_data\[$bit\]" $east "west_data\[$bit\]"]
    }
    foreach link $link_pairs {
        lassign $link from_cell from_name to_cell to_name
        set from [tile_pin $from_cell $from_name]
        set to [tile_pin $to_cell $to_name]
        set driver [net_peers $to output]
        if {[get_full_name $driver] ne [get_full_name $from]} {
            incr cells_on_links
        }
        set route [late_delay $from $to]
        if {$route > $worst_route} {
            set worst_route $route
            set worst_link "[get_full_name $from] to [get_full_name $to]"
        }
        incr links
    }
}
if {$pairs != 7 || $links != 7 * 67} {
    error "stream-links: found $pairs neighbouring pairs and $links links, not 7 and 469"
}
puts [format "stream-links: worst skew between neighbouring clock pins at %s %.1f ps (%s), limit %s ps" \
    $corner $worst_skew $worst_pair $skew_limit]
puts [format "stream-links: %d links in 7 channels, %d with a cell on them, worst route %.2f ps (%s)" \
    $links $cells_on_links $worst_route $worst_link]

# Edge buffers that drive a tile's stream input from a macro pin
set buffers 0
set worst_buffer 0.0
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        if {![string match "west_*" [get_name $pin]] && [get_name $pin] ne "east_credit"} {
            continue
        }
        set driver [net_peers $pin output]
        if {[llength $driver] != 1} {
            error "stream-links: [get_full_name $pin] has [llength $driver] drivers"
        }
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] eq "ddp_tile"} {
            continue
        }
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[llength $inputs] != 1} {
            error "stream-links: [get_full_name $cell] on a stream input is no buffer"
        }
        set delay [late_delay $inputs $pin]
        if {$delay > $worst_buffer} {
            set worst_buffer $delay
            set worst_cell "[get_full_name $cell] ([get_property $cell ref_name])"
        }
        incr buffers
    }
}
if {$buffers != 67} {
    error "stream-links: $buffers edge buffers drive tile stream inputs, not 67"
}
puts [format "stream-links: %d edge buffers drive tile stream inputs, worst %.1f ps (%s)" $buffers $worst_buffer $worst_cell]

# Verdict
set failed {}
if {$worst_skew > $skew_limit} {
    lappend failed [format "skew %.1f ps over %s ps" $worst_skew $skew_limit]
}
if {$buffer_limit ne ""} {
    set outside [expr {$worst_buffer + $worst_route}]
    if {$outside > $buffer_limit} {
        lappend failed [format "buffer and route %.1f ps over %s ps" $outside $buffer_limit]
    } else {
        puts [format "stream-links: buffer and route %.1f ps, limit %s ps" $outside $buffer_limit]
    }
}
if {[llength $failed]} {
    puts "stream-links: FAIL at $corner: [join $failed {; }]"
} else {
    puts "stream-links: PASS at $corner"
}
