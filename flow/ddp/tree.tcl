# ddp clock tree measures

set tree_block [ord::get_db_block]
set tree_dbu [$tree_block getDefUnits]

proc tree_dbu {value} {
  expr {round($value * $::tree_dbu)}
}

# Place a clock buffer on the nearest free site of a row
# The buffer is fixed, so that later legalization moves the logic around it
# and never the buffer.
proc place_clock_buffer {name master_name x y} {
  if {![info exists ::fixed_boxes]} {
    set ::fixed_boxes {}
    foreach inst [$::tree_block getInsts] {
      if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$inst getBBox]
        lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "tree: no cell $master_name"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set target_y [tree_dbu $y]
  set chosen NULL
  foreach row [$::tree_block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= [tree_dbu $x] && [tree_dbu $x] < [$box xMax] && [$box yMin] <= $target_y && $target_y < [$box yMax]} {
      set chosen $row
      break
    }
  }
  if {$chosen eq "NULL"} {
    error "tree: no row under $name at $x $y"
  }
  set site [[$chosen getSite] getWidth]
  lassign [$chosen getOrigin] row_x row_y
  set start [expr {$row_x + round(([tree_dbu $x] - $width / 2 - $row_x) / double($site)) * $site}]
  set row_end [[$chosen getBBox] xMax]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 12 -12 15 -15 20 -20 30 -30} {
    set left [expr {$start + $step * $site}]
    set right [expr {$left + $width}]
    if {$left < $row_x || $right > $row_end} {
      continue
    }
    set free 1
    foreach box $::fixed_boxes {
      lassign $box x0 y0 x1 y1
      if {$left < $x1 && $x0 < $right && $row_y < $y1 && $y0 < $row_y + $height} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $::tree_block $master $name]
      $inst setOrient [$chosen getOrient]
      $inst setLocation $left $row_y
      $inst setPlacementStatus FIRM
      lappend ::fixed_boxes [list $left $row_y $right [expr {$row_y + $height}]]
      return $inst
    }
  }
  error "tree: no free site for $name near $x $y"
}

# Hold the trunk, its pads and the SRAM buffers as built, or free them
proc hold_trunk {hold} {
  set cells {}
  foreach inst [$::tree_block getInsts] {
    if {[regexp {^(clk_trunk_|clk_tap_|clk_pad_|clk_sram_|fclk_)} [$inst getName]]} {
      lappend cells [$inst getName]
    }
  }
  set nets {clk fclk}
  foreach net [$::tree_block getNets] {
    if {[regexp {^(clk_trunk_|clk_pad_|fclk_riser)} [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  if {$hold} {
    set_dont_touch [get_cells $cells]
    set_dont_touch [get_nets $nets]
  } else {
    unset_dont_touch [get_cells $cells]
    unset_dont_touch [get_nets $nets]
  }
}

# Find the tiles and SRAMs of each column
proc tree_columns {} {
  set columns {}
  foreach inst [$::tree_block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {column\[(\d+)\]\.u_tile$} $name -> column]} {
      dict set columns $column tile $inst
    } elseif {[regexp {column\[(\d+)\]\.u_feeder\.u_sram_([ab])\.u_ram$} $name -> column side]} {
      dict set columns $column sram_$side $inst
    }
  }
  if {[dict size $columns] != 8} {
    error "tree: expected eight columns, found [dict size $columns]"
  }
  return $columns
}

# Clock pins behind a net, through the tree's buffers and gates
proc tree_sinks {net} {
  set sinks {}
  foreach leaf [tree_leaves $net] {
    lappend sinks {*}[lindex $leaf 1]
  }
  return $sinks
}

# Read the tile's insertion table from its timing view
# Each entry holds the input slews and the rise delays of the shortest and
# longest paths from the clock pin to the tile's registers.
proc tile_insertion_table {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set table {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)[^v]*values\("([^"]*)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "tree: no $kind clock tree path in $lib"
    }
    dict set table $kind [split $values ,]
  }
  if {![regexp "lu_table_template\\($template\\).*?index_1\\s*\\(\"(\[^\"\]*)\"\\)" $text -> index]} {
    error "tree: no slew index for the clock tree paths in $lib"
  }
  dict set table slews [split $index ,]
  return $table
}

