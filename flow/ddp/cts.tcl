# ddp clock tree

source [file dirname [info script]]/setup.tcl
load_stage place
source [file dirname [info script]]/tree.tcl
source flow/common/report.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal M2-M7
set_dont_use [setting DONT_USE]
set_wire_rc -clock -layer M5

proc um {value} {
  expr {double($value) / $::dbu}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

# Read the bands from the macros
set columns [tree_columns]
set centres {}
dict for {column parts} $columns {
  set tile_box [[dict get $parts tile] getBBox]
  dict set centres $column [um [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]]
  set tile_top [um [$tile_box yMax]]
  set sram_bottom [um [[[dict get $parts sram_a] getBBox] yMin]]
  set sram_top [um [[[dict get $parts sram_a] getBBox] yMax]]
}
set die_box [$block getDieArea]
set die_width [um [$die_box xMax]]
set die_height [um [$die_box yMax]]
set centre [expr {$die_width / 2.0}]
set middle_y [expr {($tile_top + $sram_bottom) / 2.0}]
set north_y [expr {($sram_top + $die_height) / 2.0}]
set gap_x [expr {([um [[[dict get $columns 3 sram_b] getBBox] xMax]] + [um [[[dict get $columns 4 sram_a] getBBox] xMin]]) / 2.0}]
puts [format "cts: middle band at %.3f um, north band at %.3f um, fclk gap at %.3f um" $middle_y $north_y $gap_x]

# Connect a buffer between two nets
proc hang_buffer {inst input output} {
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

# Move the clock sinks out of the south band
# The reset synchronizers sit by their pins on the south edge. They move to
# the middle band, and those of fclk to the north band, so that each clock
# reaches no sink below the tiles.
set moved 0
foreach clock {clk fclk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[um $y] >= $tile_top} {
      continue
    }
    if {$clock eq "clk"} {
      $inst setLocation $x [dbu $middle_y]
    } else {
      $inst setLocation [dbu $gap_x] [dbu $north_y]
    }
    incr moved
  }
}
puts "cts: moved $moved clock sinks out of the south band"

# Take the SRAM clock pins off the clock for now
# The tree builder would put them on a macro tree of their own, apart from
# the registers that launch their inputs.
set clk_net [[$block findBTerm clk] getNet]
set sram_pins {}
dict for {column parts} $columns {
  foreach side {a b} {
    set iterm [[dict get $parts sram_$side] findITerm clk]
    $iterm disconnect
    dict set sram_pins $column $side $iterm
  }
}

# Split the clk sinks by column
# Every register pin goes to the column nearest in x, the shared logic in
# the north band to columns 3 and 4.
set column_sinks {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  dict for {column x_centre} $centres {
    set distance [expr {abs([um $x] - $x_centre)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $column
      set best_distance $distance
    }
  }
  dict lappend column_sinks $best $iterm
}

# Build the trunk
# One buffer on the lowest row at the clk pin, then a balanced binary trunk
# in the middle band whose leaves stand at the column centres. With the root
# in the middle band, the port's driver took 40 ps and gave a 100 ps slew
# over the 72 um of wire up to it. Each new net takes its driver's name with
# _out, because a net and an instance of one name make the SPEF reader take
# the net's nodes for the instance's pins.
set trunk_cell BUFx24_ASAP7_75t_L
set leaf_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set trunk_nets [list $clk_net]
set trunk_insts {}
set clk_box [[$block findBTerm clk] getBBox]
set lowest_row [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set root [place_clock_buffer clk_trunk_root $trunk_cell [um [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]] \
  [expr {[um $lowest_row] + 0.1}]]
set root_net [odb::dbNet_create $block clk_trunk_root_out]
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
}
hang_buffer $root $clk_net $root_net
lappend trunk_nets $root_net
lappend trunk_insts $root

# Place each level at the mean of the columns below it
proc column_mean {columns} {
  set sum 0.0
  foreach column $columns {
    set sum [expr {$sum + [dict get $::centres $column]}]
  }
  expr {$sum / [llength $columns]}
}
set level_nets [dict create [list 0 1 2 3 4 5 6 7] $root_net]
set level 1
while {1} {
  set next {}
  dict for {group driver_net} $level_nets {
    if {[llength $group] == 1} {
      dict set next $group $driver_net
      continue
    }
    set half [expr {[llength $group] / 2}]
    foreach part [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]] {
      set name "clk_trunk_${level}_[lindex $part 0]"
      set cell [expr {[llength $part] == 1 ? $leaf_cell : $trunk_cell}]
      set inst [place_clock_buffer $name $cell [column_mean $part] $middle_y]
      set net [odb::dbNet_create $block ${name}_out]
      hang_buffer $inst $driver_net $net
      lappend trunk_nets $net
      lappend trunk_insts $inst
      dict set next $part $net
    }
  }
  set level_nets $next
  incr level
  if {[llength [dict keys $level_nets]] == 8} {
    break
  }
}

# Hang each tile and a tap for its feeder on the leaf
set tap_nets {}
dict for {group leaf_net} $level_nets {
  set column [lindex $group 0]
  [[dict get $columns $column tile] findITerm clk] connect $leaf_net
  set tap [place_clock_buffer clk_tap_$column $tap_cell [expr {[dict get $centres $column] + 2.0}] $middle_y]
  set tap_net [odb::dbNet_create $block clk_tap_${column}_out]
  hang_buffer $tap $leaf_net $tap_net
  foreach iterm [dict get $column_sinks $column] {
    $iterm connect $tap_net
  }
  lappend trunk_insts $tap
  dict set tap_nets $column $tap_net
  puts "cts: column $column tap drives [llength [dict get $column_sinks $column]] clock pins"
}

