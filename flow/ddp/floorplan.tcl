# ddp floorplan

source [file dirname [info script]]/setup.tcl

read_verilog [setting NETLIST]
link_design ddp
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  expr {double($value) / $::dbu}
}

# Snap up to a multiple of the step
proc snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

# Snap down to a multiple of the step
proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# Find the macros by master
set tiles {}
set srams {}
# Names keep the escapes of the netlist, which are dropped before matching.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master eq "ddp_tile"} {
    if {![regexp {column\[(\d+)\]\.u_tile$} $name -> column]} {
      error "floorplan: tile [$inst getName] is not in a column"
    }
    dict set tiles $column $inst
  } elseif {$master eq "fakeram_256x128"} {
    if {![regexp {column\[(\d+)\]\.u_feeder\.u_sram_([ab])\.u_ram$} $name -> column side]} {
      error "floorplan: SRAM [$inst getName] is not in a feeder"
    }
    dict set srams $column $side $inst
  }
}
set columns [lsort -integer [dict keys $tiles]]
if {[llength $columns] != 8 || [lsort -integer [dict keys $srams]] ne $columns} {
  error "floorplan: expected eight columns of a tile and two SRAMs, found tiles in {$columns}"
}
foreach column $columns {
  if {[dict size [dict get $srams $column]] != 2} {
    error "floorplan: column $column has [dict size [dict get $srams $column]] SRAMs"
  }
}
puts "floorplan: [llength $columns] tiles and [expr {2 * [llength $columns]}] SRAMs"

# Read the macro sizes
set tile_master [[dict get $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_master [[dict get $srams 0 a] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
puts [format "floorplan: tile %.3f x %.3f um, SRAM %.3f x %.3f um" $tile_width $tile_height $sram_width $sram_height]

# Grids for macro origins
# 0.432 um is the least common step of the site (0.054) and the M5 tracks
# (0.048), and 2.16 um that of the rows (0.27) and the M4 tracks (0.048), so
# macro pins land on tracks and rows are cut whole.
set step_x 0.432
set step_y 2.16

# Bands and channels
set port_band 5.0
set channel 10.0
set south_band 4.0
set middle_band 8.0
set sram_margin 2.0
set north_band 12.0
set feeder_width 22.0

# Derive the outline from the bands
# The channel is a limit of the specification (at most 10 um), so the pitch
# snaps down.
set pitch [snap_down [expr {$tile_width + $channel}] $step_x]
set tile_x0 [snap $port_band $step_x]
set die_width [snap [expr {2 * $tile_x0 + 7 * $pitch + $tile_width}] $step_x]
set tile_y [snap $south_band $step_y]
set sram_y [snap [expr {$tile_y + $tile_height + $middle_band + $sram_margin}] $step_y]
set die_height [snap [expr {$sram_y + $sram_height + $sram_margin + $north_band}] $step_y]
puts [format "floorplan: die %.3f x %.3f um, column pitch %.3f um, tile row at %.3f, SRAM row at %.3f" \
  $die_width $die_height $pitch $tile_y $sram_y]

# Make the die and the rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7

# Remove the rows on the north and south edges
# Every cell's layout reaches 22 nm past its row (gate cut, rails), and the
# rails and their via stacks would follow, so cells there would put shapes
# outside the outline. The other rows keep their places and orientations.
set die_top [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $die_top} {
    odb::dbRow_destroy $row
  }
}

# Place the tiles west to east
foreach column $columns {
  set x [expr {$tile_x0 + $column * $pitch}]
  place_macro -macro_name [[dict get $tiles $column] getName] -location [list $x $tile_y] -orientation R0 -exact
}

# Place each feeder's SRAMs over its tile
# SRAM A is mirrored so that both SRAMs face the feeder between them.
foreach column $columns {
  set centre [expr {$tile_x0 + $column * $pitch + $tile_width / 2.0}]
  set a_x [snap [expr {$centre - $feeder_width / 2.0 - $sram_width}] $step_x]
  set b_x [snap [expr {$centre + $feeder_width / 2.0}] $step_x]
  place_macro -macro_name [[dict get $srams $column a] getName] -location [list $a_x $sram_y] -orientation MY -exact
  place_macro -macro_name [[dict get $srams $column b] getName] -location [list $b_x $sram_y] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep logic out of the tile channels
# The channels carry the stream between tiles and the clock riser, so the
# blockages are soft and leave room for repair buffers only.
foreach column [lrange $columns 0 end-1] {
  set x0 [expr {$tile_x0 + $column * $pitch + $tile_width}]
  set x1 [expr {$tile_x0 + ($column + 1) * $pitch}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($tile_y * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($tile_y + $tile_height) * $dbu)}]]
  $blockage setSoft
}

# Cut the rows around the macros and add taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

# Place the stream pins at the tiles' heights
# East pins take the heights of the matching west pins, so that two macros
# abut pin to pin.
set west_tile [dict get $tiles 0]
proc tile_pin_y {tile pin_name} {
  set iterm [$tile findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "floorplan: [$tile getName] has no pin $pin_name"
  }
  set box [$iterm getBBox]
  um [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(west|east)_(.*)$} $name -> side field]} {
    continue
  }
  set y [tile_pin_y $west_tile west_$field]
  set x [expr {$side eq "west" ? 0.0 : $die_width}]
  place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.3 0.024} -force_to_die_boundary
}

# Place the north pins near the centre
set north {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(load|ahb)_} [$bterm getName]]} {
    lappend north [$bterm getName]
  }
}
set north [lsort -dictionary $north]
set north_pitch 0.24
set x [expr {$die_width / 2.0 - [llength $north] * $north_pitch / 2.0}]
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.3} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# Place clocks, resets and test pins on the south edge
# clk takes the centre, under the channel between tiles 3 and 4. The scan
# pins of each tile sit under that tile, and those of the top's three clk
# chains at the west ends of the thirds of the die that the chains cover.
set centre [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.3} -force_to_die_boundary
set offset 1.2
foreach name {fclk rst_n frst_n scan_en test_mode} {
  place_pin -pin_name $name -layer M5 -location [list [expr {$centre + $offset}] 0] -pin_size {0.024 0.3} -force_to_die_boundary
  set offset [expr {$offset + 1.2}]
}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain < 16} {
    set column [expr {$chain / 2}]
    set x [expr {$tile_x0 + $column * $pitch + $tile_width / 2.0 + ($chain % 2) * 2.4 - 1.2}]
  } elseif {$chain < 19} {
    set x [expr {($chain - 16) * $die_width / 3.0 + 2.0}]
  } else {
    set x [expr {$centre - 6.0}]
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x 0] -pin_size {0.024 0.3} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$x + 0.48}] 0] -pin_size {0.024 0.3} -force_to_die_boundary
}

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a place: $unplaced"
}

# Report the outline
set report [open $reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um (%.0f um2), aspect %.2f" $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts $report [format "tile %.3f x %.3f um, column pitch %.3f um, channel %.3f um" $tile_width $tile_height $pitch \
  [expr {$pitch - $tile_width}]]
puts $report [format "bands: south %.3f, tile row %.3f, middle %.3f, SRAM row %.3f, north %.3f um" \
  $tile_y $tile_height [expr {$sram_y - $sram_margin - $tile_y - $tile_height}] [expr {$sram_height + 2 * $sram_margin}] \
  [expr {$die_height - $sram_y - $sram_height - $sram_margin}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-40s %-16s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]]]
  }
}
close $report

save_stage floorplan
