import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")

# outlines hollow, macros and pins filled
colors = {"OUTLINE": 0x404040, "M1.OBS": 0x3070c0, "M4.OBS": 0x3070c0, "M4.PIN": 0xd02020,
          "M5.PIN": 0xd02020, "M1.PIN": 0x20a040, "M2": 0xa0a0a0, "M5": 0xe0a000, "M6": 0x9040c0}
shown = layers.split()
item = view.begin_layers()
while not item.at_end():
    node = item.current()
    name = node.source_name if hasattr(node, "source_name") else ""
    layer_name = view.cellview(0).layout().get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    node.visible = layer_name in shown
    if layer_name in colors:
        node.fill_color = colors[layer_name]
        node.frame_color = colors[layer_name]
        node.dither_pattern = 1 if layer_name == "OUTLINE" else 5
    item.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, int(size), int(size))
