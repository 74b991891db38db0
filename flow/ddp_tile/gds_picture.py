# Tile layout picture

import os

import pya

platform = os.environ["PLATFORM_DIR"]

# Load the GDS with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.max_hier()

# Show the routing metal alone, one solid colour a layer
# Outlines, wells and implants cover the whole die and would hide the wires.
colours = {20: 0x3060ff, 30: 0x20c040, 40: 0xff4040, 50: 0xffd000}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in colours and node.source_datatype == 0
    if node.visible:
        node.fill_color = colours[node.source_layer]
        node.frame_color = colours[node.source_layer]
        node.dither_pattern = 0
    view.set_layer_properties(layers, node)
    layers.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_fit()

# Draw it
view.save_image(png_file, 1600, 1330)
print(f"picture: wrote {png_file}")
