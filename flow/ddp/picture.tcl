# ddp layout picture

set platform $::env(PLATFORM_DIR)
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(TILE_LEF)
read_def $::env(PICTURE_DEF)

# Show cells and macros over the grid
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
