# ----------------------------------------------------------------------------
# check_views_gds.py    GDS view against the LEF and pin order views
# ----------------------------------------------------------------------------

# python3 scripts/check_views_gds.py GDS LEF TABLE LAYER_TECH (KLayout's
# Python module). The LEF and the pin order table are checked against the
# database by their own checks; this one holds the GDS to them. The GDS must
# have one top cell, named as the LEF's macro, whose extent and die area
# layer are the LEF's size, and a label of every signal port with its name on
# its layer's label purpose, at the pin's centre.

import re
import sys

import klayout.db as kdb


def fail(text):
    print(f"VIEWS GDS CHECK FAIL: {text}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: check_views_gds.py GDS LEF TABLE LAYER_TECH")
gds_file, lef_file, table_file, tech_file = sys.argv[1:]

# ----------------------------------------------------------------------------
# LEF macro and size, pin table, layer map
# ----------------------------------------------------------------------------

lef = open(lef_file).read()
macro = re.search(r"^MACRO\s+(\S+)", lef, re.M)
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
if not macro or not size:
    fail(f"{lef_file} has no MACRO or SIZE")
macro = macro.group(1)
width, height = float(size.group(1)), float(size.group(2))

rows = [line.split("\t") for line in open(table_file).read().strip().split("\n")[1:]]
if not rows:
    fail(f"{table_file} has no rows")

layer_map = dict(re.findall(r"'(\S+) : (\d+/\d+)'", open(tech_file).read()))
if "DIEAREA" not in layer_map:
    fail(f"{tech_file} maps no DIEAREA layer")

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

layout = kdb.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells")
top = tops[0]

faults = []
if top.name != macro:
    faults.append(f"top cell {top.name}, the LEF macro is {macro}")

die = kdb.DBox(0, 0, width, height)
if top.dbbox() != die:
    faults.append(f"extent {top.dbbox()}, the LEF size is {die}")
number, purpose = (int(value) for value in layer_map["DIEAREA"].split("/"))
boundary = layout.find_layer(number, purpose)
if boundary is None or top.dbbox_per_layer(boundary) != die:
    faults.append(f"die area layer {layer_map['DIEAREA']} does not cover {die}")

labels = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for shape in top.shapes(index).each(kdb.Shapes.STexts):
        text = shape.dtext
        labels.setdefault(text.string, []).append((f"{info.layer}/{info.datatype}", round(text.x, 3), round(text.y, 3)))

for port, direction, side, layer, x, y, order in rows:
    expected = (layer_map.get(f"{layer}.LABEL"), round(float(x), 3), round(float(y), 3))
    if expected not in labels.get(port, []):
        faults.append(f"port {port} has labels {labels.get(port, [])}, expected {expected}")

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

for text in faults[:20]:
    print(f"fault: {text}")
if faults:
    fail(f"{len(faults)} fault(s), first: {faults[0]}")
print(f"VIEWS GDS CHECK PASS: {top.name}, {width} x {height} um, {len(rows)} port labels at their pins, in {gds_file}")
