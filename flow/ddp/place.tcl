# ddp placement

source [file dirname [info script]]/setup.tcl
load_stage pdn

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal M2-M7
set_dont_use [setting DONT_USE]
set density [setting PLACE_DENSITY 0.60]

# Spread the cells once for the scan order
global_placement -skip_io -density $density

# Net of a pin, made if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Net of a port, made if the port has none
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "place: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Order flops in a loop of strips
# The loop runs east through every other strip and back west through the
# rest, so that a chain starts and ends at its west end, by its pins.
proc loop_order {insts strip} {
  set keyed {}
  set xmin {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$xmin eq "" || $x < $xmin} {
      set xmin $x
    }
  }
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int(($x - $xmin) / ($strip * $::dbu))}]
    if {$column % 2} {
      set rank [expr {-$column}]
    } else {
      set rank [expr {-1000000 + $column}]
    }
    set height [expr {($column / 2) % 2 ? -$y : $y}]
    lappend keyed [list $rank $height $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Rising-edge flop clocked straight from a clock port
# The falling-edge flops that launch the SRAM inputs hang on the port too.
proc on_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0 && [string match SDFH* [[$inst getMaster] getName]]}
}

# Put flops on the port clock at both ends of a chain
# Falling-edge and gated flops would leave the scan pins half a cycle or a
# gate's delay in the functional mode, so they stay inside the chain.
proc port_clock_ends {insts} {
  set count [llength $insts]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    if {[on_clock_port [lindex $insts $index]]} {
      set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]
      break
    }
  }
  for {set index 0} {$index < $count - 1} {incr index} {
    if {[on_clock_port [lindex $insts $index]]} {
      set insts [concat [list [lindex $insts $index]] [lreplace $insts $index $index]]
      break
    }
  }
  return $insts
}

# Hang the flops of one chain between its input and its output port
# The chain starts at its scan input port unless a net is given. The scan
# flops have QN only, so every stage of a chain inverts.
proc stitch {chain insts {previous ""}} {
  if {$previous eq ""} {
    set previous [port_net "scan_in\[$chain\]"]
  }
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "place: [$inst getName]/SI is already on a chain"
    }
    $si connect $previous
    set previous [pin_net [$inst findITerm QN] "scan_${chain}_[$inst getId]"]
  }
  set bterm [$::block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_ties $old
  }
  $bterm connect $previous
}

# Remove a tie cell that drives nothing any more
proc remove_dead_ties {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Compare two instances by x
proc compare_x {one other} {
  expr {[lindex [$one getLocation] 0] - [lindex [$other getLocation] 0]}
}

# Split the scan flops by clock
set chains {clk {16 17 18} fclk {19}}
set scan_flops {}
dict for {clock numbers} $chains {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  dict set scan_flops $clock $flops
}

set chain_report {}

# Size the feeder segments
# Each tile chain leaves its tile through a segment of its feeder's flops, so
# that the 16 tile chains and the top's three clk chains come out about equal.
# The segment follows the tile rather than leading it, so that the tile's scan
# inputs stay on the scan input ports, as in the synthesized netlist.
set tile_flops 0
set netlist [open [setting TILE_NETLIST]]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*SDF[HL]x\d} $line]} {
    incr tile_flops
  }
}
close $netlist
if {$tile_flops == 0} {
  error "place: no scan flops in [setting TILE_NETLIST]"
}
set tile_chain [expr {$tile_flops / 2.0}]
set top_flops [llength [dict get $scan_flops clk]]
set chain_mean [expr {(16 * $tile_chain + $top_flops) / 19.0}]
set segment [expr {int(round($chain_mean - $tile_chain))}]
puts [format "place: %d top clk flops, tile chains of %.1f, %d flops a segment" $top_flops $tile_chain $segment]

