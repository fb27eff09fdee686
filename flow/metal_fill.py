"""Fill to the kit's density rules, in tiles: Activ and GatPoly outside every cell, metal beside the
wiring on Metal1 to TopMetal2 and over the pad ring, and nothing in the keep-out square, outside the
seal ring or in the bond pads."""

import multiprocessing
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.dirname(__file__))
from keepout import keepout_box  # noqa: E402

gds_in, def_file, gds_out = sys.argv[1:4]
workers = max(1, int(os.environ.get("THREADS", "1")))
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

# Placed cells keep Activ and GatPoly fill away. Bond pads keep out all fill, and the SRAMs the fill
# of Metal1 to Metal4, the layers of their LEF obstructions. Via cells hold only wiring and count
# as no cell. Outlines are sorted into the tiles they touch.
tile = um(200.0)
halo = um(12.0)
sram_layers = (8, 10, 30, 50)
wiring = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
wiring_only = {}
cell_outlines = {}
sram_outlines = {}
pad_outlines = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("sealring"):
        continue
    index = cell.cell_index()
    if index not in wiring_only:
        layers = {layout.get_info(layer).layer for layer in layout.layer_indexes() if not cell.bbox(layer).empty()}
        wiring_only[index] = layers <= wiring
    if wiring_only[index]:
        continue
    box = instance.bbox()
    for tile_x in range((box.left - halo) // tile, (box.right + halo) // tile + 1):
        for tile_y in range((box.bottom - halo) // tile, (box.top + halo) // tile + 1):
            cell_outlines.setdefault((tile_x, tile_y), []).append(box)
            if cell.name.startswith("RM_IHPSG13"):
                sram_outlines.setdefault((tile_x, tile_y), []).append(box)
            if cell.name.startswith("bondpad"):
                pad_outlines.setdefault((tile_x, tile_y), []).append(box)


def outlines(table, key):
    region = db.Region()
    for box in table.get(key, ()):
        region.insert(box)
    return region.merged()


# Fill patterns, each a list of passes laid one after the other, the later ones with smaller boxes
# into the gaps that the earlier ones leave. A pass is (width, height, pitch x, pitch y, offset x,
# offset y). The pitches divide the tile, so that the lattice runs on unbroken across tile edges.
gaps = [(2.0, 2.0, 2.5, 2.5, 0.0, 0.0), (1.1, 1.1, 1.6, 1.6, 0.0, 0.0)]
metal_passes = [(4.0, 4.0, 5.0, 5.0, 0.0, 0.0)] + gaps
dense_passes = [(4.5, 4.5, 5.0, 5.0, 0.0, 0.0)] + gaps
# A configuration's layout settings may bring the fill of Metal1 and Metal2 closer to the wiring,
# down to the kit's filler space of 0.42 um (fill_wire_clearance).
dense_clearance = float(os.environ.get("FILL_WIRE_CLEARANCE") or 0.5)
if dense_clearance < 0.42:
    sys.exit(f"fill clearance of {dense_clearance} um is below the kit's filler space of 0.42 um")
metal = [
    # (layer, passes, space to the layer's shapes, space between fills)
    (8, dense_passes, dense_clearance, 0.5), (10, dense_passes, dense_clearance, 0.5), (30, metal_passes, 0.5, 0.5),
    (50, metal_passes, 0.5, 0.5), (67, metal_passes, 0.5, 0.5),
    (126, [(9.5, 5.0, 12.5, 8.0, 0.0, 0.0), (5.0, 5.0, 8.0, 8.0, 0.0, 0.0)], 3.0, 3.0),
    (134, [(5.0, 9.5, 8.0, 12.5, 0.0, 0.0), (5.0, 5.0, 8.0, 8.0, 0.0, 0.0)], 3.0, 3.0),
]
activ = (1, [(4.0, 4.0, 6.25, 6.25, 0.0, 0.0), (1.6, 1.6, 2.5, 2.5, 0.0, 0.0)], 1.5, 0.6)
# GatPoly bars lie in the lanes between the Activ boxes, 0.3 um clear of them, so that no fill forms
# a gate and the end-cap rule of GatPoly over Activ fill never applies.
gatpoly = (5, [(5.0, 1.65, 6.25, 6.25, 0.0, 4.3), (1.65, 3.0, 6.25, 6.25, 4.3, 0.5),
               (1.0, 1.0, 2.0, 2.0, 0.0, 0.0)], 1.1, 0.8)
activ_gap = 0.25
metal_blockers = [(26, 0, 1.0), (160, 0, 0.0)]
top_metal_blockers = [(26, 0, 4.9), (160, 0, 0.0)]
device_layers = ((1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0),
                 (32, 0), (46, 21))

# space within each pass
for layer, passes, clearance, space in metal + [activ, gatpoly]:
    for width, height, pitch_x, pitch_y, _, _ in passes:
        if min(pitch_x - width, pitch_y - height) < space:
            sys.exit(f"fill of {width} x {height} um at {pitch_x} x {pitch_y} um on layer {layer} "
                     f"is closer than {space} um")

templates = {}


def lattice(spec, origin):
    """Lattice of fill boxes with their lower-left corners in the tile at the origin."""
    if spec not in templates:
        width, height, pitch_x, pitch_y, offset_x, offset_y = [um(value) for value in spec]
        region = db.Region()
        for x in range(offset_x, tile, pitch_x):
            for y in range(offset_y, tile, pitch_y):
                region.insert(db.Box(x, y, x + width, y + height))
        templates[spec] = region
    moved = templates[spec].moved(origin.x, origin.y)
    moved.merged_semantics = False
    return moved


def existing_fill(layer, around):
    return db.Region(db.RecursiveShapeIterator(layout, top, layout.layer(layer, 22), around, False))


def place(layer, room, passes, space, origin, around, placed, avoid=None):
    """Lays the passes into the room, each clear of the fill already there."""
    for spec in passes:
        spot = room - existing_fill(layer, around).sized(um(space))
        if avoid is not None:
            spot -= existing_fill(avoid[0], around).sized(um(avoid[1]))
        if spot.is_empty():
            return
        kept = lattice(spec, origin).inside(spot)
        kept.merged_semantics = False
        top.shapes(layout.layer(layer, 22)).insert(kept)
        placed.setdefault(layer, []).extend((box.left, box.bottom, box.right, box.top)
                                          for box in (polygon.bbox() for polygon in kept.each()))


def fill_tile(key):
    """Fills one tile and returns its fill boxes by layer."""
    tile_x, tile_y = key
    placed = {}
    origin = db.Point(tile_x * tile, tile_y * tile)
    reach = db.Box(origin.x, origin.y, origin.x + tile, origin.y + tile).enlarged(halo, halo)
    around = reach.enlarged(um(5.0), um(5.0))
    free = allowed & db.Region(reach)
    if free.is_empty():
        return key, placed
    cells_here = outlines(cell_outlines, key)
    srams_here = outlines(sram_outlines, key)
    pads_here = outlines(pad_outlines, key)

    # metal layers
    for layer, passes, clearance, space in metal:
        obstacles = shapes(layer, (0, 2, 4, 23, 24), around) + pads_here
        if layer in sram_layers:
            obstacles += srams_here
        room = free - obstacles.sized(um(clearance))
        for blocker, datatype, distance in (top_metal_blockers if layer > 100 else metal_blockers):
            near = shapes(blocker, (datatype,), around)
            if not near.is_empty():
                room -= near.sized(um(distance))
        if not room.is_empty():
            place(layer, room, passes, space, origin, around, placed)

    # Activ, then GatPoly in the lanes between its boxes, both outside every cell. Only the top cell
    # and the seal ring hold device layers there.
    device = cells_here.dup()
    for layer, datatype in device_layers:
        device.insert(shapes(layer, (datatype,), around, "sealring*"))
    for layer, passes, clearance, space in (activ, gatpoly):
        room = free - device.sized(um(clearance))
        if not room.is_empty():
            avoid = (activ[0], activ_gap) if layer == gatpoly[0] else None
            place(layer, room, passes, space, origin, around, placed, avoid)
    return key, placed


# The tiles go in four rounds, each of tiles that are two apart, so that the tiles of a round share
# no fill and can run side by side. Each round starts from the fill of the rounds before it.
start = time.time()
extent = top.bbox()
keys = [(tile_x, tile_y) for tile_x in range(extent.left // tile, (extent.right - 1) // tile + 1)
        for tile_y in range(extent.bottom // tile, (extent.top - 1) // tile + 1)]
totals = {}
for round_number, parity in enumerate(((0, 0), (1, 0), (0, 1), (1, 1))):
    batch = [key for key in keys if (key[0] % 2, key[1] % 2) == parity]
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        results = pool.map(fill_tile, batch, chunksize=1)
    for key, placed in results:
        for layer, boxes in placed.items():
            target = top.shapes(layout.layer(layer, 22))
            for box in boxes:
                target.insert(db.Box(*box))
            count, area = totals.get(layer, (0, 0))
            area += sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
            totals[layer] = (count + len(boxes), area)
    print(f"Fill: round {round_number + 1} of 4, {len(batch)} tiles, after {time.time() - start:.0f} s", flush=True)

for layer, (count, area) in sorted(totals.items()):
    print(f"Fill: layer {layer}/22, {count} shapes, {area * dbu * dbu / 1e6:.3f} mm2")
layout.write(gds_out)
print(f"Fill: {gds_out} in {time.time() - start:.0f} s")
