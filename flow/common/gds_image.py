import sys

import klayout.db as db
import klayout.lay as lay

# routing layers by GDS layer number in the platform's map, drawn without the cells' own layers
ROUTING_LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
COLOURS = {"M2": 0x4f81bd, "M3": 0x9bbb59, "M4": 0xf79646, "M5": 0x8064a2, "M6": 0xc0504d, "M7": 0x4bacc6}


def main():
    gds, image, width, top_layer = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    view.max_hier()
    view.clear_layers()
    names = list(ROUTING_LAYERS)
    for name in names[: names.index(top_layer) + 1]:
        number = ROUTING_LAYERS[name]
        found = [i for i in layout.layer_indexes() if layout.get_info(i).layer == number and layout.get_info(i).datatype == 0]
        if not found:
            sys.exit(f"{gds} has no {name} shapes on layer {number}/0")
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = COLOURS[name]
        node.frame_color = COLOURS[name]
        node.dither_pattern = 0
        node.transparent = True
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    box = view.box()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(image, width, height)


if __name__ == "__main__":
    main()
