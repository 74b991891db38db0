# Stage set-up

# Read the kit's cells
proc read_kit {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) {
        read_lef $lef
    }
    read_libraries
}

# Read the timing views of the stage's corners
# FAST_LIB_FILES adds the fast corner, so that hold is repaired where it binds.
proc read_libraries {} {
    if {![info exists ::env(FAST_LIB_FILES)]} {
        foreach lib $::env(LIB_FILES) {
            read_liberty $lib
        }
        return
    }
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
}

# Read the constraints and the wire values
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    set_wire_values
    set_dont_use $::env(DONT_USE_CELLS)
    if {[info exists ::env(LAYOUT_HOOK)]} {
        source $::env(LAYOUT_HOOK)
    }
}

# Set the wire values, with clocks priced as M5
# The platform prices clock wires at 51 ohm/um, while the tree runs on M4 and
# M5 at about 20.
proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Open the previous stage, with its wires estimated or extracted behind the tree
proc open_stage {name {wires none}} {
    puts "stage: reading $name"
    read_db $::env(RESULTS_DIR)/$name.odb
    read_libraries
    read_constraints
    set_routing_layers -signal M2-M5 -clock M2-M5
    if {$wires ne "none"} {
        estimate_wires $wires
        follow_tree
    }
}

# Read the constraints again against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the SDC measures as it is read, so the wires must be known by then.
proc follow_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
}

# Estimate or extract the wires: placement, global_routing or extraction
proc estimate_wires {wires} {
    if {$wires ne "extraction"} {
        estimate_parasitics -$wires
        return
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    close [file tempfile spef .spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
}

# Save a stage as database and DEF
proc save_stage {name} {
    set base $::env(RESULTS_DIR)/$name
    write_def $base.def
    write_db $base.odb.tmp
    file rename -force $base.odb.tmp $base.odb
    puts "stage: wrote $base.odb"
}
