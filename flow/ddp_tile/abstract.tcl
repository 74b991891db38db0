# Tile abstract views

source flow/common/setup.tcl

# Open the source stage at one corner, with its best wires
set corner $::env(CORNER)
set source $::env(ABSTRACT_SOURCE)
switch $source {
    place {
        open_stage place
        estimate_parasitics -placement
    }
    cts {
        open_stage cts placement
    }
    grt {
        open_stage grt global_routing
    }
    default {
        open_stage $source extraction
    }
}

# Write this corner's timing view
set folder $::env(RESULTS_DIR)/abstract
file mkdir $folder
write_timing_model -library_name ddp_tile_$corner $folder/ddp_tile_$corner.lib
puts "abstract: wrote $folder/ddp_tile_$corner.lib from $source"

# Write the LEF once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $folder/ddp_tile.lef
    puts "abstract: wrote $folder/ddp_tile.lef"
}
