# Macro SDC of one mode

proc sdc_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "sdc: $name is not set"
    }
    return $::env($name)
}

# Read the timing views of both corners
define_corners slow fast
foreach corner {slow fast} variable {LIB_FILES FAST_LIB_FILES} {
    foreach lib [sdc_setting $variable] {
        read_liberty -corner $corner $lib
    }
}

# Read the routed top and its extracted wires
read_db [sdc_setting SDC_SOURCE]
foreach corner {slow fast} {
    read_spef -corner $corner [sdc_setting SPEF]
}

# Read the constraints against the built tree
# The port budgets refer to the register nearest the mean clock arrival,
# which the SDC finds as it is read, so the tree must count as built. The
# drivers stay in, as at sign-off, even where the caller left the models'
# DDP_NO_DRIVERS set.
set mode [sdc_setting DDP_MODE]
unset -nocomplain ::env(DDP_NO_DRIVERS)
set ::clock_tree_built 1
read_sdc [sdc_setting SDC_FILE]
puts "sdc: read [sdc_setting SDC_FILE] in mode $mode"

# Write the resolved constraints
write_sdc -no_timestamp [sdc_setting SDC_OUTPUT]
puts "sdc: wrote [sdc_setting SDC_OUTPUT]"
