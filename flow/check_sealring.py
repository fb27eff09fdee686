"""Checks that the seal ring lies inside the die with the same margin on all four sides."""

import re
import sys

import klayout.db as db

gds_file, def_file = sys.argv[1:3]
with open(def_file) as handle:
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", handle.read(), re.M)
if not match:
    sys.exit(f"Seal ring: FAIL, no DIEAREA in {def_file}")

layout = db.Layout()
layout.read(gds_file)
units = layout.dbu * 1000.0
die = [int(value) / 1000.0 for value in match.groups()]
seal = db.Region(db.RecursiveShapeIterator(layout, layout.top_cell(), layout.layer(39, 0))).bbox()
if seal.empty():
    sys.exit("Seal ring: FAIL, no EdgeSeal shape in the layout")
box = [value * layout.dbu for value in (seal.left, seal.bottom, seal.right, seal.top)]
margins = [box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3]]
print("Seal ring: margins west %.2f, south %.2f, east %.2f, north %.2f um" % tuple(margins))
if min(margins) < 0 or max(margins) - min(margins) > 0.01:
    sys.exit("Seal ring: FAIL, the ring is not centred in the die")
print("Seal ring: PASS")