# Take each segment from the feeder flops nearest its tile pin
# The segment's first flop takes the tile chain's scan output, and its last
# flop drives the scan output port.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set segmented {}
for {set column 0} {$column < 8} {incr column} {
  set tile [$block findInst "column\[$column\].u_tile"]
  if {$tile eq "NULL"} {
    error "place: no tile in column $column"
  }
  set feeder {}
  foreach inst [dict get $scan_flops clk] {
    if {[string first "column\[$column\].u_feeder." [string map {\\ {}} [$inst getName]]] == 0} {
      lappend feeder $inst
    }
  }
  for {set side 0} {$side < 2} {incr side} {
    set chain [expr {2 * $column + $side}]
    set pin [$tile findITerm "scan_out\[$side\]"]
    lassign [pin_centre $pin] pin_x pin_y
    set keyed {}
    foreach inst $feeder {
      lassign [$inst getLocation] x y
      lappend keyed [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
    }
    set nearest [lmap entry [lrange [lsort -integer -index 0 $keyed] 0 [expr {$segment - 1}]] {lindex $entry 1}]
    if {[llength $nearest] != $segment} {
      error "place: feeder $column has [llength $feeder] clk scan flops, too few for a segment of $segment"
    }
    foreach inst $nearest {
      dict set segmented $inst $chain
    }
    set remaining {}
    foreach inst $feeder {
      if {![dict exists $segmented $inst]} {
        lappend remaining $inst
      }
    }
    set feeder $remaining

    # Hang the segment between the tile pin and the scan output
    set members [port_clock_ends [loop_order $nearest 5.0]]
    $pin disconnect
    set tile_out [odb::dbNet_create $block "scan_${chain}_tile_out"]
    $pin connect $tile_out
    stitch $chain $members $tile_out
    lappend chain_report [format "chain %2d  clk   tile %d chain %d, then %5d flops of feeder %d" $chain $column $side [llength $members] $column]
  }
}

# Stitch the top's own chains by location
# The remaining clk flops are split west to east into three chains of equal
# length.
set remaining {}
foreach inst [dict get $scan_flops clk] {
  if {![dict exists $segmented $inst]} {
    lappend remaining $inst
  }
}
dict set scan_flops clk $remaining
dict for {clock numbers} $chains {
  set ordered [lsort -command compare_x [dict get $scan_flops $clock]]
  set count [llength $ordered]
  set parts [llength $numbers]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    set members [port_clock_ends [loop_order [lrange $ordered $first $last] 10.0]]
    set chain [lindex $numbers $part]
    stitch $chain $members
    lappend chain_report [format "chain %2d  %-5s %5d flops" $chain $clock [llength $members]]
  }
}
foreach line $chain_report {
  puts "place: $line"
}

# Place again, timing-driven, with the chains in
global_placement -timing_driven -skip_io -density $density
estimate_parasitics -placement

# Buffer the ports, repair slew, load and fanout, then legalize
buffer_ports
repair_design

# Repair the last setup paths
# A few integrator adder chains stay long after synthesis at its scaled clock;
# sizing and Vt swaps on those paths are cheaper than another pipeline stage.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report timing at the slow corner
set failing [sta::endpoint_violation_count max]
with_output_to_variable summary {
  report_design_area
  report_wns
  report_tns
  report_worst_slack -min
}
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout}
}
with_output_to_variable ends {
  report_checks -path_delay max -group_path_count 2000 -format end
}

# Count the failing endpoints by register
set groups {}
foreach line [split $ends \n] {
  if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
    regsub -all {\[\d+\]|\$.*$} $pin {} register
    dict incr groups $register
  }
}
set report [open $reports/place.txt w]
puts $report [join $chain_report \n]
puts $report $summary
puts $report "failing setup endpoints: $failing"
puts $report "failing endpoints by register:"
foreach {register count} [lsort -integer -decreasing -stride 2 -index 1 $groups] {
  puts $report [format "  %5d %s" $count $register]
}
puts $report $paths
close $report
foreach line [split [string trim $summary] \n] {
  puts "place: $line"
}
puts "place: $failing failing setup endpoints"

# Fail on unconstrained endpoints
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
if {[regexp {There (is|are) (\d+) unconstrained endpoint} $unconstrained -> verb count]} {
  puts $unconstrained
  error "place: $count unconstrained endpoints"
}

# Fail on a macro that is off the die, off grid or overlapping
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend bad "[$inst getName] off the die"
  }
  lassign [$inst getLocation] x y
  if {$x % 432 || $y % 2160} {
    lappend bad "[$inst getName] off the macro grid at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] is [$inst getPlacementStatus]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set one [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      lappend bad "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[llength $bad]} {
  error "place: illegal macros: $bad"
}
puts "place: [llength $macros] macros on the die, on grid, apart"

# Fail on a supply pin on no net
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  error "place: $loose supply pins on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage place
