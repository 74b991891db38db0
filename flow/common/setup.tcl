# Stage set-up

# Read the kit's cells
proc read_kit {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) {
        read_lef $lef
    }
    read_libraries
}

# Read the timing views of the stage's corner
proc read_libraries {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# Read the constraints and the wire values
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Open the previous stage
proc open_stage {name} {
    puts "stage: reading $name"
    read_db $::env(RESULTS_DIR)/$name.odb
    read_libraries
    read_constraints
    set_routing_layers -signal M2-M5 -clock M2-M5
}

# Save a stage as database and DEF
proc save_stage {name} {
    set base $::env(RESULTS_DIR)/$name
    write_def $base.def
    write_db $base.odb.tmp
    file rename -force $base.odb.tmp $base.odb
    puts "stage: wrote $base.odb"
}
