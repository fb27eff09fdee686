"""Puts one Metal3 shape into the keep-out square of a copy of a GDS, for a test that the check fails."""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(__file__))
from keepout import keepout_box  # noqa: E402

gds_in, def_file, gds_out = sys.argv[1:4]
layout = db.Layout()
layout.read(gds_in)
x0, y0, x1, y1 = keepout_box(def_file)
centre_x = (x0 + x1) / 2
centre_y = (y0 + y1) / 2
layout.top_cell().shapes(layout.layer(30, 0)).insert(db.DBox(centre_x, centre_y, centre_x + 1.0, centre_y + 1.0))
layout.write(gds_out)
print(f"Put a Metal3 shape at {centre_x:.1f} {centre_y:.1f} into {gds_out}")
