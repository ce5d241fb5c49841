# Routed layout picture from a GDS: $PYTHON_EXE scripts/gds_image.py IN.gds OUT.png [--size 900x600] [--min-length 100] [--power]
#   [--marks BOXES]  instances to mark, as written by scripts/checks/eco_frozen.tcl (kind x0 y0 x1 y1 in um)
import argparse
import time

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--size", default="900x600", help="picture size in pixels")
parser.add_argument("--min-length", type=float, default=100, help="shortest signal wire drawn, in um")
parser.add_argument("--power", action="store_true", help="draw the TopMetal straps as hairlines")
parser.add_argument("--marks", help="file of instance boxes to mark: kind x0 y0 x1 y1 (um) [name]")
args = parser.parse_args()
width, height = (int(value) for value in args.size.split("x"))
start = time.time()

source = db.Layout()
source.read(args.gds)
top = source.top_cell()
dbu = source.dbu

# Picture layers, bottom to top: colour, hollow, line width
styles = {
    "cells": (0xD0D0D0, False, 1),
    "straps": (0x909090, True, 1),
    "Metal5": (0xD0209A, False, 1),
    "Metal4": (0xFF8C00, False, 1),
    "Metal3": (0x1F5FD0, False, 1),
    "Metal2": (0x2CA02C, False, 1),
    "macros": (0x000000, True, 6),
    "added": (0xE00000, False, 1),
    "resized": (0x8000C0, False, 1),
    "moved": (0x00A0A0, False, 1),
    "die": (0x000000, True, 3),
}
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(number, 0) for number, name in enumerate(styles, 1)}
die = top.bbox()
canvas.shapes(layers["die"]).insert(die)

# Macros and standard cells
# Filler cells are left out, so the grey shows the placement density.
cells = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_"):
        canvas.shapes(layers["macros"]).insert(instance.bbox())
    elif name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
        cells.insert(instance.bbox())
canvas.shapes(layers["cells"]).insert(cells.merged())

# Signal routing
# Supply stripes and via-stack pads are wider than any signal wire, so a width cut removes them.
# Short wires are left out because at this scale they only darken the cell area.
for name, number in (("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    wires = db.Region(top.shapes(source.layer(number, 0)))
    wires.merged_semantics = False
    wires = wires.with_bbox_min(0, int(0.45 / dbu), False)
    wires = wires.with_bbox_max(int(args.min_length / dbu), None, False)
    canvas.shapes(layers[name]).insert(wires)

# Power straps as centre lines
if args.power:
    for number in (126, 134):
        for shape in top.shapes(source.layer(number, 0)).each():
            box = shape.bbox()
            middle = box.center()
            if box.width() > box.height():
                line = db.Box(box.left, middle.y, box.right, middle.y)
            else:
                line = db.Box(middle.x, box.bottom, middle.x, box.top)
            canvas.shapes(layers["straps"]).insert(line)

# Marked instances, each drawn at least 12 pixels wide so that it shows at this scale
marked = {}
if args.marks:
    mark_size = int(12 * die.width() * 1.02 / width)
    with open(args.marks) as file:
        for line in file:
            if not line.strip() or line.startswith("#"):
                continue
            kind, *corners = line.split()[:5]
            if kind not in ("added", "resized", "moved") or len(corners) != 4:
                raise SystemExit(f"{args.marks}: cannot read the line: {line.strip()}")
            x0, y0, x1, y1 = (int(round(float(value) / dbu)) for value in corners)
            box = db.Box(x0, y0, x1, y1)
            canvas.shapes(layers[kind]).insert(box.enlarged(max(0, (mark_size - box.width()) // 2),
                                                            max(0, (mark_size - box.height()) // 2)))
            marked[kind] = marked.get(kind, 0) + 1

# Legend below the die
# The label font is drawn in screen pixels, so label widths are converted back to layout units.
legend_height = die.height() // 14
swatch = legend_height // 3
pixel = die.width() * 1.02 / width
x = die.left
y = die.bottom - legend_height // 2
for name, label in (("cells", "standard cells"), ("macros", "SRAM"), ("Metal2", "Metal2"),
                    ("Metal3", "Metal3"), ("Metal4", "Metal4"), ("Metal5", "Metal5"),
                    *((kind, f"{kind} ({count})") for kind, count in marked.items())):
    canvas.shapes(layers[name]).insert(db.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    text = db.Text(label, x + swatch * 3 // 2, y)
    text.valign = db.VAlign.VAlignCenter
    canvas.shapes(layers["die"]).insert(text)
    x += swatch * 7 // 2 + int(len(label) * 8 * pixel)
# With marks there is no room left for the note: the caption gives it.
if not marked:
    text = db.Text(f"(signal wires from {args.min_length:g} um)", x, y)
    text.valign = db.VAlign.VAlignCenter
    canvas.shapes(layers["die"]).insert(text)

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for name, (colour, hollow, line_width) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{picture.get_info(layers[name]).layer}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if hollow else 0
    props.width = line_width
    view.insert_layer(view.end_layers(), props)
view.zoom_box(db.Box(die.left, die.bottom - legend_height, die.right, die.top).enlarged(die.width() // 100).to_dtype(dbu))

# Thin lines come from drawing at 3x oversampling with a one-subpixel line width.
view.save_image_with_options(args.png, width, height, 1, 3, 0)
print(f"wrote {args.png} in {time.time() - start:.0f} s")
