import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.produce_labels = False
config.produce_pin_names = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_obstructions = True
config.produce_blockages = True
config.macro_resolution_mode = 1
options.lefdef_config = config
layout = pya.Layout()
layout.read(src, options)
layout.top_cell().flatten(-1, True)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, True)
view.max_hier()

# Cells grey, macros and partitions blue, pins red, keep-out orange.
style = {"OUTLINE": (0x909090, 0xffffff, 1), "M1.PIN": (0x808080, 0x808080, 0), "M4.OBS": (0x203080, 0x98a8e0, 0),
         "M3.BLK": (0xd06000, 0xf0b060, 0), "PLACEMENT_BLK": (0xd06000, 0xf0b060, 0),
         "M3.PIN": (0xc00000, 0xc00000, 0), "M4.PIN": (0xc00000, 0xc00000, 0), "M5.PIN": (0xc00000, 0xc00000, 0),
         "M7.PIN": (0xc00000, 0xc00000, 0)}
# A routed picture (-rd routed=1) shows the wires too, a colour for each layer.
if globals().get("routed") == "1":
    wires = {"M2": 0x7fb0ff, "M3": 0x80d080, "M4": 0xffb060, "M5": 0xd080d0, "M6": 0x60c0c0, "M7": 0xc0a040}
    for name, colour in wires.items():
        style[name] = (colour, colour, 0)
    # Fill covers the free area, and its outlines would hide the wires.
    del style["OUTLINE"]
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    name = properties.source.split()[0]
    properties.visible = name in style
    if name in style:
        properties.frame_color, properties.fill_color, properties.dither_pattern = style[name]
        properties.width = 1
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(out, int(width), int(height))
