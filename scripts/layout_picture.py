"""Draw the boxes that layout_boxes.tcl wrote into a small PNG, coloured by unit."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, picture_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# Kind, colour, stipple (0 solid, 1 hollow, 5 hatched)
styles = [
    ("die", 0x000000, 1), ("core", 0x999999, 1), ("blockage", 0xe0b000, 5),
    ("other", 0xb0b0b0, 0), ("queue", 0x8c564b, 0), ("expander", 0x1f77b4, 0),
    ("scheduler", 0x9467bd, 0), ("ingress", 0x17becf, 0), ("merger", 0xff7f0e, 0),
    ("tset", 0xbcbd22, 0), ("capture", 0x2ca02c, 0), ("deskew", 0xd62728, 0),
    ("macro", 0x404040, 1), ("data_pin", 0xff0000, 0), ("control_pin", 0x0000ff, 0),
    ("port", 0x000000, 0), ("spare", 0xff00ff, 0),
]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {kind: layout.layer(number + 1, 0) for number, (kind, _, _) in enumerate(styles)}

with open(boxes_path) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        if kind not in layers:
            raise SystemExit(f"unknown kind {kind} in {boxes_path}")
        x1, y1, x2, y2 = map(int, numbers)
        # Pins are too small to see at this scale, so they are drawn as 8 um squares.
        if kind in ("data_pin", "control_pin", "port"):
            x, y = (x1 + x2) // 2, (y1 + y2) // 2
            x1, y1, x2, y2 = x - 4000, y - 4000, x + 4000, y + 4000
        # Spare cells in use get a 40 um mark.
        if kind == "spare":
            x, y = (x1 + x2) // 2, (y1 + y2) // 2
            x1, y1, x2, y2 = x - 20000, y - 20000, x + 20000, y + 20000
        top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("layout").cell_index(), index)
for number, (kind, colour, stipple) in enumerate(styles):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = stipple
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
die = layout.top_cell().bbox()
height = int(width * die.height() / die.width()) + 10
view.save_image(picture_path, width, height)
