import argparse
import statistics
import sys
from pathlib import Path

import klayout.db as db


# CENTRE OF ONE WINDOW
# A window holds the die clipped to one tile, but some layers keep their full width or
# height (rails, straps, the boundary), so each axis is taken from the layers that are
# short along it.
def window_centre(path, die_width, die_height):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if box.width() < die_width / 2:
            xs.append(box.center().x)
        if box.height() < die_height / 2:
            ys.append(box.center().y)
    if not xs or not ys:
        sys.exit(f"{path}: no clipped layer to place the window")
    return statistics.median(xs), statistics.median(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    width, height = args.die
    columns, rows = args.grid
    union = set()
    for folder in args.folders:
        files = sorted(Path(folder).glob("window*.gds"))
        if not files:
            sys.exit(f"{folder}: no window GDS")
        tiles = set()
        for path in files:
            x, y = window_centre(path, width, height)
            tiles.add((min(columns - 1, int(x / (width / columns))), min(rows - 1, int(y / (height / rows)))))
        if len(tiles) != len(files):
            sys.exit(f"{folder}: {len(files)} windows fall on {len(tiles)} tiles")
        union |= tiles
        print(f"{folder}: {len(files)} windows")
    print(f"WINDOWS {len(union)} of {columns * rows} distinct windows judged")


main()
