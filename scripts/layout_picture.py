#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_picture.py
# Routed layout picture with spare groups marked
# ------------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SCRIPT = "layout_picture.py"
MARKER_SIDE = 6.0
MARKER_LINE = 0.9
HALO_LINE = 0.5
MARGIN = 2.0
HALO_LAYER = db.LayerInfo(1000, 0)
MARKER_LAYER = db.LayerInfo(1001, 0)
MACRO_LAYER = db.LayerInfo(1002, 0)
SPARE_COMPONENT = re.compile(
    r"\s*-\s+spare_(\d+)_\S*\s+\S+.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)", re.S)

# The view draws the last entry on top. M2 is left out because its supply
# rails cover every row and hide the cells.
LAYERS = [
    ("cells", "100/0", 0x30303c, 0),
    ("M3", "30/0", 0x288048, 1),
    ("M4", "40/0", 0x2880a0, 1),
    ("M5", "50/0", 0xa08828, 1),
    ("M6", "60/0", 0x683898, 1),
    ("M7", "70/0", 0x3858d0, 1),
    ("SRAM macros", str(MACRO_LAYER), 0xff9040, 5),
    ("spare group halo", str(HALO_LAYER), 0x000000, 0),
    ("spare groups", str(MARKER_LAYER), 0xffffff, 0),
]


def fail(message, status=1):
    sys.stderr.write("%s: %s\n" % (SCRIPT, message))
    sys.exit(status)


def read_def(def_path):
    design = None
    units = None
    groups = {}
    statement = ""
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if not in_components:
                fields = line.split()
                if fields[:1] == ["DESIGN"] and len(fields) > 1:
                    design = fields[1]
                elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(fields[3])
                elif fields[:1] == ["COMPONENTS"]:
                    in_components = True
                continue
            if line.lstrip().startswith("END COMPONENTS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            match = SPARE_COMPONENT.match(statement) if "spare_" in statement else None
            if match:
                groups.setdefault(int(match.group(1)), []).append((float(match.group(2)), float(match.group(3))))
            statement = ""
    if design is None or units is None:
        fail("%s has no DESIGN or no UNITS DISTANCE MICRONS" % def_path)

    # Group centres
    centres = {}
    for group, points in groups.items():
        x = sum(point[0] for point in points) / len(points) / units
        y = sum(point[1] for point in points) / len(points) / units
        centres[group] = (x, y)
    return design, centres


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


def square(layout, x, y, side):
    half = side / 2.0
    return db.Box(round((x - half) / layout.dbu), round((y - half) / layout.dbu),
                  round((x + half) / layout.dbu), round((y + half) / layout.dbu))


def frame(layout, x, y, side, line):
    polygon = db.Polygon(square(layout, x, y, side))
    polygon.insert_hole(square(layout, x, y, side - 2 * line))
    return polygon


# Arguments
if len(sys.argv) not in (4, 5):
    fail("expected GDS DEF IMAGE and an optional WIDTH, got '%s'" % " ".join(sys.argv[1:]), 2)
gds_path, def_path, image_path = sys.argv[1:4]
try:
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 1200
except ValueError:
    fail("WIDTH must be a whole number of pixels, got '%s'" % sys.argv[4], 2)
if width < 100:
    fail("WIDTH must be at least 100 pixels, got %d" % width, 2)
for path in (gds_path, def_path):
    if not os.path.isfile(path):
        fail("%s does not exist" % path, 2)

# Spare groups
design, centres = read_def(def_path)
if not centres:
    fail("%s has no placed spare component" % def_path)

# Layout
layout = db.Layout()
layout.read(gds_path)
top = layout.cell(design)
if top is None:
    fail("%s has no cell %s" % (gds_path, design))

# The SRAMs are abstracts, empty in the GDS, so their outline is taken from
# the SIZE in the platform LEF
macro_layer = layout.layer(MACRO_LAYER)
for index in top.each_child_cell():
    cell = layout.cell(index)
    if not cell.bbox().empty():
        continue
    size = macro_size(cell.name)
    if size is None:
        sys.stderr.write("%s: no LEF outline for the empty cell %s\n" % (SCRIPT, cell.name))
        continue
    cell.shapes(macro_layer).insert(db.Box(0, 0, round(size[0] / layout.dbu), round(size[1] / layout.dbu)))

# Markers
halo_layer = layout.layer(HALO_LAYER)
marker_layer = layout.layer(MARKER_LAYER)
for x, y in centres.values():
    top.shapes(halo_layer).insert(frame(layout, x, y, MARKER_SIDE + 2 * HALO_LINE, MARKER_LINE + 2 * HALO_LINE))
    top.shapes(marker_layer).insert(frame(layout, x, y, MARKER_SIDE, MARKER_LINE))

# Layout view
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("drawing-workers", "4")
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

# Image
die = top.bbox().enlarged(round(MARGIN / layout.dbu), round(MARGIN / layout.dbu))
height = max(1, round(width * die.height() / die.width()))
if os.path.exists(image_path):
    os.remove(image_path)
try:
    view.save_image_with_options(image_path, width, height, 0, 0, 0, die.to_dtype(layout.dbu), False)
except RuntimeError as error:
    fail("no image written to %s: %s" % (image_path, error))
if not os.path.isfile(image_path) or os.path.getsize(image_path) == 0:
    fail("no image written to %s" % image_path)
print("Marked %d spare groups in %s" % (len(centres), image_path))
