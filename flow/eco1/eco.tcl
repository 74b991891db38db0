# ddp ECO 1 on the routed top

source flow/ddp/setup.tcl
source flow/common/report.tcl
source flow/common/checks.tcl

set start [setting ECO_START]
set edits [setting ECO_EDITS]
set start_time [clock seconds]

# Open the frozen top's final layout with its parasitics
read_db $start
source flow/ddp/tree.tcl
read_constraints
source $platform/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_wire_rc -clock -layer M5
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] [setting ECO_START_SPEF]
}
follow_tree
set_propagated_clock [all_clocks]
source $edits

# Find the database net that a patch reference names
# A port reference takes the net behind the port's input buffer, so that the
# port keeps a single load.
proc patch_net {reference} {
  set block $::block
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend ::created_nets $name
      }
      return $net
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: the layout has no net $name"
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: the layout has no instance $name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $name/$pin is not connected in the layout"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: the layout has no port $name"
      }
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# Report the changed endpoints' worst paths, and return their failing slacks
proc report_endpoints {stage} {
  set failing {}
  set handle [open $::reports/$stage.endpoints.txt w]
  file delete $::reports/$stage.endpoint_paths.txt
  foreach endpoint $::eco_endpoints {
    lassign $endpoint kind name pin
    set pin_name [expr {$kind eq "pin" ? "$name/$pin" : $name}]
    set object [expr {$kind eq "pin" ? [get_pins $pin_name] : [get_ports $pin_name]}]
    foreach corner [corner_names] {
      set setup [get_property [lindex [find_timing_paths -to $object -path_delay max -corner $corner] 0] slack]
      set hold [get_property [lindex [find_timing_paths -to $object -path_delay min -corner $corner] 0] slack]
      set line [format "%s %s at %s: setup %.1f ps, hold %.1f ps" $stage $pin_name $corner $setup $hold]
      puts $handle $line
      puts "eco: $line"
      if {$setup < 0 || $hold < 0} {
        lappend failing $line
      }
    }
    report_checks -to $object -path_delay max -fields {slew cap fanout} -digits 1 >> $::reports/$stage.endpoint_paths.txt
    report_checks -to $object -path_delay min -digits 1 >> $::reports/$stage.endpoint_paths.txt
  }
  close $handle
  return $failing
}

report_endpoints before

# Add the patch's cells and nets
set created_nets {}
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    lassign $connection pin_name kind net_name pin
    set iterm [$inst findITerm $pin_name]
    $iterm connect [patch_net [list $kind $net_name $pin]]
  }
  lappend added $inst
}
puts "eco: added [llength $added] cells and [llength $created_nets] nets"

# Move each changed endpoint onto its new logic
set released {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name pin target_kind target_name target_pin
  if {$kind ne "pin"} {
    error "eco: endpoint $endpoint is not a register pin"
  }
  set iterm [[$block findInst $name] findITerm $pin]
  lappend released [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net [list $target_kind $target_name $target_pin]]
}

global_connect

