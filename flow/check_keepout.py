"""Fails if the GDS holds any shape or label of any layer inside the keep-out square."""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(__file__))
from keepout import keepout_box  # noqa: E402

gds_file, def_file = sys.argv[1:3]
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
x0, y0, x1, y1 = [int(round(value / layout.dbu)) for value in keepout_box(def_file)]
square = db.Box(x0, y0, x1, y1)
inside = db.Region(square)

# The seal ring's outline marker spans the whole die and holds no material, so it alone may cover
# the square.
die = top.bbox()
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    iterator = db.RecursiveShapeIterator(layout, top, index, square, True)
    touching = db.Region(iterator)
    if (info.layer, info.datatype) == (39, 4):
        touching = db.Region([polygon for polygon in touching.each()
                              if polygon.bbox().width() < 0.9 * die.width() or polygon.bbox().height() < 0.9 * die.height()])
    shapes = touching & inside
    texts = [item for item in db.RecursiveShapeIterator(layout, top, index, square, True).each()
             if item.shape().is_text() and square.contains(item.shape().bbox().transformed(item.trans()).center())]
    if not shapes.is_empty() or texts:
        found += 1
        box = shapes.bbox() if not shapes.is_empty() else square
        print(f"MISS: layer {info.layer}/{info.datatype} has {shapes.count()} shapes and {len(texts)} labels "
              f"in the keep-out, within {box.to_dtype(layout.dbu)}")
print(f"Keep-out {square.to_dtype(layout.dbu)}: {found} layers with shapes")
sys.exit(1 if found else 0)
