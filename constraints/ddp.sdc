# Chambal-DDP top constraints

# Times in ps, loads in fF. The mode comes from DDP_MODE (func or shift).
set ddp_mode func
if {[info exists ::DDP_MODE]} {
  set ddp_mode $::DDP_MODE
} elseif {[info exists ::env(DDP_MODE)]} {
  set ddp_mode $::env(DDP_MODE)
}
if {$ddp_mode ni {func shift}} {
  error "ddp.sdc: unknown mode $ddp_mode"
}
set shift [expr {$ddp_mode eq "shift"}]

# Speed grade
# DDP_GRADE is empty, or unset, for the 1.0 GHz build, and -1200 for the
# 1.2 GHz grade, whose core period is 1e6 / 1200 = 833 ps. The core period
# sets clk in the functional mode and the bound on crossings and asynchronous
# inputs; nothing else in these constraints changes with the grade.
set ddp_grade ""
if {[info exists ::env(DDP_GRADE)]} {
  set ddp_grade [string trimleft $::env(DDP_GRADE) -]
}
if {$ddp_grade eq ""} {
  set core_period 1000
} elseif {[string is integer -strict $ddp_grade] && $ddp_grade > 0} {
  set core_period [expr {1000000 / $ddp_grade}]
} else {
  error "ddp.sdc: DDP_GRADE $::env(DDP_GRADE) is not a frequency in MHz"
}

# Core clock
# Synthesis alone reads a clock scaled by DDP_SYNTH_SCALE (0.88 from the
# flow): it builds every adder as slow as its own estimate allows, and the scan
# swap, the derates and the feeder strip's wires then add 100 to 300 ps. Every
# later stage and sign-off read the period unscaled.
set synth_scale 1.0
if {[info exists ::env(DDP_SYNTH_SCALE)]} {
  set synth_scale $::env(DDP_SYNTH_SCALE)
}
set clk_period [expr {$shift ? 10000 : $core_period * $synth_scale}]
create_clock -name clk -period $clk_period [get_ports clk]

# Fabric clock
set fclk_period [expr {$shift ? 10000 : 2000}]
create_clock -name fclk -period $fclk_period [get_ports fclk]

# Set clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Set 5% on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10%
# fakeram_256x128 has a single timing view, which stands for every corner,
# so its delays take twice the derate of the other cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Fix the test controls by mode
# scan_en selects the scan path of every flop and test_mode hands the raw
# resets to the logic, so each mode holds both at one value.
set_case_analysis $shift [get_ports scan_en]
set_case_analysis $shift [get_ports test_mode]

# Drive and load every port
# The Liberty models are written without drivers, because the clock port's
# driver would otherwise be counted into every arc of the model.
if {![info exists ::env(DDP_NO_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Find the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_fclk [at_mean_arrival fclk]

# Group the ports by interface
set stream_in [get_ports {west_valid west_row west_data[*] east_credit}]
set stream_out [get_ports {west_credit east_valid east_row east_data[*]}]
set load_in [get_ports {load_valid load_feeder[*] load_last load_data[*]}]
set load_out [get_ports load_ready]
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set core_chains {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set fabric_scan_in [get_ports {scan_in[19]}]
set fabric_scan_out [get_ports {scan_out[19]}]

if {!$shift} {
  # Budget the voxel stream against clk
  set_input_delay {*}$at_clk -max 350 $stream_in
  set_input_delay {*}$at_clk -min 0 $stream_in
  set_output_delay {*}$at_clk -max 350 $stream_out
  set_output_delay {*}$at_clk -min 0 $stream_out

  # Budget the load port against fclk
  set_input_delay {*}$at_fclk -max 550 $load_in
  set_input_delay {*}$at_fclk -min 0 $load_in
  set_output_delay {*}$at_fclk -max 550 $load_out
  set_output_delay {*}$at_fclk -min 0 $load_out

  # Budget the register port against fclk
  set_input_delay {*}$at_fclk -max 1000 $ahb_in
  set_input_delay {*}$at_fclk -min 0 $ahb_in
  set_output_delay {*}$at_fclk -max 1000 $ahb_out
  set_output_delay {*}$at_fclk -min 0 $ahb_out

  # Budget the scan pins at 30% of the period, as in shift
  # The chains run through functional flops, so their ends are timed in
  # this mode too rather than cut by a false path.
  set_input_delay {*}$at_clk -max 300 $core_scan_in
  set_input_delay {*}$at_clk -min 0 $core_scan_in
  set_output_delay {*}$at_clk -max 300 $core_scan_out
  set_output_delay {*}$at_clk -min 0 $core_scan_out
  set_input_delay {*}$at_fclk -max 600 $fabric_scan_in
  set_input_delay {*}$at_fclk -min 0 $fabric_scan_in
  set_output_delay {*}$at_fclk -max 600 $fabric_scan_out
  set_output_delay {*}$at_fclk -min 0 $fabric_scan_out

} else {
  # Budget every core-side port at 3 ns in shift
  set_input_delay {*}$at_clk -max 3000 [concat $stream_in $core_scan_in]
  set_input_delay {*}$at_clk -min 0 [concat $stream_in $core_scan_in]
  set_output_delay {*}$at_clk -max 3000 [concat $stream_out $core_scan_out]
  set_output_delay {*}$at_clk -min 0 [concat $stream_out $core_scan_out]

  # Budget every fabric-side port at 3 ns in shift
  set_input_delay {*}$at_fclk -max 3000 [concat $load_in $ahb_in $fabric_scan_in]
  set_input_delay {*}$at_fclk -min 0 [concat $load_in $ahb_in $fabric_scan_in]
  set_output_delay {*}$at_fclk -max 3000 [concat $load_out $ahb_out $fabric_scan_out]
  set_output_delay {*}$at_fclk -min 0 [concat $load_out $ahb_out $fabric_scan_out]
}

# Bound the asynchronous resets
# Both resets assert at their synchronizers at any time, so only the delay to
# the synchronizers is bounded, at one core period, and their hold and removal
# checks have no meaning. Shift takes them alike, because scan_en keeps the
# bypassed resets off every scan flop there and they reach only the
# synchronizers.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n frst_n}]
set_false_path -hold -from [get_ports {rst_n frst_n}]

# Bound the crossings between clk and fclk
# The clocks are asynchronous. Every crossing goes through a synchronizer or
# a held word, so its delay is bounded at one core period, with no clock
# latency counted, and its hold check is removed.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks fclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks clk]
