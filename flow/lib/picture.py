"""Layout picture of a placed level, drawn from a list of boxes."""

import sys

import klayout.db as db
import klayout.lay as lay

# Kind of box: colour, dither pattern (0 solid, 1 hollow), frame width
STYLES = {
    "die": ("#000000", 1, 2),
    "core": ("#808080", 1, 1),
    "cell": ("#9bb7d4", 0, 0),
    "tap": ("#c8c8c8", 0, 0),
    "soft": ("#f0a030", 2, 1),
    "hard": ("#c03030", 2, 1),
    "macro": ("#2a4d8f", 0, 1),
    "pin": ("#d00000", 0, 1),
}
LONG_SIDE = 1400


def main():
    boxes_file, picture, dbu_per_micron = sys.argv[1], sys.argv[2], int(sys.argv[3])

    layout = db.Layout(True)
    layout.dbu = 1.0 / dbu_per_micron
    top = layout.create_cell("level")
    layers = {}
    for number, kind in enumerate(STYLES):
        layers[kind] = layout.layer(db.LayerInfo(number + 1, 0, kind))

    labels = layout.layer(db.LayerInfo(50, 0, "label"))
    with open(boxes_file) as stream:
        for line in stream:
            kind, x0, y0, x1, y1, *name = line.split(maxsplit=5)
            box = db.Box(int(x0), int(y0), int(x1), int(y1))
            top.shapes(layers[kind]).insert(box)
            if kind == "macro" and name:
                text = db.Text(name[0].strip().strip("{}").split(".")[0], box.center().x, box.center().y)
                top.shapes(labels).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#ffffff")
    view.set_config("default-text-size", "4")
    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (colour, pattern, width) in STYLES.items():
        node = lay.LayerProperties()
        node.source = f"{list(STYLES).index(kind) + 1}/0@1"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerProperties()
    node.source = "50/0@1"
    view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view.zoom_fit()
    bbox = top.bbox()
    scale = LONG_SIDE / max(bbox.width(), bbox.height())
    view.save_image(picture, int(bbox.width() * scale) + 20, int(bbox.height() * scale) + 20)
    print(f"Wrote {picture}")


if __name__ == "__main__":
    main()
