# Flat design across both levels

proc flat_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "flat: $name is not set"
    }
    return $default
}

proc flat_file {path} {
    if {![file readable $path]} {
        error "flat: cannot read $path"
    }
    return $path
}

set flat_top [flat_setting FLAT_TOP ddp]
set flat_mode [flat_setting DDP_MODE func]
set flat_trial {}

# Read the corners
# FAST_LIB_FILES adds a fast corner. The SRAM has a single timing view, which
# stands for both corners.
set flat_corners slow
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
    set flat_corners {slow fast}
    define_corners slow fast
}
set corner_libs(slow) [flat_setting LIB_FILES]
if {[llength $flat_corners] > 1} {
    set corner_libs(fast) $::env(FAST_LIB_FILES)
}
foreach corner $flat_corners {
    set libs $corner_libs($corner)
    if {[info exists ::env(MACRO_LIB_FILES)]} {
        lappend libs {*}$::env(MACRO_LIB_FILES)
    }
    foreach lib $libs {
        if {[llength $flat_corners] > 1} {
            read_liberty -corner $corner [flat_file $lib]
        } else {
            read_liberty [flat_file $lib]
        }
    }
}

# Link the top with the tile's netlist
read_verilog [flat_file [flat_setting NETLIST]]
if {$flat_top ne "ddp_tile"} {
    read_verilog [flat_file [flat_setting TILE_NETLIST]]
}
link_design $flat_top
set tiles {}
if {$flat_top ne "ddp_tile"} {
    set tiles [get_cells -hierarchical -filter "ref_name == ddp_tile"]
    if {[llength $tiles] != 8} {
        error "flat: [llength $tiles] tile instances in $flat_top, not 8"
    }
}
puts "flat: linked $flat_top with [llength $tiles] tiles, mode $flat_mode, corners $flat_corners"

# Read the parasitics of each level
# A path of none leaves that level without parasitics, for a trial on an
# unrouted top. The verdict then fails.
set spef [flat_setting SPEF]
if {$spef eq "none"} {
    lappend flat_trial "no parasitics for $flat_top"
} else {
    read_spef [flat_file $spef]
}
if {[llength $tiles]} {
    set tile_spef [flat_setting TILE_SPEF]
    foreach tile $tiles {
        if {$tile_spef eq "none"} {
            continue
        }
        read_spef -path [get_full_name $tile] [flat_file $tile_spef]
    }
    if {$tile_spef eq "none"} {
        lappend flat_trial "no parasitics for the tiles"
    } else {
        puts "flat: read $tile_spef into [llength $tiles] tiles"
    }
}
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {[regexp {Found (\d+) unannotated drivers} $annotation -> open_drivers]} {
    puts "flat: $open_drivers drivers without parasitics"
}

# Read the constraints against the built tree
# The port budgets count from the mean clock arrival, which the SDC measures
# as it is read, so the tree and the wires must be known first.
set ::env(DDP_MODE) $flat_mode
set ::clock_tree_built 1
read_sdc [flat_file [flat_setting SDC_FILE]]
set_propagated_clock [all_clocks]
