#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco1_picture.py
# Layout picture of the fix with spares and wires marked
# ------------------------------------------------------------------------------

"""Usage: eco1_picture.py GDS DEF SPARE_LIST BLOCK_IMAGE FIX_IMAGE [WIDTH]

Draws the fixed layout twice, whole and around the fix, with the used spare
cells framed and the wires of every net on their pins drawn over the layout.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SCRIPT = "eco1_picture.py"
MARGIN = 2.0
FIX_MARGIN = 6.0
FRAME_LINE = 0.25
WIRE_WIDTH = 0.12
SPARE_LAYER = db.LayerInfo(1001, 0)
WIRE_LAYER = db.LayerInfo(1003, 0)
MACRO_LAYER = db.LayerInfo(1002, 0)
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

# The view draws the last entry on top. M2 is left out because its supply
# rails cover every row and hide the cells.
LAYERS = [
    ("cells", "100/0", 0x30303c, 0),
    ("M3", "30/0", 0x205030, 1),
    ("M4", "40/0", 0x204860, 1),
    ("M5", "50/0", 0x503860, 1),
    ("SRAM", "1002/0", 0x404040, 0),
    ("new wires", "1003/0", 0xffd000, 0),
    ("used spares", "1001/0", 0xff3030, 0),
]


def fail(message, status=1):
    sys.stderr.write("%s: %s\n" % (SCRIPT, message))
    sys.exit(status)


def read_spares(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                names.add(line.split()[0].rsplit("/", 1)[0])
    return names


def statements(handle, section):
    """Statements of one DEF section, each joined to one string"""
    inside = False
    text = ""
    for line in handle:
        if not inside:
            if line.split()[:1] == [section]:
                inside = True
            continue
        if line.strip().startswith("END " + section):
            return
        text += line
        if line.rstrip().endswith(";"):
            yield text
            text = ""


def read_def(path, spares):
    units = None
    design = None
    cells = {}
    wires = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["DESIGN"]:
                design = fields[1]
            elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
                break
        if units is None or design is None:
            fail("%s has no DESIGN or no UNITS DISTANCE MICRONS" % path)
        for text in statements(handle, "COMPONENTS"):
            fields = text.split()
            name = fields[1].replace("\\", "")
            if name in spares:
                match = re.search(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if match:
                    cells[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
        for text in statements(handle, "NETS"):
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
            owners = {inst.replace("\\", "") for inst, _ in pins}
            name = text.split()[1]
            if not owners & spares or re.match(r"spare_\d+_(high|low)$", name) or "ROUTED" not in text:
                continue
            for part in re.split(r"\bNEW\b|\+\s*ROUTED", text)[1:]:
                tokens = part.split()
                if not tokens:
                    continue
                layer = tokens[0]
                points = []
                for match in POINT.finditer(part):
                    x, y = match.group(1), match.group(2)
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
                for start, end in zip(points, points[1:]):
                    wires.append((layer, start, end))
    return design, cells, wires


def box(layout, x0, y0, x1, y1):
    return db.Box(round(x0 / layout.dbu), round(y0 / layout.dbu), round(x1 / layout.dbu), round(y1 / layout.dbu))


def macro_size(name):
    lef_path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef", name + ".lef")
    if not os.path.isfile(lef_path):
        return None
    in_macro = False
    with open(lef_path) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if fields[:2] == ["MACRO", name]:
                in_macro = True
            elif in_macro and fields[:1] == ["SIZE"] and len(fields) >= 4:
                return float(fields[1]), float(fields[3])
    return None


# Arguments
if len(sys.argv) not in (6, 7):
    fail("expected GDS DEF SPARE_LIST BLOCK_IMAGE FIX_IMAGE and an optional WIDTH", 2)
gds_path, def_path, list_path, block_image, fix_image = sys.argv[1:6]
width = int(sys.argv[6]) if len(sys.argv) == 7 else 1200
for path in (gds_path, def_path, list_path):
    if not os.path.isfile(path):
        fail("%s does not exist" % path, 2)

spares = read_spares(list_path)
design, cells, wires = read_def(def_path, spares)
if len(cells) != len(spares):
    fail("%d of %d listed spares placed in %s" % (len(cells), len(spares), def_path))
if not wires:
    fail("no routed wire on the used spares in %s" % def_path)

layout = db.Layout()
layout.read(gds_path)
top = layout.cell(design)
if top is None:
    fail("%s has no cell %s" % (gds_path, design))

# The SRAMs are empty in the GDS, so their outline comes from the LEF
macro_layer = layout.layer(MACRO_LAYER)
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty():
        size = macro_size(cell.name)
        if size is not None:
            cell.shapes(macro_layer).insert(db.Box(0, 0, round(size[0] / layout.dbu), round(size[1] / layout.dbu)))

# Spare frames and wires
spare_layer = layout.layer(SPARE_LAYER)
wire_layer = layout.layer(WIRE_LAYER)
for x, y in cells.values():
    outer = box(layout, x - 0.3, y - 0.1, x + 0.9, y + 0.37)
    polygon = db.Polygon(outer)
    polygon.insert_hole(outer.enlarged(-round(FRAME_LINE / layout.dbu / 2), -round(FRAME_LINE / layout.dbu / 2)))
    top.shapes(spare_layer).insert(polygon)
half = WIRE_WIDTH / 2
extent = db.DBox()
for layer, start, end in wires:
    x0, x1 = sorted((start[0], end[0]))
    y0, y1 = sorted((start[1], end[1]))
    top.shapes(wire_layer).insert(box(layout, x0 - half, y0 - half, x1 + half, y1 + half))
    extent += db.DBox(x0, y0, x1, y1)
for x, y in cells.values():
    extent += db.DPoint(x, y)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.select_cell(top.cell_index(), 0)
view.clear_layers()
for name, source, colour, pattern in LAYERS:
    properties = lay.LayerProperties()
    properties.name = name
    properties.source = source + "@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

block = top.dbbox().enlarged(MARGIN, MARGIN)
fix = extent.enlarged(FIX_MARGIN, FIX_MARGIN)
for image, window in ((block_image, block), (fix_image, fix)):
    height = max(1, round(width * window.height() / window.width()))
    if os.path.exists(image):
        os.remove(image)
    view.save_image_with_options(image, width, height, 0, 0, 0, window, False)
    if not os.path.isfile(image) or os.path.getsize(image) == 0:
        fail("no image written to %s" % image)
print("Marked %d spares and %d wire segments; fix window %.1f to %.1f um by %.1f to %.1f um"
      % (len(cells), len(wires), fix.left, fix.right, fix.bottom, fix.top))
