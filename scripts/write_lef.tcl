# Macro abstract LEF

read_db $::env(LEF_SOURCE)

# Close every layer in use over the die
# The chip routes over the macro on M8 and M9 only, so nothing is gained by
# leaving gaps between the macro's own wires open to it.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUTPUT)
puts "lef: wrote $::env(LEF_OUTPUT) from $::env(LEF_SOURCE)"
