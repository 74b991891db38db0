# Tile abstract views

source flow/common/setup.tcl

set corner $::env(CORNER)
open_stage $::env(ABSTRACT_SOURCE)
estimate_parasitics -placement

# Write this corner's timing view
set folder $::env(RESULTS_DIR)/abstract
file mkdir $folder
write_timing_model -library_name ddp_tile_$corner $folder/ddp_tile_$corner.lib
puts "abstract: wrote $folder/ddp_tile_$corner.lib"

# Write the LEF once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $folder/ddp_tile.lef
    puts "abstract: wrote $folder/ddp_tile.lef"
}
