#!/usr/bin/env python3
"""Cell density of each unit region of a placed layout: the area of the standard cells whose
centre lies in the region's boxes over the boxes' area outside the SRAMs and their halos."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s.*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
MACRO_SIZE = re.compile(r"^\s*SIZE ([\d.]+) BY ([\d.]+)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"^MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = MACRO_SIZE.match(line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_regions(path):
    regions = {}
    for line in open(path):
        if re.match(r"^\s*(#|$|bound\s)", line):
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"region-density: unreadable line '{line.strip()}' in {path}")
        regions.setdefault(fields[0], []).append(tuple(float(value) for value in fields[1:]))
    return regions


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--halo", type=float, default=2.0, help="um kept free around each SRAM")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    regions = read_regions(args.regions)
    dbu = None
    cells = []
    macros = []
    inside = False
    for line in open(args.def_file):
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            dbu = float(match.group(1))
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside or not line.lstrip().startswith("-"):
            continue
        match = COMPONENT.match(line)
        if not match:
            sys.exit(f"region-density: unplaced or unparsed component: {line.strip()}")
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            sys.exit(f"region-density: no size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / dbu, int(y) / dbu
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if width > 5 and height > 5:
            macros.append((x - args.halo, y - args.halo, x + width + args.halo, y + height + args.halo))
        else:
            cells.append((x + width / 2, y + height / 2, width * height))
    if dbu is None or not cells:
        sys.exit(f"region-density: no units or no placed cells in {args.def_file}")

    print(f"{'region':14s} {'area um2':>9s} {'cells um2':>10s} {'density':>8s}")
    for name, boxes in regions.items():
        free = sum((box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, macro) for macro in macros)
                   for box in boxes)
        used = sum(area for x, y, area in cells
                   if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes))
        print(f"{name:14s} {free:9.1f} {used:10.1f} {used / free:8.3f}")


if __name__ == "__main__":
    main()
