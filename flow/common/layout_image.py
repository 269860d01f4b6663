import os
import sys

import klayout.db as db
import klayout.lay as lay

# one layer per kind of box, drawn in this order
COLOURS = {
    "die": 0xf4f4f4,
    "cell": 0x7fa7d6,
    "tap": 0x9aa5b1,
    "macro": 0x2f3e4e,
    "supply": 0xf0a030,
    "pin": 0xd62728,
}


def main():
    boxes_file, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("picture")
    layers = {kind: picture.layer(number + 1, 0) for number, kind in enumerate(COLOURS)}
    with open(boxes_file) as boxes:
        for line in boxes:
            kind, *corners = line.split()
            if kind not in layers:
                sys.exit(f"unknown box kind {kind} in {boxes_file}")
            top.shapes(layers[kind]).insert(db.DBox(*map(float, corners)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for kind, layer in layers.items():
        node = lay.LayerProperties()
        node.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
        node.fill_color = COLOURS[kind]
        node.frame_color = COLOURS[kind]
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    box = top.dbbox()
    view.zoom_box(box)
    view.save_image(image, width, int(width * box.height() / box.width()))
    if not os.path.exists(image):
        sys.exit(f"no image written to {image}")


if __name__ == "__main__":
    main()
