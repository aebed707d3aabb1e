#!/usr/bin/env python3
"""See that the top's GDS holds the tiles' own layout, placed as often as the design has tiles."""
import argparse
import collections
import re
import sys

import klayout.db as kdb


def contents(layout, cell):
    """Shapes by layer and placed masters by name, with the suffix that a merge gives a clashing name."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    masters = collections.Counter()
    for instance in cell.each_inst():
        name = re.sub(r"\$\d+$", "", layout.cell(instance.cell_index).name)
        masters[name] += instance.size()
    return shapes, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds")
    parser.add_argument("tile_gds")
    parser.add_argument("--top", default="gvd_top")
    parser.add_argument("--tile", default="gvd_tile")
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="masters that the kit gives no layout")
    args = parser.parse_args()

    top_layout = kdb.Layout()
    top_layout.read(args.top_gds)
    tile_layout = kdb.Layout()
    tile_layout.read(args.tile_gds)
    faults = []

    # TOP CELL AND TILE PLACEMENTS
    top = top_layout.cell(args.top)
    if top is None or not top.is_top():
        sys.exit(f"handoff gds: {args.top} is not a top cell of {args.top_gds}")
    tile = top_layout.cell(args.tile)
    if tile is None:
        sys.exit(f"handoff gds: {args.top_gds} has no cell {args.tile}")
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == tile.cell_index())
    if placed != args.instances:
        faults.append(f"{placed} placements of {args.tile} in {args.top}, where the design has {args.instances}")

    # MERGED TILE AGAINST THE TILE'S OWN GDS
    shapes, masters = contents(top_layout, tile)
    if not shapes and not masters:
        faults.append(f"{args.tile} is empty in {args.top_gds}: the tile's layout was not merged")
    else:
        own = tile_layout.cell(args.tile)
        if own is None:
            sys.exit(f"handoff gds: {args.tile_gds} has no cell {args.tile}")
        own_shapes, own_masters = contents(tile_layout, own)
        if tile.bbox() != own.bbox():
            faults.append(f"{args.tile} spans {tile.bbox()} in the top and {own.bbox()} in {args.tile_gds}")
        if shapes != own_shapes:
            layers = sorted(key for key in shapes.keys() | own_shapes.keys() if shapes.get(key) != own_shapes.get(key))
            faults.append(f"{args.tile} differs from {args.tile_gds} in its shapes on {len(layers)} layers, such as "
                          f"{layers[0][0]}/{layers[0][1]} ({shapes.get(layers[0], 0)} against {own_shapes.get(layers[0], 0)})")
        if masters != own_masters:
            odd = sorted(name for name in masters.keys() | own_masters.keys() if masters[name] != own_masters[name])
            faults.append(f"{args.tile} differs from {args.tile_gds} in its placed cells, such as {odd[0]} "
                          f"({masters[odd[0]]} against {own_masters[odd[0]]})")

    # MASTERS WITHOUT LAYOUT
    for name in args.empty:
        cell = top_layout.cell(name)
        if cell is not None:
            count = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
            print(f"handoff gds: {name} placed {count} times, empty (the kit has no layout for it)")

    if faults:
        for fault in faults:
            print(f"handoff gds: {fault}")
        sys.exit(1)
    print(f"handoff gds: {args.instances} placements of {args.tile}, each with the layout of {args.tile_gds} "
          f"({sum(shapes.values())} shapes, {sum(masters.values())} placed cells)")


if __name__ == "__main__":
    main()
