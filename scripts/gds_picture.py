# Layout picture of a GDS
#
# Run as: klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd png=FILE [-rd width=800]

import pya

width = int(globals().get("width", "800"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the routing and cut layers only, in fixed colours
layout = view.cellview(0).layout()
colours = {
    (68, 20): "#1f77b4",  # met1
    (69, 20): "#d62728",  # met2
    (70, 20): "#2ca02c",  # met3
    (71, 20): "#9467bd",  # met4
    (72, 20): "#8c564b",  # met5
}
view.clear_layers()
for (layer, datatype), colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

top = layout.top_cell()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"gds_picture: {png}, {width} x {height} pixels, top cell {top.name}")
