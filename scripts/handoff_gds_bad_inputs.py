#!/usr/bin/env python3
"""Run the hand-off GDS check on small drawn tops, one good and several bad, and see each verdict."""
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

WORK = Path(sys.argv[1] if len(sys.argv) > 1 else "build/handoff/work/bad_inputs")
CHECK = Path(__file__).resolve().parent / "handoff_gds_check.py"
METAL = (19, 0)
CUT = (21, 0)


def tile_cell(layout, extra_shape=False):
    cell = layout.create_cell("gvd_tile")
    leaf = layout.create_cell("INVx1_ASAP7_75t_R")
    leaf.shapes(layout.layer(*CUT)).insert(kdb.Box(0, 0, 200, 400))
    cell.shapes(layout.layer(*METAL)).insert(kdb.Box(0, 0, 4000, 6000))
    if extra_shape:
        cell.shapes(layout.layer(*METAL)).insert(kdb.Box(100, 100, 300, 300))
    for column in range(3):
        cell.insert(kdb.CellInstArray(leaf.cell_index(), kdb.Trans(kdb.Point(1000 * column, 1000))))
    return cell


def top_gds(name, tiles=8, empty_tile=False, extra_shape=False, tile_named="gvd_tile"):
    layout = kdb.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("gvd_top")
    tile = tile_cell(layout, extra_shape)
    if empty_tile:
        tile.clear()
    tile.name = tile_named
    for index in range(tiles):
        top.insert(kdb.CellInstArray(tile.cell_index(), kdb.Trans(kdb.Point(5000 * index, 0))))
    path = WORK / name
    layout.write(str(path))
    return path


def run(top, expected):
    done = subprocess.run([sys.executable, str(CHECK), str(top), str(WORK / "tile.gds"), "--instances", "8"],
                          capture_output=True, text=True)
    output = done.stdout + done.stderr
    if expected is None:
        good = done.returncode == 0
    else:
        good = done.returncode != 0 and expected in output
    print(f"{'ok  ' if good else 'MISS'} {top.name}: exit {done.returncode}, {output.strip().splitlines()[-1]}")
    return good


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    layout = kdb.Layout()
    layout.dbu = 0.00025
    tile_cell(layout)
    layout.write(str(WORK / "tile.gds"))

    cases = [
        (top_gds("good.gds"), None),
        (top_gds("empty_tile.gds", empty_tile=True), "the tile's layout was not merged"),
        (top_gds("seven_tiles.gds", tiles=7), "7 placements of gvd_tile"),
        (top_gds("other_tile.gds", extra_shape=True), "differs from"),
        (top_gds("no_tile.gds", tile_named="gvd_tile_old"), "has no cell gvd_tile"),
    ]
    missed = sum(not run(top, expected) for top, expected in cases)
    print(f"{len(cases) - missed} passed, {missed} failed")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
