# Liberty model of the macro

source [file dirname [info script]]/flat_design.tcl

set corner [flat_setting MODEL_CORNER]
set model [flat_setting MODEL_FILE]

# Refuse a model of unextracted wires
if {[llength $flat_trial]} {
    error "model: [join $flat_trial {, }]"
}

# Write this corner's model
file mkdir [file dirname $model]
write_timing_model -library_name [flat_setting MODEL_LIBRARY] -cell_name $flat_top $model.tmp
file rename -force $model.tmp $model
puts "model: wrote $model at $corner, mode $flat_mode"
