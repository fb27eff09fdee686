#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one design: for every layer and datatype, the
shapes that the second file adds or removes, counted in the cells where they stand and through
instances of cells that hold the layer. Prints one line per layer and lists the changed layers."""

import argparse
import collections
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def cell_shapes(layout, cell):
    """Shapes of a cell by (layer, datatype), as multisets of their text"""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = collections.Counter(str(shape) for shape in cell.shapes(index).each())
        if found:
            shapes[(info.layer, info.datatype)] = found
    return shapes


def cell_instances(layout, cell):
    return collections.Counter(f"{layout.cell(instance.cell_index).name} {instance.cell_inst}"
                               for instance in cell.each_inst())


def cell_layers(layout, name, cache):
    """Layers that a cell holds, its children's included"""
    if name not in cache:
        cell = layout.cell(name)
        layers = set()
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                layers.add((info.layer, info.datatype))
        for child in cell.each_child_cell():
            layers |= cell_layers(layout, layout.cell(child).name, cache)
        cache[name] = layers
    return cache[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    options = parser.parse_args()
    before, after = load(options.before), load(options.after)
    names_before = {cell.name for cell in before.each_cell()}
    names_after = {cell.name for cell in after.each_cell()}

    added = collections.Counter()
    removed = collections.Counter()
    through = collections.defaultdict(set)
    caches = ({}, {})

    for name in sorted(names_before | names_after):
        if name not in names_after:
            for layer in cell_layers(before, name, caches[0]):
                through[layer].add(f"cell {name} removed")
            continue
        if name not in names_before:
            for layer in cell_layers(after, name, caches[1]):
                through[layer].add(f"cell {name} added")
            continue
        old_cell, new_cell = before.cell(name), after.cell(name)
        old_shapes, new_shapes = cell_shapes(before, old_cell), cell_shapes(after, new_cell)
        for layer in set(old_shapes) | set(new_shapes):
            old = old_shapes.get(layer, collections.Counter())
            new = new_shapes.get(layer, collections.Counter())
            added[layer] += sum((new - old).values())
            removed[layer] += sum((old - new).values())
        old_instances, new_instances = cell_instances(before, old_cell), cell_instances(after, new_cell)
        for text, count in (new_instances - old_instances).items():
            child = text.split()[0]
            for layer in cell_layers(after, child, caches[1]):
                through[layer].add(f"{child} placed in {name}")
        for text, count in (old_instances - new_instances).items():
            child = text.split()[0]
            for layer in cell_layers(before, child, caches[0]):
                through[layer].add(f"{child} taken from {name}")

    layers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    changed = []
    for layer in sorted(layers):
        mark = "changed" if added[layer] or removed[layer] or through[layer] else "same"
        detail = ""
        if through[layer]:
            detail = f", instances: {len(through[layer])} kinds ({', '.join(sorted(through[layer])[:3])})"
        print(f"layer {layer[0]}/{layer[1]}: {mark}, shapes added {added[layer]}, removed {removed[layer]}{detail}")
        if mark == "changed":
            changed.append(f"{layer[0]}/{layer[1]}")
    print(f"GDS layers: {len(changed)} of {len(layers)} layers changed: {' '.join(changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