# Aim each new cell at the logic it joins
# A cell's aim is the mean of its frozen drivers, its frozen loads among the
# changed registers and the aims of the new cells that it connects to, found
# by repeated averaging.
proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_names [lmap inst $added { $inst getName }]
set endpoint_names [lmap endpoint $eco_endpoints { lindex $endpoint 1 }]
foreach inst $added {
  set name [$inst getName]
  set fixed($name) {}
  set links($name) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {$other_name eq $name} {
        continue
      }
      if {$other_name in $new_names} {
        lappend links($name) $other_name
      } elseif {[$other isOutputSignal] || $other_name in $endpoint_names} {
        lappend fixed($name) [cell_center $other_inst]
      }
    }
  }
}
foreach name $new_names {
  set aim($name) {}
}
for {set round 0} {$round < 40} {incr round} {
  foreach name $new_names {
    set points $fixed($name)
    foreach other $links($name) {
      if {[llength $aim($other)]} {
        lappend points $aim($other)
      }
    }
    if {[llength $points]} {
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      set aim($name) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
foreach name $new_names {
  if {![llength $aim($name)]} {
    error "eco: new cell $name connects to nothing placed"
  }
}

# Tap each reused signal where its buffer tree comes nearest the new cell
# A frozen driver's own net may run to a far corner of the macro, and a new
# load there would slow the driver's frozen paths. The tree is the root
# signal's, through buffers and inverters, and only its nets of the reused
# net's polarity are taken, never a port's own net, which keeps its input
# buffer as the only load. This runs before the sweep, so that buffers which
# fed the replaced logic serve the new logic and stay.
proc copy_flip {inst} {
  if {[info exists ::is_new([$inst getName])]} {
    return ""
  }
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return 0
  }
  if {[string match INV* $master]} {
    return 1
  }
  return ""
}

proc buffer_tree {net} {
  set tree [list [list $net 0]]
  for {set index 0} {$index < [llength $tree] && [llength $tree] < 500} {incr index} {
    lassign [lindex $tree $index] current inverted
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set flip [copy_flip $inst]
      if {![$iterm isInputSignal] || $flip eq ""} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend tree [list $output [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $tree
}

# Walk back from a net through buffers and inverters to the net that they
# all copy, and give it with the net's polarity against it
proc tree_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set flip [copy_flip $driver]
    if {$flip eq ""} {
      break
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      break
    }
    set inverted [expr {$inverted ^ $flip}]
    set net $input
  }
  list $net $inverted
}

proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [cell_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

array set is_new {}
foreach name $new_names {
  set is_new($name) 1
}
set retapped 0
foreach inst $added {
  lassign $aim([$inst getName]) aim_x aim_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getName] in $created_nets} {
      continue
    }
    set best $net
    set best_distance 1e18
    lassign [tree_root $net] root polarity
    set candidates {}
    foreach entry [buffer_tree $root] {
      if {[lindex $entry 1] == $polarity} {
        lappend candidates [lindex $entry 0]
      }
    }
    foreach candidate $candidates {
      if {[llength [$candidate getBTerms]]} {
        continue
      }
      set source [net_source $candidate]
      if {![llength $source]} {
        continue
      }
      set distance [expr {abs([lindex $source 0] - $aim_x) + abs([lindex $source 1] - $aim_y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
puts "eco: $retapped inputs of new cells moved to a nearer net of their buffer tree"

# Remove the logic that no longer drives anything
# Only combinational cells are swept, never a register, clock gate, macro or
# clock tree cell.
proc is_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  foreach pattern {DFF* SDF* ICG* DHL* DLL* TAPCELL* FILLER*} {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

set removed {}
set touched {}
set pending [lmap net $released { $net getName }]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || $driver eq "" || ![is_sweepable $driver]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL"} {
      lappend pending [$input getName]
      lappend touched [$input getName]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco: removed [llength $removed] cells that lost every load"
# Place cells at the nearest sites that hold fill or nothing, near their aims
# Each row segment keeps its occupied spans: fill, which a cell may take, and
# everything else, which it may not. Free sites cost nothing extra and fill
# costs a little, so that sites freed by the removed cells are taken first.
# No frozen cell moves. Returns the fill cells taken.
proc row_distance {aim_y first second} {
  set first_y [expr {abs([lindex $::row_box($first) 2] - $aim_y)}]
  set second_y [expr {abs([lindex $::row_box($second) 2] - $aim_y)}]
  expr {$first_y < $second_y ? -1 : ($first_y > $second_y ? 1 : 0)}
}

proc place_cells {names} {
  global block tech aim row_box
  array unset row_box
  set taken_fill {}
  foreach name $names {
    set placing($name) 1
  }
  set margin [expr {40 * [$tech getDbUnitsPerMicron]}]
  set window_left 1e12
  set window_bottom 1e12
  set window_right -1e12
  set window_top -1e12
  foreach name $names {
    lassign $aim($name) x y
    set window_left [expr {min($window_left, $x - $margin)}]
    set window_bottom [expr {min($window_bottom, $y - $margin)}]
    set window_right [expr {max($window_right, $x + $margin)}]
    set window_top [expr {max($window_top, $y + $margin)}]
  }
  set rows {}
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $window_bottom || [$box yMin] > $window_top || [$box xMax] < $window_left || [$box xMin] > $window_right} {
      continue
    }
    set key [$row getName]
    set row_box($key) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    set row_orient($key) [$row getOrient]
    set row_site($key) [[$row getSite] getWidth]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    lappend rows_at([$box yMin]) $key
    set spans($key) {}
    lappend rows $key
  }
  set row_bottom [lindex [lsort -integer [array names rows_at]] 0]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $window_left || [$box xMin] > $window_right || [$box yMax] < $window_bottom || [$box yMin] > $window_top} {
      continue
    }
    if {[info exists placing([$inst getName])]} {
      continue
    }
    set fill [string match FILLER* [[$inst getMaster] getName]]
    set first [expr {$row_bottom + max(0, ([$box yMin] - $row_bottom) / $row_height) * $row_height}]
    for {set y $first} {$y < [$box yMax]} {incr y $row_height} {
      if {![info exists rows_at($y)]} {
        continue
      }
      foreach key $rows_at($y) {
        lassign $row_box($key) row_left row_right
        if {[$box xMin] < $row_right && [$box xMax] > $row_left} {
          lappend spans($key) [list [$box xMin] [$box xMax] $fill [$inst getName]]
        }
      }
    }
  }


  # Place each cell at the nearest sites that hold fill or nothing
  foreach name $names {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    lassign $aim($name) aim_x aim_y
    set best ""
    set best_cost 1e18
    foreach key [lsort -command [list row_distance $aim_y] $rows] {
      lassign $row_box($key) row_left row_right row_y row_top
      set dy [expr {abs(($row_y + $row_top) / 2 - $aim_y)}]
      if {$dy > $margin / 2 || $dy >= $best_cost} {
        break
      }
      if {$row_right < $aim_x - $margin / 2 || $row_left > $aim_x + $margin / 2} {
        continue
      }
      set site $row_site($key)
      set blocked {}
      foreach span $spans($key) {
        if {![lindex $span 2]} {
          lappend blocked $span
        }
      }
      set edge [expr {$row_left + max(0, int(ceil(($aim_x - $margin / 2 - $row_left) / double($site)))) * $site}]
      set end [expr {min($row_right, $aim_x + $margin / 2)}]
      foreach span [concat [lsort -integer -index 0 $blocked] [list [list $end $end 0 end]]] {
        if {[lindex $span 0] > $end} {
          break
        }
        set gap_right [lindex $span 0]
        if {$gap_right - $edge >= $width} {
          set x [expr {min(max($aim_x - $width / 2, $edge), $gap_right - $width)}]
          set x [expr {$row_left + int(ceil(($x - $row_left) / double($site))) * $site}]
          if {$x + $width > $gap_right} {
            set x [expr {$x - $site}]
          }
          if {$x >= $edge} {
            set fill_width 0
            foreach other $spans($key) {
              if {[lindex $other 2] && [lindex $other 0] < $x + $width && [lindex $other 1] > $x} {
                incr fill_width [expr {[lindex $other 1] - [lindex $other 0]}]
              }
            }
            set cost [expr {abs($x + $width / 2 - $aim_x) + $dy + 0.2 * $fill_width}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $key $x]
            }
          }
        }
        set edge [expr {max($edge, [lindex $span 1])}]
      }
    }
    if {$best eq ""} {
      error "eco: no room for $name within [expr {$margin / 2}] units of its aim"
    }
    lassign $best key x
    set kept {}
    foreach span $spans($key) {
      lassign $span left right fill fill_name
      if {$fill && $left < $x + $width && $right > $x} {
        lappend taken_fill $fill_name
        odb::dbInst_destroy [$block findInst $fill_name]
        continue
      }
      lappend kept $span
    }
    lappend kept [list $x [expr {$x + $width}] 0 $name]
    set spans($key) $kept
    $inst setOrient $row_orient($key)
    $inst setLocation $x [lindex $row_box($key) 2]
    $inst setPlacementStatus PLACED
  }
  return $taken_fill
}

set taken_fill [place_cells $new_names]
puts "eco: placed [llength $new_names] cells, taking [llength $taken_fill] fill cells"

# Fill what the taken fill and the removed cells left open
proc fill_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set fill_before [fill_count]
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_fill
set fill_after [fill_count]
puts "eco: [expr {$fill_after - $fill_before}] fill cells added in the gaps"

# Route nets again from scratch, and return the router's violations
# The other nets keep their wires.
proc route_nets {names} {
  global block reports
  global_route -start_incremental
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco1.drc.rpt -verbose 1
  detailed_route -check_only -output_drc $reports/eco1.drc.rpt
  route_violations $reports/eco1.drc.rpt
}

# Write the views, and annotate the extracted wires
proc write_views {} {
  global results
  write_db $results/final.odb
  write_def $results/final.def
  write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v
  extract_wires $results/final.spef
  follow_tree
  set_propagated_clock [all_clocks]
}

# Route every net of a new cell and every net that lost a load
set reroute {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getName] ni $reroute} {
      lappend reroute [$net getName]
    }
  }
}
foreach name $touched {
  if {[$block findNet $name] ne "NULL" && $name ni $reroute} {
    lappend reroute $name
  }
}
set violations [route_nets $reroute]
puts "eco: [llength $reroute] nets routed again, $violations router violations"
write_views

