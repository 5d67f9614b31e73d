import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# fill and frame colors, and whether the shape is filled
STYLES = {
    "die": (0xffffff, 0x000000, False),
    "core": (0xf4f4f4, 0x808080, True),
    "tap": (0xd0d0d0, 0xd0d0d0, True),
    "logic": (0x7fa7d9, 0x7fa7d9, True),
    "buffer": (0xf0b040, 0xf0b040, True),
    "flop": (0x3b6fb6, 0x3b6fb6, True),
    "transit": (0x2e9e4f, 0x2e9e4f, True),
    "region": (0x2e9e4f, 0x1c6b33, False),
    "macro": (0x8c5aa8, 0x4b2a60, True),
    "pin": (0xd02020, 0xd02020, True),
}


def main():
    shapes_file, png = Path(sys.argv[1]), Path(sys.argv[2])
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("daqing_prs")
    layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(STYLES)}
    for line in shapes_file.read_text().splitlines():
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for number, (kind, (fill, frame, filled)) in enumerate(STYLES.items(), start=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    view.save_image(str(png), 1000, 1300)
    print(f"wrote {png}")


if __name__ == "__main__":
    main()
