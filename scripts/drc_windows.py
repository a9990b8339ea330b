import argparse
import statistics
import sys
from pathlib import Path

import klayout.db as db


# CENTRE OF ONE WINDOW
# A window holds the die cut to one tile, but shapes that cross its edge are kept whole,
# some layers keep the full width or height of the die (rails, straps, the boundary), and
# beside an SRAM, which has no shapes of its own, the lower layers fill only a strip of
# the window. Each axis is therefore taken from the layers whose extent along it is about
# one tile, 0.6 to 1.6 times its size.
def window_centre(path, tile_width, tile_height):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs, ys = [], []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if 0.6 * tile_width <= box.width() <= 1.6 * tile_width:
            xs.append(box.center().x)
        if 0.6 * tile_height <= box.height() <= 1.6 * tile_height:
            ys.append(box.center().y)
    if not xs or not ys:
        sys.exit(f"{path}: no layer of about one tile to place the window")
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
            x, y = window_centre(path, width / columns, height / rows)
            tiles.add((min(columns - 1, int(x / (width / columns))), min(rows - 1, int(y / (height / rows)))))
        if len(tiles) != len(files):
            sys.exit(f"{folder}: {len(files)} windows fall on {len(tiles)} tiles")
        union |= tiles
        print(f"{folder}: {len(files)} windows")
    print(f"WINDOWS {len(union)} of {columns * rows} distinct windows judged")


main()
