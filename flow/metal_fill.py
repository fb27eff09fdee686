"""Fill to the kit's density rules, in tiles: Activ and GatPoly outside every cell, metal beside the
wiring on Metal1 to TopMetal2, and nothing in the keep-out square or outside the seal ring."""

import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(__file__))
from keepout import keepout_box  # noqa: E402

gds_in, def_file, gds_out = sys.argv[1:4]
layout = db.Layout()
layout.read(gds_in)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatypes, box, only=None):
    """Shapes of a layer within the box, flattened into the top cell's coordinates; with a cell name
    pattern given, only the top cell's own shapes and those of the matching cells."""
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            iterator = db.RecursiveShapeIterator(layout, top, index, box, False)
            if only:
                iterator.unselect_all_cells()
                iterator.select_cells(only)
                iterator.select_cells(top.name)
            region.insert(iterator)
    return region


# fill area: inside the seal ring, outside the keep-out square
seal = db.Region(db.RecursiveShapeIterator(layout, top, layout.layer(39, 0)))
if seal.is_empty():
    sys.exit("no seal ring (EdgeSeal) in the layout")
inner = seal.merged().holes().merged()
keepout = db.Region(db.Box(*[um(value) for value in keepout_box(def_file)]))
allowed = inner - keepout.sized(um(2.0))

# Cells are outlined by their instances, kept apart by the Activ fill spacing and sorted into the
# tiles they touch. The seal ring is an instance too, but fill stays inside it.
tile = um(200.0)
halo = um(12.0)
die = top.bbox()
cell_outlines = {}
macro_outlines = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sealring"):
        continue
    box = instance.bbox()
    kept = box.enlarged(um(1.1), um(1.1))
    is_macro = name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad"))
    for tile_x in range((kept.left - halo - die.left) // tile, (kept.right + halo - die.left) // tile + 1):
        for tile_y in range((kept.bottom - halo - die.bottom) // tile, (kept.top + halo - die.bottom) // tile + 1):
            cell_outlines.setdefault((tile_x, tile_y), []).append(kept)
            if is_macro:
                macro_outlines.setdefault((tile_x, tile_y), []).append(box)


def outlines(table, key):
    region = db.Region()
    for box in table.get(key, ()):
        region.insert(box)
    return region.merged()


# Pattern of each fill layer: box width and height, space to other fill and to the layer's own shapes
# (layer, fill width, fill height, space between fills, space to non-fill)
metal = [
    (8, 2.0, 5.0, 1.2, 0.6), (10, 5.0, 2.0, 1.2, 0.6), (30, 2.0, 5.0, 1.2, 0.6), (50, 5.0, 2.0, 1.2, 0.6),
    (67, 2.0, 5.0, 1.2, 0.6), (126, 10.0, 5.0, 3.0, 4.9), (134, 5.0, 10.0, 3.0, 4.9),
]
activ_fill = (1, 3.4, 3.4, 1.6)
gatpoly_fill = (5, 5.0, 1.4, 5.0, 1.1)


def lattice(box, width, height, pitch_x, pitch_y, clearance):
    """Fill boxes on a lattice fixed to the origin, with their lower-left corner inside the box, each
    grown by its clearance. Grown boxes touch, so the region keeps each box apart."""
    region = db.Region()
    region.merged_semantics = False
    x0 = (box.left // pitch_x) * pitch_x
    y0 = (box.bottom // pitch_y) * pitch_y
    for x in range(x0, box.right, pitch_x):
        if x < box.left:
            continue
        for y in range(y0, box.top, pitch_y):
            if y >= box.bottom:
                region.insert(db.Box(x - clearance, y - clearance, x + width + clearance, y + height + clearance))
    return region


def place_fill(layer, room, neighbours, box, width, height, pitch_x, pitch_y, clearance):
    """Keeps the lattice boxes whose clearance lies in the room and touches none of the neighbours."""
    candidates = lattice(box, um(width), um(height), um(pitch_x), um(pitch_y), um(clearance))
    inside = candidates.inside(room)
    inside.merged_semantics = False
    kept = inside.not_interacting(neighbours)
    kept.merged_semantics = False
    fill_layer(layer, kept.sized(-um(clearance)))


# Each tile's fill goes straight into the top cell on the layer's fill datatype (22), which the
# blockage queries above do not read.
filled = {}


def fill_layer(layer, region):
    top.shapes(layout.layer(layer, 22)).insert(region)
    count, area = filled.get(layer, (0, 0))
    filled[layer] = (count + region.count(), area + region.area())


start = time.time()
for tile_x in range(die.left, die.right, tile):
    for tile_y in range(die.bottom, die.top, tile):
        key = ((tile_x - die.left) // tile, (tile_y - die.bottom) // tile)
        box = db.Box(tile_x, tile_y, min(tile_x + tile, die.right), min(tile_y + tile, die.top))
        reach = box.enlarged(halo, halo)
        free = allowed & db.Region(reach)
        if free.is_empty():
            continue
        macros_here = outlines(macro_outlines, key)
        cells_here = outlines(cell_outlines, key)

        # metal layers
        for layer, width, height, space, clearance in metal:
            room = free - macros_here.sized(um(clearance))
            if not room.is_empty():
                place_fill(layer, room, shapes(layer, (0, 2, 4, 23, 24), reach), box, width, height,
                           width + space, height + space, clearance)

        # Activ and GatPoly outside every cell. Only the top cell and the seal ring hold device
        # layers there, and fill keeps the largest of the kit's spacings to any of them.
        outside = free - cells_here
        if outside.is_empty():
            continue
        device = db.Region()
        for layer, datatype in ((1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0),
                                (31, 0), (32, 0), (46, 21)):
            device.insert(shapes(layer, (datatype,), reach, "sealring*"))
        layer, width, height, space = activ_fill
        place_fill(layer, outside, device, box, width, height, width + space, height + space, 1.5)
        layer, width, height, pitch_x, pitch_y = gatpoly_fill
        place_fill(layer, outside, device, box, width, height, width + pitch_x, height + pitch_y, 1.1)

    print(f"Fill: column at x {tile_x * dbu:.0f} um done after {time.time() - start:.0f} s", flush=True)

for layer, (count, area) in sorted(filled.items()):
    print(f"Fill: layer {layer}/22, {count} shapes, {area * dbu * dbu / 1e6:.3f} mm2")
layout.write(gds_out)
print(f"Fill: {gds_out} in {time.time() - start:.0f} s")
