"""Picture of a layout with some cells marked, for runs/ (KLayout's Python):

    eco_picture.py LAYOUT.gds MARKS.txt OUT.png WIDTH

MARKS.txt holds one cell a line: its name, then its box in DEF units of 1 nm.
"""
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
outlines = [top.dbbox()] + [instance.dbbox() for instance in top.each_inst()
                            if instance.cell.name.startswith('fakeram')]
for box in outlines:
    marker = lay.Marker(view)
    marker.set(box)
    marker.color = 0x808080
    marker.frame_color = 0x808080
    marker.dither_pattern = 1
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