# Repair hold at the changed registers
# A register whose hold slack at a corner lies below ECO_HOLD_MARGIN ps (0
# unless given) gets a buffer in front of its data pin, one a round, placed
# and routed as the patch's cells. Frozen cells are not changed.
set hold_margin [setting ECO_HOLD_MARGIN 0.0]
set hold_buffers {}
for {set round 1} {$round <= 6} {incr round} {
  set short {}
  foreach endpoint $eco_endpoints {
    lassign $endpoint kind name pin
    set object [get_pins $name/$pin]
    foreach corner [corner_names] {
      set hold [get_property [lindex [find_timing_paths -to $object -path_delay min -corner $corner] 0] slack]
      if {$hold < $hold_margin} {
        lappend short [list $name $pin]
        break
      }
    }
  }
  if {![llength $short]} {
    break
  }
  set names {}
  set nets {}
  foreach item $short {
    lassign $item name pin
    set iterm [[$block findInst $name] findITerm $pin]
    set input [$iterm getNet]
    set buffer_name "eco1_hold_[llength $hold_buffers]"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] $buffer_name]
    set output [odb::dbNet_create $block "${buffer_name}_net"]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set is_new($buffer_name) 1
    set aim($buffer_name) [cell_center [$block findInst $name]]
    lappend hold_buffers $buffer_name
    lappend names $buffer_name
    lappend nets [$input getName] [$output getName]
  }
  global_connect
  set taken_fill [concat $taken_fill [place_cells $names]]
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
  global_connect
  check_placement -verbose
  set violations [route_nets $nets]
  foreach net $nets {
    if {$net ni $reroute} {
      lappend reroute $net
    }
  }
  puts "eco: hold round $round: [llength $names] buffers, $violations router violations"
  write_views
}
set fill_after [fill_count]
set failing [report_endpoints after]
report_stage final
set handle [open $reports/eco1.changes.txt w]
puts $handle "cells_added [expr {[llength $added] + [llength $hold_buffers]}]"
puts $handle "hold_buffers [llength $hold_buffers]"
puts $handle "cells_removed [llength $removed]"
puts $handle "fill_taken [llength $taken_fill]"
puts $handle "fill_added [expr {$fill_after - $fill_before}]"
puts $handle "nets_rerouted [llength $reroute]"
puts $handle "router_violations $violations"
puts $handle "seconds [expr {[clock seconds] - $start_time}]"
foreach item $removed {
  puts $handle "removed $item"
}
foreach name $taken_fill {
  puts $handle "fill $name"
}
close $handle
puts "eco: done in [expr {[clock seconds] - $start_time}] s"
if {$violations} {
  error "eco: $violations router violations"
}

# Stop where a changed path or the design fails
# The stage repairs hold alone. Setup could only be mended by resizing or
# buffering the patch's cells, which neither grade needed.
if {[llength $failing]} {
  error "eco: changed paths fail: [join $failing {; }]"
}
foreach corner [corner_names] {
  if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
    error "eco: the design fails timing at $corner after the ECO"
  }
}
