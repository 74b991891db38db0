# Chambal-DDP synthesis

# Read a setting from the environment, or its default where one is given
proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {![llength $args]} {
        error "synth.tcl: $name is not set"
    }
    return [lindex $args 0]
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
puts "synth: $top into $out"

# Read the cell libraries, macros last
set_thread_count [setting SYNTH_THREADS 4]
foreach lib [concat [setting SYNTH_LIBS] [setting SYNTH_MACRO_LIBS {}]] {
    read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# Keep registers and their polarity for the checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep modules apart for a count by unit
if {[setting SYNTH_KEEP_HIERARCHY 0]} {
    set_keep_hierarchy -all -across
}

# Read the sources
set includes {}
foreach folder [setting SYNTH_INCLUDE {}] {
    lappend includes -include $folder
}
read_rtl -top $top {*}$includes {*}[setting SYNTH_FILES]
link_design $top

# Constrain at the main mode
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# Map, with stages kept for the equivalence check
# SYNTH_EFFORT is synthesize's effort (low, medium, high, max).
file delete -force $out/stages
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages

# Write the netlist and the reports
write_netlist $out/synth.v
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 2 > $out/synth_estimate.txt
report_results > $out/synth_results.txt
puts "synth: wrote $out/synth.v"
