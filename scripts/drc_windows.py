import argparse
import re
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


# WINDOWS OF A SET OF NETS
# Every tile that a wire segment of the named nets crosses, from the routed DEF.
def net_tiles(def_path, names, tile_width, tile_height, columns, rows):
    text = open(def_path).read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    tiles = set()
    found = set()
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = block.split()[0]
        if name not in names:
            continue
        found.add(name)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            statement = re.sub(r"RECT \([^)]*\)", "", statement)
            previous = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", statement):
                x = previous[0] if x == "*" else int(x) / 1000
                y = previous[1] if y == "*" else int(y) / 1000
                steps = 50 if previous else 0
                for step in range(steps + 1):
                    fraction = step / steps if steps else 1
                    px = previous[0] + (x - previous[0]) * fraction if previous else x
                    py = previous[1] + (y - previous[1]) * fraction if previous else y
                    tiles.add((min(columns - 1, int(px / tile_width)), min(rows - 1, int(py / tile_height))))
                previous = (x, y)
    missing = names - found
    if missing:
        sys.exit(f"{def_path}: nets not found: {' '.join(sorted(missing)[:5])}")
    return tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--def", dest="def_path", help="routed DEF, with --nets")
    parser.add_argument("--nets", help="file of net names whose windows must be judged")
    parser.add_argument("--unjudged", action="store_true", help="list the windows no folder judged")
    parser.add_argument("--counts", action="store_true",
                        help="print how many folders drew each window, top row first")
    parser.add_argument("--cells", metavar="DEF", help="print placed cells per window of this DEF, fill and taps apart")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    width, height = args.die
    columns, rows = args.grid
    union = set()
    counts = {}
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
        for tile in tiles:
            counts[tile] = counts.get(tile, 0) + 1
        print(f"{folder}: {len(files)} windows")
    print(f"WINDOWS {len(union)} of {columns * rows} distinct windows judged")
    if args.unjudged:
        left = [(c, r) for r in range(rows) for c in range(columns) if (c, r) not in union]
        print(f"UNJUDGED {len(left)}: " + "; ".join(f"{c},{r}" for c, r in left))
    if args.counts:
        print("DRAWS row: folders that drew each window, columns 0 to %d" % (columns - 1))
        for r in range(rows - 1, -1, -1):
            print(f"DRAWS {r:3d}: " + " ".join(f"{counts.get((c, r), 0):3d}" for c in range(columns)))
    if args.cells:
        text = open(args.cells).read()
        block = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        cells = {}
        for m in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block):
            if any(word in m.group(2) for word in ("FILL", "TAP", "DECAP")):
                continue
            tile = (min(columns - 1, int(int(m.group(3)) / 1000 / (width / columns))),
                    min(rows - 1, int(int(m.group(4)) / 1000 / (height / rows))))
            cells[tile] = cells.get(tile, 0) + 1
        for r in range(rows - 1, -1, -1):
            print(f"CELLS {r:3d}: " + " ".join(f"{cells.get((c, r), 0):4d}" for c in range(columns)))
    if args.nets:
        names = set(open(args.nets).read().split())
        wanted = net_tiles(args.def_path, names, width / columns, height / rows, columns, rows)
        judged = wanted & union
        print(f"NETS {len(names)} nets on {len(wanted)} windows, {len(judged)} judged")
        for tile in sorted(wanted):
            print(f"window column {tile[0]} row {tile[1]}: {'judged' if tile in judged else 'not judged'}")


main()
