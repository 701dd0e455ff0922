# Layout picture from the boxes that flow/picture.tcl writes
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, gds_path, png_path = sys.argv[1:4]

kinds = {
    "die": 0xffffff,
    "filler": 0xd8d8d8,
    "cell": 0x9aa8e8,
    "register_core": 0x2030b0,
    "register_south": 0x119911,
    "register_nbr": 0xff8800,
    "macro": 0xdd2222,
    "strap": 0xaa00aa,
    # Routing-demand map (flow/congestion_map.tcl)
    "load_1": 0xf4f4f4,
    "load_2": 0xc6dbef,
    "load_3": 0x6baed6,
    "load_4": 0xfd8d3c,
    "load_5": 0xd7301f,
    "macro_frame": 0x000000,
    # Cells of a functional ECO
    "eco": 0x111111,
    # Clock network (flow/clock_picture.tcl)
    "clock_wire": 0x8fb3d9,
    "clock_buffer_large": 0xdd2222,
    "clock_buffer_leaf": 0x119911,
    "clock_gate": 0xff8800,
    "clock_other": 0x7a1fa2,
}

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("picture")
layers = {kind: layout.layer(number + 1, 0) for number, kind in enumerate(kinds)}
with open(boxes_path) as stream:
    for line in stream:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))
layout.write(gds_path)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_path)
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current()
    kind = list(kinds)[properties.source_layer - 1]
    properties.fill_color = kinds[kind]
    properties.frame_color = 0x000000 if kind == "die" else kinds[kind]
    properties.dither_pattern = 1 if kind in ("die", "macro_frame") else 0
    view.set_layer_properties(entry, properties)
    entry.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 800, 620)