# Interpolate a tile insertion at a slew
proc tile_insertion {table kind slew} {
  set slews [dict get $table slews]
  set delays [dict get $table $kind]
  set last [expr {[llength $slews] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$slew <= [lindex $slews [expr {$i + 1}]]} {
      break
    }
  }
  set i [expr {min($i, $last - 1)}]
  set s0 [lindex $slews $i]
  set s1 [lindex $slews [expr {$i + 1}]]
  set d0 [lindex $delays $i]
  set d1 [lindex $delays [expr {$i + 1}]]
  expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}
}

# Early and late arrival and the slew at a pin, in ps
# The arrival is read per corner from the report, and the slew is the worst
# of all corners, which the property gives. A falling-edge register is timed
# from the falling edge of the clock, as the skew check times it, since the
# tree's falling edge comes later than its rising one.
proc pin_arrival {iterm corner} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [get_pins $name]
  set text [sta::with_output_to_variable report {report_arrival -scene $corner -digits 3 $pin}]
  if {[regexp {^(SDFL|DFFL)} [[[$iterm getInst] getMaster] getName]]} {
    if {![regexp {\(\S+ v\) r \S+ f (-?[\d.]+):(-?[\d.]+)} $report -> early late]} {
      error "tree: no falling arrival at $name at $corner"
    }
    set edge [falling_edge_time $corner]
    return [list [expr {$early - $edge}] [expr {$late - $edge}] [get_property $pin slew_max_fall]]
  }
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $report -> early late]} {
    error "tree: no rising arrival at $name at $corner"
  }
  list $early $late [get_property $pin slew_max_rise]
}

# Time of the falling edge of clk at its port, in ps
proc falling_edge_time {corner} {
  set port [get_ports clk]
  set text [sta::with_output_to_variable report {report_arrival -scene $corner -digits 3 $port}]
  if {![regexp {\(\S+ v\) r \S+ f (-?[\d.]+):} $report -> edge]} {
    error "tree: no falling edge at the clk port at $corner"
  }
  return $edge
}

# Measure the trunk and both levels of the clk tree at each corner
# Insertion counts from the clk port to a register or SRAM clock pin, and
# into a tile through its own tree as its view states it. Physical skew is
# taken on the mean of early and late arrival, OCV skew as the latest late
# less the earliest early.
proc report_tree {stage tile_views} {
  set columns [tree_columns]
  set lines {}
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set table [tile_insertion_table [dict get $tile_views $corner]]
    set trunk {}
    set mids {}
    set earliest 1e9
    set latest -1e9
    set worst_slew 0
    dict for {column parts} $columns {
      set tile_pin [[dict get $parts tile] findITerm clk]
      lassign [pin_arrival $tile_pin $corner] early late slew
      lappend trunk $late
      set inner_early [tile_insertion $table min $slew]
      set inner_late [tile_insertion $table max $slew]
      lappend mids [expr {($early + $inner_early + $late + $inner_late) / 2.0}]
      if {$early + $inner_early < $earliest} {
        set earliest [expr {$early + $inner_early}]
        set earliest_name [[dict get $parts tile] getName]
      }
      if {$late + $inner_late > $latest} {
        set latest [expr {$late + $inner_late}]
        set latest_name [[dict get $parts tile] getName]
      }
    }
    foreach iterm [tree_sinks [[$::tree_block findBTerm clk] getNet]] {
      if {[[[$iterm getInst] getMaster] getName] eq "ddp_tile"} {
        continue
      }
      lassign [pin_arrival $iterm $corner] early late slew
      lappend mids [expr {($early + $late) / 2.0}]
      if {$early < $earliest} {
        set earliest $early
        set earliest_name [[$iterm getInst] getName]
      }
      if {$late > $latest} {
        set latest $late
        set latest_name [[$iterm getInst] getName]
      }
      set worst_slew [expr {max($worst_slew, $slew)}]
    }
    set physical [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]
    lappend lines [format "%s at %s: trunk to tile pins %.1f to %.1f ps, insertion %.1f to %.1f ps, physical skew %.1f ps, OCV skew %.1f ps, worst sink slew %.1f ps, %d sinks" \
      $stage $corner [tcl::mathfunc::min {*}$trunk] [tcl::mathfunc::max {*}$trunk] $earliest $latest $physical \
      [expr {$latest - $earliest}] $worst_slew [llength $mids]]
    lappend lines "  earliest early at $earliest_name, latest late at $latest_name"
  }
  set handle [open $::reports/$stage.tree.txt w]
  puts $handle [join $lines \n]
  close $handle
  foreach line $lines {
    puts "tree: $line"
  }
}

