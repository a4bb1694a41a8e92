import pya

options = pya.LoadLayoutOptions()
with open(definition + ".lefs") as listing:
    options.lefdef_config.lef_files = listing.read().split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(definition, options, True)
layout = view.cellview(0).layout()
view.clear_layers()

# The top cell's own outline is the die, which would cover everything.
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
if outline is not None:
    layout.top_cell().shapes(outline).clear()

# LAYERS
# Cell and macro outlines are filled, with the top straps and the pins over them.
styles = [("OUTLINE", 0x9ab8d8, 0x4a6f99, 0), ("M4.PIN", 0xd04040, 0xd04040, 0),
          ("M5.PIN", 0xd04040, 0xd04040, 0), ("M6.PIN", 0xd04040, 0xd04040, 0),
          ("M6", 0xe8c070, 0xe8c070, 1), ("M9", 0xc8a0d8, 0xc8a0d8, 1)]
indexes = {layout.get_info(index).name: index for index in layout.layer_indexes()}
for name, fill, frame, hollow in styles:
    if name not in indexes:
        continue
    node = pya.LayerPropertiesNode()
    node.source_layer_index = indexes[name]
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = layout.top_cell().bbox()
view.save_image(picture, int(width), int(int(width) * box.height() / box.width()) + 20)
