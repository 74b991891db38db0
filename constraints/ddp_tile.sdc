# Chambal-DDP tile constraints (ps, fF)

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(DDP_MODE)]} {
    set mode $::env(DDP_MODE)
}

# Stop on a port pattern that matches nothing, so that a renamed port cannot drop its constraint.
proc tile_ports {args} {
    set found {}
    foreach pattern $args {
        set ports [get_ports $pattern]
        if {[llength $ports] == 0} {
            error "ddp_tile.sdc: no port matches $pattern"
        }
        lappend found {*}$ports
    }
    return $found
}

# Speed grade
# DDP_GRADE is empty, or unset, for the 1.0 GHz build, and -1200 for the
# 1.2 GHz grade, whose core period is 1e6 / 1200 = 833 ps. Nothing else in
# these constraints changes with the grade.
set grade ""
if {[info exists ::env(DDP_GRADE)]} {
    set grade [string trimleft $::env(DDP_GRADE) -]
}
if {$grade eq ""} {
    set core_period 1000
} elseif {[string is integer -strict $grade] && $grade > 0} {
    set core_period [expr {1000000 / $grade}]
} else {
    error "ddp_tile.sdc: DDP_GRADE $::env(DDP_GRADE) is not a frequency in MHz"
}

# Clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period $core_period
}
create_clock -name clk -period $period [tile_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable per mode
# The scan enable is a static test control. It is held at 0 in func so that
# the scan muxes and clock gate test pins are timed in their functional state,
# and at 1 in shift so that only the chains are timed at the shift clock.
if {$mode eq "shift"} {
    set_case_analysis 1 [tile_ports scan_en]
} else {
    set_case_analysis 0 [tile_ports scan_en]
}

# Drivers and loads
# The abstract views are written without drivers, because the clock port's
# driver would otherwise be counted into every arc of the view.
set data_inputs [tile_ports rst_n scan_in* west_valid west_row west_data* east_credit request_credit* reply_* param_valid param_origin* param_scale* param_weight* param_length* param_last]
set data_outputs [tile_ports scan_out* west_credit east_valid east_row east_data* request_valid* request_index* param_credit view_done row_error]
if {![info exists ::env(DDP_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat [tile_ports clk] $data_inputs]
}
set_load 4 $data_outputs

# Port budgets
#
# Every tile port is registered on the tile's side, so each budget is the part
# of a register-to-register path that lies outside the tile, counted from the
# mean clock arrival at the tile's registers.
#
# Voxel stream (west_*, east_*). In the macro the tiles stand in a row with a
# channel of 9.936 um between neighbours, kept free for repair buffers, and
# tile k's east pins face tile k+1's west pins across it at the same offsets.
# At the slow corner the part of such a link that lies outside both tiles is:
# - one repair buffer in the channel with the route across it, 45 ps. The
#   macro's edge buffers that drive the tiles' stream inputs take up to 41.1 ps
#   with their wire, and the route across the channel alone takes under 1 ps;
# - the skew between the clock pins of the two tiles, 40 ps: the latest late
#   arrival at one pin less the earliest early arrival at the other, with no
#   credit for the part of the trunk that the two share. The 5% derates on the
#   trunk, about 200 ps from the clk pin to a tile's clock pin, spread one
#   pin's arrivals by up to 27 ps, and the trunk's routing can move one tile's
#   pin against its neighbour's by up to 10 ps from one layout to the next.
# That is 85 ps in all. make check-stream measures the skew, the buffers and
# the routes on the routed top of the grade against these figures.
# At the macro's west edge a stream input passes one such buffer from the
# macro pin, whose budget is 350 ps, so it arrives at 395 ps, rounded up to
# 400 ps. Inside the macro the input arrives at the same 400 ps if the
# neighbour's east output reaches its pin by 400 - 85 = 315 ps: an output
# delay of the period less 315 ps, 685 ps at 1.0 GHz and 518 ps at 1.2 GHz.
# The last tile's east output then reaches the macro's east pin by about
# 315 + 45 = 360 ps, inside the period less that pin's 350 ps at both grades.
#
# Hold of the stream at the fast corner: the launching tile can be clocked up
# to 30 ps before the capturing one (one pin's arrivals spread by up to 17 ps,
# and the trunk's routing up to 10 ps). A channel need not hold a buffer, and
# its route adds under 1 ps, so neither is counted. A tile holds its stream
# outputs for those 30 ps after its mean clock arrival (output delay -min of
# -30 ps), so that a stream input keeps a hold budget of 0 ps.
#
# Feeder links (request_*, reply_*, param_*, view_done) and rst_n. The feeder
# registers and the reset pipeline sit 20 to 40 um north of the tile across the
# middle band. The path outside the tile is a register (clock to output about
# 70 ps at SS), one repeater (30 ps), 40 um of M4 or M5 (40 ps) and up to 50 ps
# of clock skew between the top's registers and the tile's, 190 ps in all and
# 250 ps with margin, both ways. Outputs allow the same for setup and the
# feeder's input mux.
#
# Scan ports in func are held to the feeder figure. In shift every port gets
# the top's shift budget of 3000 ps at the macro pins plus 500 ps to cross the
# top, 3500 ps in all.
#
# Hold budgets of the other ports are 0 ps, the earliest that a register next
# to the tile can change its output.
set stream_outside 85
set stream_input 400
set stream_output [expr {$core_period - ($stream_input - $stream_outside)}]
set stream_hold_skew 30

# The tile's layout of both grades was built with the stream budgets that
# these replace: an input delay of 400 ps, an output delay of 600 ps and 0 ps
# of hold on every stream port. Its synthesis and layout stages set
# DDP_FROZEN_STREAM to 1, so that make rebuilds that layout byte for byte.
# Sign-off, the tile's timing views and the project's checks read the budgets
# above.
if {[info exists ::env(DDP_FROZEN_STREAM)] && $::env(DDP_FROZEN_STREAM) eq "1"} {
    set stream_output 600
    set stream_hold_skew 0
}
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 3500 $data_inputs
    set_output_delay {*}$outside -max 3500 $data_outputs
    set_input_delay {*}$outside -min 0 $data_inputs
    set_output_delay {*}$outside -min 0 $data_outputs
} else {
    set stream_inputs [tile_ports west_valid west_row west_data* east_credit]
    set stream_outputs [tile_ports west_credit east_valid east_row east_data*]
    set link_inputs [tile_ports rst_n scan_in* request_credit* reply_* param_valid param_origin* param_scale* param_weight* param_length* param_last]
    set link_outputs [tile_ports scan_out* request_valid* request_index* param_credit view_done row_error]
    set_input_delay {*}$outside -max $stream_input $stream_inputs
    set_output_delay {*}$outside -max $stream_output $stream_outputs
    set_input_delay {*}$outside -max 250 $link_inputs
    set_output_delay {*}$outside -max 250 $link_outputs
    set_input_delay {*}$outside -min 0 $data_inputs
    set_output_delay {*}$outside -min 0 $link_outputs
    set_output_delay {*}$outside -min [expr {-$stream_hold_skew}] $stream_outputs
}
