"""Picture of a layout with some cells marked, for runs/ (KLayout's Python):

    eco_picture.py LAYOUT.gds MARKS.txt OUT.png WIDTH [LAYOUT.def MACRO.lef ...]

MARKS.txt holds one cell a line: its name, then its box in DEF units of 1 nm. The SRAM macros have no shapes in the
GDS, so with the DEF and the macros' LEFs they are drawn as grey boxes from their placement and size.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, marks, output, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# the die and the macros as outlines, so that the marks stand out
view.max_hier_levels = 0
for layer in view.each_layer():
    layer.visible = False
view.zoom_fit()
markers = []
top = view.active_cellview().layout().top_cell()
outlines = [top.dbbox()]
if len(sys.argv) > 5:
    sizes = {}
    for lef in sys.argv[6:]:
        name = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ['MACRO']:
                name = words[1]
            elif words[:1] == ['SIZE'] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    placed = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
    units = 1000.0
    for line in open(sys.argv[5]):
        found = re.match(r'^UNITS DISTANCE MICRONS (\d+)', line)
        if found:
            units = float(found.group(1))
        found = placed.match(line)
        if found and found.group(2) in sizes:
            width_um, height_um = sizes[found.group(2)]
            if found.group(5) in ('E', 'W', 'FE', 'FW'):
                width_um, height_um = height_um, width_um
            left, bottom = int(found.group(3)) / units, int(found.group(4)) / units
            outlines.append(db.DBox(left, bottom, left + width_um, bottom + height_um))
    if len(outlines) == 1:
        raise SystemExit('no macro of the LEFs is placed in the DEF')
# the die hollow, the macros filled light grey
for index, box in enumerate(outlines):
    marker = lay.Marker(view)
    marker.set(box)
    marker.color = 0x808080 if index == 0 else 0xdcdcdc
    marker.frame_color = 0x808080
    marker.dither_pattern = 1 if index == 0 else 0
    markers.append(marker)
for line in open(marks):
    words = line.split()
    if len(words) != 5:
        continue
    left, bottom, right, top = (int(value) / 1000.0 for value in words[1:])
    marker = lay.Marker(view)
    marker.set(db.DBox(left, bottom, right, top).enlarged(0.6))
    marker.color = 0xd00000
    marker.frame_color = 0xd00000
    marker.dither_pattern = 0
    marker.line_width = 2
    markers.append(marker)
view.save_image(output, width, int(width * 0.69))
