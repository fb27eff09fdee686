"""Streams the final DEF to GDS and puts in the layouts of the cells, pads, bond pads and macros."""

import os
import sys

import klayout.db as db

build = os.environ["BUILD"]
def_file = sys.argv[1]
gds_file = sys.argv[2]

# GDS layer numbers of the routing layers and cuts; shapes on datatype 0, pins on 2, labels on 25
layers = {
    "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50,
    "Via4": 66, "Metal5": 67, "TopVia1": 125, "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134,
}
map_file = os.path.abspath(os.path.join(build, "gds_layers.map"))
with open(map_file, "w") as out:
    for name, number in layers.items():
        if name.startswith(("Via", "TopVia")):
            out.write(f"{name} VIA,PIN,LEFPIN {number} 0\n")
        else:
            out.write(f"{name} NET,SPNET,VIA {number} 0\n")
            out.write(f"{name} PIN,LEFPIN {number} 2\n")
            out.write(f"NAME {name}/PIN {number} 25\n")

# Every cell comes in as an empty cell named after its LEF macro, and its layout is copied in below.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = [os.environ["TECH_LEF"]] + os.environ["LEFS"].split()
config.read_lef_with_def = True
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
config.produce_obstructions = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

libraries = {}
for path in os.environ["GDS_FILES"].split():
    library = db.Layout()
    library.read(path)
    for cell in library.each_cell():
        libraries.setdefault(cell.name, (library, cell))

missing = []
used = [layout.cell(index) for index in top.called_cells()]
for cell in used:
    if cell.is_empty() and cell.child_instances() == 0:
        if cell.name not in libraries:
            missing.append(cell.name)
            continue
        library, source = libraries[cell.name]
        cell.copy_tree(source)
if missing:
    sys.exit(f"no layout for cells: {' '.join(sorted(set(missing)))}")

# only the design's own tree stays
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
layout.write(gds_file)
print(f"GDS: {gds_file}, top cell {top.name}, {len(used)} cells used")
