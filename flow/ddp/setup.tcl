# ddp flow set-up

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "ddp flow: $name is not set"
  }
  return $default
}

set platform [setting PLATFORM_DIR]
set results [setting RESULTS_DIR]
set reports [setting REPORTS_DIR $results/reports]
file mkdir $results $reports

# Read the technology, the cells and the macros
read_lef [setting TECH_LEF]
foreach lef [setting SC_LEF] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef [setting TILE_LEF]

# Read the timing views
# Stages behind the clock tree add the fast corner through FAST_LIB_FILES, so
# that hold is repaired where it binds. The SRAM has one view for both.
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib [setting LIB_FILES] {
    read_liberty -corner slow $lib
  }
  read_liberty -corner slow $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner slow [setting TILE_LIB]
  foreach lib [setting FAST_LIB_FILES] {
    read_liberty -corner fast $lib
  }
  read_liberty -corner fast $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner fast [setting TILE_FAST_LIB]
} else {
  foreach lib [setting LIB_FILES] {
    read_liberty $lib
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty [setting TILE_LIB]
}

# Read the SDC and the layout tool's own settings
# Each object query of the SDC is wrapped for the read, so that an empty
# match stops the stage instead of passing as a warning.
set unmatched {}
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::ddp_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      if {[llength $args] == 1} {
        foreach pattern [lindex $args 0] {
          if {![llength [::ddp_plain_QUERY -quiet $pattern]]} {
            lappend ::unmatched "QUERY $pattern"
          }
        }
      }
      set found [::ddp_plain_QUERY {*}$args]
      if {![llength $found]} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set ::unmatched {}
  set failed [catch {read_sdc [setting SDC_FILE]} message]
  foreach query $queries {
    rename ::$query {}
    rename ::ddp_plain_$query ::$query
  }
  if {$failed} {
    error $message
  }
  if {[llength $::unmatched]} {
    error "ddp flow: SDC names that match nothing: $::unmatched"
  }
  if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
  }
}

# Load a saved stage
proc load_stage {name} {
  read_db $::results/$name.odb
  read_constraints
  source $::platform/setRC.tcl
}

# Read the constraints again against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the SDC measures as it is read, so the wires must be estimated first.
proc follow_tree {} {
  set ::clock_tree_built 1
  read_constraints
}

# Save a stage as database, DEF and netlist
proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
  write_verilog $::results/$name.v
  puts "ddp: wrote $::results/$name.odb, .def and .v"
}

# Extract the routed wires and annotate them at every corner
# The extractor's own result does not reach the timer, so it goes through
# a SPEF file.
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}
