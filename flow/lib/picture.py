# Layout picture from a DEF

import pya

lefs = lefs.split()
size = int(globals().get("size", "1200"))
shown = globals().get("layers", "OUTLINE M5 M6 M4.PIN").split()

# Read the DEF with its LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE : 235/0"
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = False
config.produce_pins = True
config.create_other_layers = True

view = pya.LayoutView()
view.load_layout(source, options, True)
view.max_hier()

# Style the layers: outlines, supply straps and pins
styles = {
    "OUTLINE": (0x505050, 0xc8c8c8, 0),
    "M5": (0x3070ff, 0x3070ff, 0),
    "M6": (0xe04040, 0xe04040, 0),
    "M4.PIN": (0x10a010, 0x10a010, 0),
}
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles or info.name not in shown:
        continue
    frame, fill, dither = styles[info.name]
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.transparent = False
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
box = view.box()
height = int(size * box.height() / box.width())
view.save_image(png, size, height)
print(f"picture: {png} {size} x {height}")