# Bring fclk to the north band through the gap between columns 3 and 4
set fclk_net [[$block findBTerm fclk] getNet]
set fclk_sinks {}
foreach iterm [$fclk_net getITerms] {
  lappend fclk_sinks $iterm
  $iterm disconnect
}
set riser [place_clock_buffer fclk_riser $trunk_cell [expr {$centre + 3.0}] $middle_y]
set riser_net [odb::dbNet_create $block fclk_riser_out]
hang_buffer $riser $fclk_net $riser_net
set fclk_root [place_clock_buffer fclk_root $trunk_cell $gap_x $north_y]
set fclk_tap [odb::dbNet_create $block fclk_tap]
hang_buffer $fclk_root $riser_net $fclk_tap
foreach iterm $fclk_sinks {
  $iterm connect $fclk_tap
}
lappend trunk_nets $fclk_net $riser_net
lappend trunk_insts $riser $fclk_root
puts "cts: fclk tap drives [llength $fclk_sinks] clock pins"

# Give the trunk wide wires at double spacing on M6 and M7
# The kit's width table allows 32, 160, 288, 416 and 544 nm there, so the
# router wrote a double width of 64 nm back at 32 nm without the rule's
# spacing. The next legal width of 160 nm is taken instead.
create_ndr -name clock_trunk -spacing {M6:M7 *2} -width {M6:M7 0.16}
set trunk_names {}
foreach net [concat $trunk_nets [dict values $level_nets]] {
  set name [$net getName]
  if {$name in $trunk_names} {
    continue
  }
  lappend trunk_names $name
  assign_ndr -ndr clock_trunk -net $name
}
global_connect
puts "cts: trunk of [llength $trunk_insts] buffers on [llength $trunk_names] nets"

# Build the local trees below the taps
# The trunk is held while the tree builder runs from the clock ports, so
# that it builds only below the taps and balances the gated branches with
# the rest. The hold is lifted again for the pads. Without a skew limit the
# builder spent skew on the feeders' paths and spread their sinks over 30 ps.
hold_trunk 1
clock_tree_synthesis -apply_ndr none {*}[clock_tree_skew_options 10] \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
hold_trunk 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance each feeder against its tile
balance_leaves cts placement

# Hang each SRAM clock pin on the nearest leaf of its feeder's tree
# A leaf that clocks the falling-edge registers which launch the SRAM
# inputs is taken, so that the SRAM and those registers share a branch. The
# SRAM gets a buffer of its own at the pin, driven from the net ahead of
# that leaf's buffer, so that its pin load stays off the leaf and its
# arrival matches the registers'.
set sram_cell BUFx12f_ASAP7_75t_L
dict for {column sides} $sram_pins {
  set leaves {}
  set nets [list [dict get $tap_nets $column]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set launch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$iterm isInputSignal] && [regexp {^(SDFL|DFFL)} $master]} {
        set launch 1
      } elseif {[$iterm isOutputSignal]} {
        set driver $inst
      }
    }
    if {$launch} {
      lappend leaves [list $net $driver]
    }
  }
  if {![llength $leaves]} {
    error "cts: column $column has no leaf for its SRAMs"
  }
  dict for {side iterm} $sides {
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net driver
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_driver $driver
        set best_distance $distance
      }
    }
    set best [[$best_driver findITerm A] getNet]
    set sram_box [[$iterm getInst] getBBox]
    set side_x [expr {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2 ? [um $pin_x] + 2.0 : [um $pin_x] - 2.0}]
    set driver [place_clock_buffer clk_sram_${column}_$side $sram_cell $side_x [um $pin_y]]
    set sram_net [odb::dbNet_create $block clk_sram_${column}_${side}_out]
    hang_buffer $driver $best $sram_net
    $iterm connect $sram_net
    lappend trunk_insts $driver
    puts [format "cts: SRAM %s of column %d on %s, %.1f um from its driver" $side $column [$best getName] [um $best_distance]]
  }
}
estimate_parasitics -placement

# Bring the leaves of the feeders' trees to their tiles
even_leaves cts placement

# Keep the trunk and pads as built
# The repairs would otherwise resize and rebuffer a tree that is balanced
# by hand.
hold_trunk 1

# Time the ports against the built tree
follow_tree
set_propagated_clock [all_clocks]
report_tree cts_built [tile_views]

# Repair setup
repair_timing -setup -setup_margin 20

# Repair hold with the scan enable free
# Case analysis on scan_en hides the shift paths from flop to flop, which the
# shift mode times, so it is lifted for this repair.
set before [llength [$block getInsts]]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]
set hold_buffers [expr {[llength [$block getInsts]] - $before}]
puts "cts: $hold_buffers hold buffers"

# Legalize
detailed_placement
check_placement -verbose
global_connect

# Report both corners
estimate_parasitics -placement
report_stage cts
report_tree cts [tile_views]
set handle [open $reports/cts.hold_buffers.txt w]
puts $handle "hold buffers $hold_buffers"
close $handle

save_stage cts
