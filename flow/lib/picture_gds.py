# Layout picture from a GDS

import pya

size = int(globals().get("size", "800"))
shown = globals().get("layers", "M2 M3 M4").split()

# Draw each metal over the one below, the upper ones thinner in colour
numbers = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
colours = {
    "M1": 0x909090,
    "M2": 0x3080c0,
    "M3": 0x40a040,
    "M4": 0xd0a020,
    "M5": 0x3050ff,
    "M6": 0xe04040,
    "M7": 0x9040c0,
    "M8": 0x20b0b0,
    "M9": 0x606060,
}

view = pya.LayoutView()
view.load_layout(source, True)
view.max_hier()
view.clear_layers()
for name in shown:
    if name not in numbers:
        raise RuntimeError(f"picture: unknown layer {name}")
    node = pya.LayerPropertiesNode()
    node.source = f"{numbers[name]}/0@1"
    node.frame_color = colours[name]
    node.fill_color = colours[name]
    node.dither_pattern = 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)

# Fail on a GDS that holds none of the layers, such as one that lost its partitions
layout = view.cellview(0).layout()
top = view.cellview(0).cell
found = [name for name in shown if layout.find_layer(numbers[name], 0) is not None
         and not top.bbox_per_layer(layout.find_layer(numbers[name], 0)).empty()]
if not found:
    raise RuntimeError(f"picture: {source} has no shapes on {' '.join(shown)}")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
box = top.dbbox()
height = int(size * box.height() / box.width())
view.resize(size, height)
view.zoom_box(box)
view.save_image(png, size, height)
print(f"picture: {png} {size} x {height}, layers {' '.join(found)}")
