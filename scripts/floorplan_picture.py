# ----------------------------------------------------------------------------
# floorplan_picture.py    draws floorplan boxes with a legend
# ----------------------------------------------------------------------------

# $PYTHON_EXE scripts/floorplan_picture.py BOXES OUT.png CAPTION
# BOXES is the file written by floorplan_picture.tcl.

import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, out_path, caption = sys.argv[1:4]

# ----------------------------------------------------------------------------
# Styles
# ----------------------------------------------------------------------------

# Listed bottom to top. Dither 0 is a solid fill, 1 is hollow. The legend
# column gives each entry's place in the legend, 0 for none.
STYLES = [
    # class          fill       frame      dither  width  legend  text
    ("cell",         "#dcdcdc", "#dcdcdc", 0,      0,     6,      "standard cells"),
    ("clock_wire",   "#f5b3b4", "#f5b3b4", 0,      0,     9,      "clock wires between tree cells"),
    ("macro",        "#cfe0f3", "#1f4e8c", 0,      2,     1,      "SRAM macros"),
    ("walker_cell",  "#41ab5d", "#41ab5d", 0,      0,     5,      "walker_select cells"),
    ("walker_fence", "#000000", "#006d2c", 1,      2,     4,      "walker_select region"),
    ("enq_west",     "#f28e2b", "#f28e2b", 0,      0,     2,      "enq_stage_one registers (west)"),
    ("enq_east",     "#b15928", "#b15928", 0,      0,     3,      "enq_stage_two registers (east)"),
    ("fence",        "#000000", "#7f3b08", 1,      1,     0,      ""),
    ("clock_cell",   "#c0151b", "#c0151b", 0,      0,     7,      "clock buffers, inverters, loads"),
    ("clock_gate",   "#7a3db8", "#7a3db8", 0,      1,     8,      "clock gates"),
    ("die",          "#000000", "#000000", 1,      1,     0,      ""),
    ("label_back",   "#ffffff", "#ffffff", 0,      0,     0,      ""),
    ("label",        "#111111", "#111111", 0,      0,     0,      ""),
    ("macro_label",  "#0b2a57", "#0b2a57", 0,      0,     0,      ""),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("FLOORPLAN")
layers = {}
for number, style in enumerate(STYLES):
    layers[style[0]] = layout.layer(number + 1, 0, style[0])

# ----------------------------------------------------------------------------
# Boxes
# ----------------------------------------------------------------------------

die = None
macros = []
fences = []
with open(boxes_path) as boxes:
    for line in boxes:
        fields = line.split()
        if len(fields) < 5:
            continue
        kind = fields[0]
        box = db.DBox(*[float(value) for value in fields[1:5]])
        name = fields[5] if len(fields) > 5 else ""
        if kind == "die":
            die = box
        elif kind == "macro":
            macros.append((box, name))
        elif kind in ("fence", "walker_fence"):
            fences.append((kind, box, name))
        if kind in layers:
            top.shapes(layers[kind]).insert(box)

if die is None or not macros:
    sys.exit(f"FLOORPLAN PICTURE FAIL: {boxes_path} holds no die or no macros")

# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------

font = db.TextGenerator.default_generator()


def label(text, x, y, height, kind="label", rotate=False):
    shapes = font.text(text, layout.dbu, height / font.dheight())
    if rotate:
        shapes.transform(db.ICplxTrans(1.0, 90, False, 0, 0))
    origin = shapes.bbox()
    shapes.move(db.DVector(x, y).to_itype(layout.dbu) - db.Vector(origin.left, origin.bottom))
    top.shapes(layers[kind]).insert(shapes)
    extent = shapes.bbox().to_dtype(layout.dbu)
    top.shapes(layers["label_back"]).insert(extent.enlarged(height * 0.25, height * 0.25))
    return extent


# Macro names run up the middle of each macro
for box, name in macros:
    height = min(3.6, box.width() * 0.3)
    length = len(name) * height * font.dwidth() / font.dheight()
    label(name, box.center().x - height / 2, box.center().y - length / 2, height, "macro_label", True)

# Region names sit beside their boxes, inside the die
for kind, box, name in fences:
    if box.width() < 10.0:
        length = len(name) * 3.0 * font.dwidth() / font.dheight()
        x = box.right + 1.0 if box.center().x < die.center().x else box.left - 4.0
        label(name, x, box.center().y - length / 2, 3.0, "label", True)
    else:
        label(name, box.left, box.top + 1.0, 3.0)

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------

entries = sorted([style for style in STYLES if style[5]], key=lambda style: style[5])
columns = 3
column_width = die.width() / columns
row_height = 6.0
legend_top = die.bottom - 5.0
for index, style in enumerate(entries):
    x = die.left + (index % columns) * column_width
    y = legend_top - (index // columns + 1) * row_height
    swatch = db.DBox(x, y, x + 6.0, y + 3.6)
    top.shapes(layers[style[0]]).insert(swatch)
    label(style[6], x + 8.0, y + 0.3, 3.0)
rows = (len(entries) + columns - 1) // columns
caption_y = legend_top - rows * row_height - 6.0
label(f"{caption}, die {die.width():.1f} x {die.height():.1f} um", die.left, caption_y, 3.0)

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, style in enumerate(STYLES):
    kind, fill, frame, dither, width = style[:5]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)

area = db.DBox(die.left - 3.0, caption_y - 3.0, die.right + 3.0, die.top + 3.0)
width = 1000
height = round(width * area.height() / area.width())
view.save_image_with_options(out_path, width, height, 0, 1, 0, area, False)
