# ddp routing repairs

source [file dirname [info script]]/setup.tcl
load_stage route
source [file dirname [info script]]/tree.tcl
source flow/common/report.tcl
source flow/common/checks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# List the narrow pieces of the trunk's wide layers in a DEF
# The router draws a net's wire at the default width near its pins (TAPER),
# also on M6 and M7, where the trunk's rule widens it to 160 nm. A narrow
# piece that meets a wide one on the same layer makes a shape that is not a
# rectangle, which every layer of the kit forbids and the router does not
# count. Returns {net layer x1 y1 x2 y2} for each such piece.
proc narrow_trunk_pieces {def} {
  set pieces {}
  set handle [open $def]
  set net ""
  set nets_section 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set nets_section 1
      continue
    }
    if {!$nets_section} {
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net $name
      set wide 0
    }
    if {[string match {*NONDEFAULTRULE clock_trunk*} $line]} {
      set wide 1
    }
    if {$net ne "" && $wide && [regexp {(M6|M7) TAPER \( (\d+) (\d+) \) \( (\S+) (\S+) \)} $line -> layer x1 y1 x2 y2]} {
      if {$x2 eq "*"} {
        set x2 $x1
      }
      if {$y2 eq "*"} {
        set y2 $y1
      }
      lappend pieces [list $net $layer $x1 $y1 $x2 $y2]
    }
  }
  close $handle
  return $pieces
}

set pieces [narrow_trunk_pieces $results/route.def]
puts "eco: [llength $pieces] narrow pieces on the trunk's wide layers"

# Reroute each net with such a piece, M6 and M7 blocked within 1 um of it
# The blockage keeps the narrow pin access on M5 and below, so that the wide
# wire starts on a layer of its own. It is removed after the route.
if {[llength $pieces]} {
  set obstructions {}
  set nets {}
  foreach piece $pieces {
    lassign $piece name layer x1 y1 x2 y2
    puts "eco: $name has a narrow $layer piece from ($x1, $y1) to ($x2, $y2)"
    set left [expr {max([[$block getDieArea] xMin], min($x1, $x2) - 1000)}]
    set bottom [expr {max([[$block getDieArea] yMin], min($y1, $y2) - 1000)}]
    set right [expr {min([[$block getDieArea] xMax], max($x1, $x2) + 1000)}]
    set top [expr {min([[$block getDieArea] yMax], max($y1, $y2) + 1000)}]
    foreach blocked {M6 M7} {
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $blocked] $left $bottom $right $top]
    }
    if {$name ni $nets} {
      lappend nets $name
    }
  }
  global_route -start_incremental
  foreach name $nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco.drc.rpt -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "eco: rerouted [join $nets {, }]"
}

# Check the result
set violations [route_violations $reports/eco.drc.rpt]
puts "eco: $violations router violations"
save_stage eco
set left [narrow_trunk_pieces $results/eco.def]
if {[llength $left]} {
  error "eco: narrow pieces remain on the trunk's wide layers: $left"
}
if {$violations} {
  error "eco: $violations router violations after the repairs"
}

# Report both corners on extracted wires
extract_wires $results/eco.spef
follow_tree
set_propagated_clock [all_clocks]
report_stage eco
report_tree eco [tile_views]
