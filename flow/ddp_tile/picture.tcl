# Tile placement picture

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_def $::env(RESULTS_DIR)/place.def
save_image -resolution 0.02 $::env(REPORTS_DIR)/place.png
puts "picture: wrote $::env(REPORTS_DIR)/place.png"