# Map each corner to the tile's view for it
proc tile_views {} {
  set views {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    dict set views $name [expr {$name eq "fast" ? [setting TILE_FAST_LIB] : [setting TILE_LIB]}]
  }
  return $views
}

# Gap between a column's tile and the mean of its feeder's sinks, in ps
# The tile's own insertion comes from its view as a table over the slew at
# its clock pin.
proc leaf_gap {column table corner} {
  set tile [dict get [tree_columns] $column tile]
  lassign [pin_arrival [$tile findITerm clk] $corner] early late slew
  set tile_time [expr {($early + $late + [tile_insertion $table min $slew] + [tile_insertion $table max $slew]) / 2.0}]
  set tap [$::tree_block findInst clk_tap_$column]
  set sinks [tree_sinks [[$tap findITerm Y] getNet]]
  set sum 0.0
  foreach iterm $sinks {
    lassign [pin_arrival $iterm $corner] early late slew
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  expr {$tile_time - $sum / [llength $sinks]}
}

# Balance each feeder's tree against its tile
# Pads of about 25 ps go in one at a time where the gap exceeds 16 ps,
# between the leaf and the feeder's tap or the tile's pin. The tap is then
# sized for the few picoseconds left. Returns the number of pads.
proc balance_leaves {stage wires} {
  set corner [lindex [lmap scene [sta::scenes] {$scene name}] 0]
  set table [tile_insertion_table [setting TILE_LIB]]
  set pad_cell BUFx4f_ASAP7_75t_L
  set pad_half 16.0
  set count 0
  hold_trunk 0
  for {set round 0} {$round < 10} {incr round} {
    set padded 0
    dict for {column parts} [tree_columns] {
      set gap [leaf_gap $column $table $corner]
      if {abs($gap) < $pad_half} {
        continue
      }
      set tile [dict get $parts tile]
      set tap [$::tree_block findInst clk_tap_$column]
      set load [expr {$gap > 0 ? [$tap findITerm A] : [$tile findITerm clk]}]
      set box [$tile getBBox]
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $::tree_dbu - 2.0}]
      set y [expr {double([$box yMax]) / $::tree_dbu + 5.4}]
      set name clk_pad_${column}_${stage}_$count
      set pad [place_clock_buffer $name $pad_cell $x $y]
      set pad_net [odb::dbNet_create $::tree_block ${name}_out]
      set leaf_net [$load getNet]
      $load disconnect
      $load connect $pad_net
      [$pad findITerm A] connect $leaf_net
      [$pad findITerm Y] connect $pad_net
      incr count
      incr padded
      puts [format "tree: %s round %d, column %d, gap %.1f ps, pad before the %s" $stage $round $column $gap \
        [expr {$gap > 0 ? "feeder" : "tile"}]]
    }
    if {!$padded} {
      break
    }
    global_connect
    estimate_parasitics -$wires
  }

  # Size each tap for the rest of its gap
  # The tap keeps its origin, so a wider size must not reach a fixed cell
  # to its right. Movable cells give way at legalization.
  set db [ord::get_db]
  set fixed {}
  foreach inst [$::tree_block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![string match clk_tap_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {column parts} [tree_columns] {
    set tap [$::tree_block findInst clk_tap_$column]
    set best [[$tap getMaster] getName]
    set best_gap [leaf_gap $column $table $corner]
    foreach size {BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
      if {abs($best_gap) < 2.0} {
        break
      }
      set master [$db findMaster $size]
      lassign [$tap getLocation] left bottom
      set right [expr {$left + [$master getWidth]}]
      set top [expr {$bottom + [$master getHeight]}]
      set blocked 0
      foreach box $fixed {
        lassign $box x0 y0 x1 y1
        if {$left < $x1 && $x0 < $right && $bottom < $y1 && $y0 < $top} {
          set blocked 1
          break
        }
      }
      if {$blocked} {
        continue
      }
      $tap swapMaster $master
      estimate_parasitics -$wires
      set gap [leaf_gap $column $table $corner]
      if {abs($gap) < abs($best_gap)} {
        set best $size
        set best_gap $gap
      }
    }
    $tap swapMaster [$db findMaster $best]
    puts [format "tree: %s column %d, tap %s, gap %.1f ps" $stage $column $best $best_gap]
  }
  estimate_parasitics -$wires
  hold_trunk 1
  puts "tree: $stage: $count pads"
  return $count
}

# Nets of a tree that drive registers or SRAMs, with their sinks
# The walk passes through the tree's buffers and gates.
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

# Mean arrival of a leaf's sinks, in ps
proc leaf_mean {sinks corner} {
  set sum 0.0
  foreach iterm $sinks {
    lassign [pin_arrival $iterm $corner] early late slew
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  expr {$sum / [llength $sinks]}
}

# Mean arrival that the leaves of each column aim at, in ps
# It is the mean of the tile's earliest and latest register as its view
# gives them at the slew on its clock pin.
proc leaf_targets {corner} {
  set table [tile_insertion_table [setting TILE_LIB]]
  set targets {}
  dict for {column parts} [tree_columns] {
    lassign [pin_arrival [[dict get $parts tile] findITerm clk] $corner] early late slew
    dict set targets $column [expr {($early + $late + [tile_insertion $table min $slew] + [tile_insertion $table max $slew]) / 2.0}]
  }
  return $targets
}

# Delay the early leaves of each feeder's tree to its tile
# The tree builder left each feeder's sinks spread over 24 to 33 ps, against
# 10 ps inside a tile, and the skew check adds the derates to the earliest
# and the latest sink alike. A leaf whose sinks arrive, on average, more than 6 ps
# ahead of the tile's mean gets a pad of its driver's size between its net
# and its sinks, beside the driver. A pad that leaves the leaf further from
# the tile than before is taken out again. Returns the number of pads kept.
proc even_leaves {stage wires} {
  set corner [lindex [lmap scene [sta::scenes] {$scene name}] 0]
  set targets [leaf_targets $corner]
  set count 0
  hold_trunk 0

  # Pad the early leaves
  set pads {}
  dict for {column parts} [tree_columns] {
    set target [dict get $targets $column]
    set tap [$::tree_block findInst clk_tap_$column]
    foreach leaf [tree_leaves [[$tap findITerm Y] getNet]] {
      lassign $leaf net sinks
      set gap [expr {$target - [leaf_mean $sinks $corner]}]
      if {$gap < 6.0} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set master [[$driver getMaster] getName]
      if {![string match BUF* $master]} {
        set master BUFx12f_ASAP7_75t_L
      }
      lassign [$driver getLocation] x y
      set name clk_pad_leaf_${column}_${stage}_$count
      set pad [place_clock_buffer $name $master [expr {double($x) / $::tree_dbu}] [expr {double($y) / $::tree_dbu}]]
      set pad_net [odb::dbNet_create $::tree_block ${name}_out]
      [$pad findITerm A] connect $net
      [$pad findITerm Y] connect $pad_net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $pad_net
      }
      lappend pads [list $pad $pad_net $net $sinks $target $gap]
      incr count
    }
  }
  estimate_parasitics -$wires

  # Take out the pads that overshoot
  set kept 0
  foreach entry $pads {
    lassign $entry pad pad_net net sinks target gap
    set after [expr {$target - [leaf_mean $sinks $corner]}]
    puts [format "tree: %s leaf %s, %d sinks, %.1f ps early, %.1f ps with a pad" $stage [$net getName] [llength $sinks] $gap $after]
    if {abs($after) < abs($gap)} {
      incr kept
      continue
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
  }
  global_connect
  estimate_parasitics -$wires
  hold_trunk 1
  puts "tree: $stage: [llength $pads] leaves padded, $kept pads kept"
  return $kept
}

