# Tile floorplan

source flow/common/setup.tcl
source flow/common/checks.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# Size the die
# The first synthesis gave 2,255 um2 of cells, and the scan swap and taps bring
# that to about 2,600 um2, which fills a core of 73.4 x 60.5 um to 58%. The width
# runs along the voxel stream. Both sides are multiples of 2.16 um, the common
# pitch of rows, sites and the M4 and M5 tracks, so that mirrored copies stay on
# track at the top.
set die_width 75.6
set die_height 62.64
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# Name the ports of a pattern in bus order
proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Place the stream pins
# West and east pins share their y offsets, so that in the macro each stream
# link runs straight across the 9.936 um channel between two tiles, from a
# tile's east pin to the matching west pin of its neighbour.
set stream_pitch 0.576
set stream_ports [port_names west_*]
set stream_span [expr {([llength $stream_ports] - 1) * $stream_pitch}]
set y [expr {0.012 + 0.048 * round(($die_height - $stream_span) / 2 / 0.048)}]
foreach west $stream_ports {
    set east [string map {west_ east_} $west]
    place_pin -pin_name $west -layer M4 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $east -layer M4 -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y + $stream_pitch}]
}

# Place the north pins
# The feeder links face the feeder across the middle band; the clock sits at
# the centre of the edge, between the request and parameter groups.
set north_patterns {request_* reply_* rst_n clk scan_* param_* view_done row_error}
set north_ports {}
foreach pattern $north_patterns {
    lappend north_ports {*}[port_names $pattern]
}
set north_pitch 0.288
set north_span [expr {([llength $north_ports] - 1) * $north_pitch}]
set x [expr {0.012 + 0.048 * round(($die_width - $north_span) / 2 / 0.048)}]
foreach port $north_ports {
    place_pin -pin_name $port -layer M5 -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
}

# Check that every port has its place
set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            error "floorplan: port [$bterm getName] has no pin"
        }
        incr placed
    }
}
puts "floorplan: $placed pins placed"

# Insert taps and end caps
# ASAP7 wants a well tap within 30 um of every cell, so 25 um leaves room for
# the row ends.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R

check_macros
save_stage floorplan
