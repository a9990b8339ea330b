import argparse
import re
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("lane[0]", "#1f5fbf"),
    ("lane[1]", "#e8731a"),
    ("lane[2]", "#2e9e3e"),
    ("lane[3]", "#c8202c"),
    ("u_merge", "#8d5cc4"),
    ("u_packer", "#8b5a2b"),
    ("u_buffer", "#ee82c8"),
    ("u_drain", "#17b8c8"),
    ("u_regs", "#b8b820"),
    ("u_timestamp", "#202060"),
]
NO_UNIT = ("no unit", "#b4b4b4")
ROUTED_LAYERS = [("M5", "#2060e0"), ("M6", "#e02828"), ("M7", "#20a040")]
CELL_COLOUR = "#a0a0a0"
SRAM_COLOUR = "#000000"
PIN_COLOUR = "#000000"
BACKGROUND = "#ffffff"

# Cells that synthesis made while flattening carry no hierarchy in their names.
SYNTHESIS_NAME = re.compile(r"_\d+_")

# Nets with more loads than this (clocks, resets, scan enable) tie units together and
# would spread one unit over others, so they are left out of the connection vote.
VOTE_FANOUT_LIMIT = 32

# PROPERTY KEYS
INSTANCE_NAME = 1
PIN_NAME = 1
NET_NAME = 2

# SIZES IN MICRONS
MARGIN = 6.0
PIN_LENGTH = 1.5
PIN_WIDTH = 0.3
PIN_TEXT = 2.0
PIN_LABEL_GAP = 8.0
LEGEND_GAP = 14.0
LEGEND_TEXT = 2.6
LEGEND_PITCH = 4.0

# CONGESTION PICTURE
TILE = 2.7                      # um, ten rows
MARKER_GROWTH = 0.7             # um on each side of an overflow edge
UNIT_TEXT = 2.0
MARKER_TEXT = 1.6
TITLE_TEXT = 3.2
DENSITY_LEVELS = 10
UNIT_COLOUR = "#1a3a8a"
HALO_COLOUR = "#606060"
SRAM_FILL = "#383838"
OVERFLOW_COLOURS = {"horizontal": "#2060e0", "vertical": "#20a040"}

# KLayout's stroke font 2 has lower case letters. The character width, as a share of the
# text height, is a generous estimate that sizes the canvas for the legend.
TEXT_FONT = 2
CHARACTER_WIDTH = 0.9


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kind", choices=("placed", "routed", "congestion"), required=True)
    parser.add_argument("--report", help="congestion report of global routing")
    parser.add_argument("--regions", help="unit regions, one box a line")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--names-only", action="store_true",
                        help="colour cells by their names alone, without the connection vote")
    arguments = parser.parse_args()
    if arguments.kind == "congestion" and not (arguments.report and arguments.regions):
        parser.error("--kind congestion needs --report and --regions")
    return arguments


# LEF CLASSES
def read_macro_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0:1] == ["CLASS"] and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words == ["END", macro]:
                macro = None
    return classes


# LAYOUT FROM DEF
def read_layout(def_file, lef_files):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.special_routing_suffix = ".SPNET"
    config.instance_property_name = INSTANCE_NAME
    config.pin_property_name = PIN_NAME
    config.net_property_name = NET_NAME
    layout = db.Layout()
    layout.read(def_file, options)
    return layout, config.cell_outline_layer


# The reader can put several purposes of one LEF layer on one layer, named for example
# "M5.SPNET;M5", so a layer is found by any of its names.
def layer_index(layout, name):
    for index in layout.layer_indexes():
        if name in layout.get_info(index).name.split(";"):
            return index
    return None


def collect_cells(layout, outline_name, classes):
    outline = layer_index(layout, outline_name)
    top = layout.top_cell()
    cells = []
    for instance in top.each_inst():
        master = instance.cell
        if master.name not in classes:
            continue
        box = master.bbox_per_layer(outline).transformed(instance.trans)
        name = str(instance.property(INSTANCE_NAME) or "")
        cells.append((name.replace("\\", ""), master.name, box))
    return cells


def collect_pins(layout, def_text):
    supplies = set()
    for statement in def_section(def_text, "PINS").split(";"):
        if re.search(r"\+ USE (POWER|GROUND)\b", statement):
            supplies.add(statement.split()[1])
    top = layout.top_cell()
    pins = []
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                name = str(shape.property(PIN_NAME))
                if name not in supplies:
                    pins.append((name, shape.bbox()))
    return pins


def def_section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    return text[start.end():text.index(f"END {name}", start.end())]


# UNITS BY NAME AND CONNECTION
def read_net_members(def_text):
    members = []
    for statement in def_section(def_text, "NETS").split(";"):
        head = statement.split(" + ")[0]
        pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head)
        members.append([name.replace("\\", "") for name in pins if name != "PIN"])
    return members


def unit_of_name(name, unit_names):
    first = name.split(".", 1)[0]
    return first if "." in name and first in unit_names else None


def assign_units(cells, def_text, names_only):
    unit_names = [name for name, _ in UNITS]
    unit = {}
    unknown = set()
    for name, _, _ in cells:
        unit[name] = unit_of_name(name, unit_names)
        if unit[name] is None and SYNTHESIS_NAME.fullmatch(name):
            unknown.add(name)
    by_name = len(cells) - len(unknown)
    if names_only:
        return unit, by_name, 0

    neighbours = defaultdict(list)
    for members in read_net_members(def_text):
        if 2 <= len(members) <= VOTE_FANOUT_LIMIT + 1:
            for name in members:
                neighbours[name] += [other for other in members if other != name]

    # Each round reads only the units decided before it, so a cell takes the unit of its
    # nearest named cells.
    rank = {name: position for position, name in enumerate(unit_names)}
    by_vote = 0
    while unknown:
        decided = {}
        for name in unknown:
            votes = Counter(unit[other] for other in neighbours[name] if unit.get(other))
            if votes:
                decided[name] = min(votes, key=lambda choice: (-votes[choice], rank[choice]))
        if not decided:
            break
        unit.update(decided)
        unknown -= decided.keys()
        by_vote += len(decided)
    return unit, by_name, by_vote


# PICTURE LAYOUT
class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = []

    def layer(self, name, colour, filled=True, frame_width=1, frame_colour=None):
        number = len(self.layers) + 1
        index = self.layout.layer(db.LayerInfo(number, 0, name))
        self.layers.append((number, colour, filled, frame_width, frame_colour or colour))
        return index

    def add(self, index, shape):
        self.top.shapes(index).insert(shape)

    def add_text(self, index, text, x, y, height, halign, valign):
        label = db.DText(text, db.DTrans(x, y), height, TEXT_FONT)
        label.halign = halign
        label.valign = valign
        self.add(index, label)

    def save(self, path, width, box):
        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("text-font", str(TEXT_FONT))
        view.set_config("text-lazy-rendering", "false")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, colour, filled, frame_width, frame_colour in self.layers:
            properties = lay.LayerProperties()
            properties.source = f"{number}/0@1"
            properties.frame_color = int(frame_colour[1:], 16)
            properties.fill_color = int(colour[1:], 16)
            properties.dither_pattern = 0 if filled else 1
            properties.width = frame_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 1, 0, box, False)
        return height


def nearest_edge(point, die):
    distances = {
        "bottom": point.y - die.bottom, "top": die.top - point.y,
        "left": point.x - die.left, "right": die.right - point.x,
    }
    return min(distances, key=distances.get)


def pin_marker(pin, die):
    centre = pin.center()
    length = int(PIN_LENGTH * 1000)
    half = int(PIN_WIDTH * 500)
    edge = nearest_edge(centre, die)
    if edge == "bottom":
        return db.Box(centre.x - half, die.bottom - length, centre.x + half, die.bottom)
    if edge == "top":
        return db.Box(centre.x - half, die.top, centre.x + half, die.top + length)
    if edge == "left":
        return db.Box(die.left - length, centre.y - half, die.left, centre.y + half)
    return db.Box(die.right, centre.y - half, die.right + length, centre.y + half)


# PIN GROUP LABELS
def pin_groups(pins, die):
    groups = defaultdict(list)
    for name, box in pins:
        groups[(nearest_edge(box.center(), die), name.split("_")[0])].append((name, box.center()))
    merged = []
    for (edge, word), members in groups.items():
        along = [point.x if edge in ("top", "bottom") else point.y for _, point in members]
        buses = {re.sub(r"\[\d+\]$", "", name) for name, _ in members}
        merged.append([edge, min(along), max(along), buses.pop() if len(buses) == 1 else word])
    merged.sort()

    # Groups closer than a label gap share one label, so short clock groups do not overlap.
    labels_out = []
    for edge, low, high, name in merged:
        previous = labels_out[-1] if labels_out else None
        if previous and previous[0] == edge and low - previous[2] < PIN_LABEL_GAP * 1000:
            previous[2] = max(previous[2], high)
            previous[3] += " " + name
        else:
            labels_out.append([edge, low, high, name])
    return labels_out


def add_pin_labels(picture, index, pins, die):
    offset = (PIN_LENGTH + 0.6) * 1000
    for edge, low, high, name in pin_groups(pins, die):
        middle = (low + high) / 2
        if edge == "bottom":
            x, y, halign, valign = middle, die.bottom - offset, db.HAlign.HAlignCenter, db.VAlign.VAlignTop
        elif edge == "top":
            x, y, halign, valign = middle, die.top + offset, db.HAlign.HAlignCenter, db.VAlign.VAlignBottom
        elif edge == "left":
            x, y, halign, valign = die.left - offset, middle, db.HAlign.HAlignRight, db.VAlign.VAlignCenter
        else:
            x, y, halign, valign = die.right + offset, middle, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter
        picture.add_text(index, name, x / 1000, y / 1000, PIN_TEXT, halign, valign)


def add_legend(picture, text, entries, die):
    x = die.right / 1000 + LEGEND_GAP
    y = die.top / 1000 - LEGEND_TEXT
    for label, index in entries:
        if index is None:
            picture.add_text(text, label, x, y + LEGEND_TEXT / 2, LEGEND_TEXT,
                             db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
            y -= LEGEND_PITCH
            continue
        picture.add(index, db.DBox(x, y, x + LEGEND_TEXT, y + LEGEND_TEXT))
        picture.add_text(text, label, x + 1.6 * LEGEND_TEXT, y + LEGEND_TEXT / 2, LEGEND_TEXT,
                         db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
        y -= LEGEND_PITCH
    return x + 1.6 * LEGEND_TEXT + CHARACTER_WIDTH * LEGEND_TEXT * max(len(label) for label, _ in entries)


# CONGESTION REPORT
REPORT_LINES = [
    ("type", re.compile(r"violation type: (Horizontal|Vertical) congestion")),
    ("srcs", re.compile(r"srcs:.*")),
    ("comment", re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)")),
    ("bbox", re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer \S+")),
]


def read_overflow(path):
    edges = []
    block = None

    def finish(block):
        if block is None:
            return
        missing = [field for field in ("comment", "bbox") if field not in block]
        if missing:
            sys.exit(f"PICTURE: {path}:{block['line']}: overflow edge without {' or '.join(missing)}")
        capacity, usage, _ = (int(value) for value in block["comment"])
        edges.append((block["type"], capacity, usage, db.DBox(*(float(value) for value in block["bbox"]))))

    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        for field, pattern in REPORT_LINES:
            match = pattern.fullmatch(line.strip())
            if match:
                break
        else:
            sys.exit(f"PICTURE: {path}:{number}: unreadable line: {line.strip()[:80]}")
        if field == "type":
            finish(block)
            block = {"type": match.group(1).lower(), "line": number}
        elif block is None or field in block:
            sys.exit(f"PICTURE: {path}:{number}: {field} line out of place")
        else:
            block[field] = match.groups()
    finish(block)
    return edges


def read_regions(path):
    regions = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words or words[0] == "bound":
            continue
        try:
            if len(words) != 5:
                raise ValueError
            regions.append((words[0], db.DBox(*(float(word) for word in words[1:]))))
        except ValueError:
            sys.exit(f"PICTURE: {path}:{number}: expected unit x0 y0 x1 y1")
    return regions


# ROWS AND HALOS FROM DEF
def read_rows(def_text):
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+ ;", def_text, re.M)
    heights = sorted({int(y) for _, y, _, _ in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    region = db.Region()
    for x, y, count, step in rows:
        region.insert(db.Box(int(x), int(y), int(x) + int(count) * int(step), int(y) + pitch))
    return region.merged()


def read_halos(def_text):
    halos = {}
    for statement in def_section(def_text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) .*\+ HALO (\d+) (\d+) (\d+) (\d+)", statement, re.S)
        if match:
            halos[match.group(1).replace("\\", "")] = [int(value) for value in match.groups()[1:]]
    return halos


def density_colour(level):
    value = level / DENSITY_LEVELS
    green = 255 if value <= 0.5 else round(255 * (1 - value) / 0.5)
    blue = round(255 * max(0.0, 1 - value / 0.5))
    return f"#ff{green:02x}{blue:02x}"


def add_region_label(picture, index, name, box):
    width = CHARACTER_WIDTH * UNIT_TEXT * len(name)
    if width + 1.0 <= box.width() or box.height() < box.width():
        label = db.DText(name, db.DTrans(box.left + 0.5, box.top - 0.5), UNIT_TEXT, TEXT_FONT)
        label.halign = db.HAlign.HAlignLeft
        label.valign = db.VAlign.VAlignTop
    else:
        place = db.DTrans(db.DTrans.R90, db.DVector(box.left + 0.5 + UNIT_TEXT, box.top - 0.5))
        label = db.DText(name, place, UNIT_TEXT, TEXT_FONT)
        label.halign = db.HAlign.HAlignRight
        label.valign = db.VAlign.VAlignBottom
    picture.add(index, label)


def congestion_picture(arguments, classes, def_text, die, cells, started):
    edges = read_overflow(arguments.report)
    regions = read_regions(arguments.regions)
    standard = [cell for cell in cells if classes[cell[1]].startswith("CORE")
                and classes[cell[1]] != "CORE SPACER"]
    srams = [cell for cell in cells if classes[cell[1]].startswith("BLOCK")]
    halos = read_halos(def_text)
    stage = arguments.def_file.rsplit("/", 1)[-1].removesuffix(".def")

    picture = Picture()
    text_layer = picture.layer("text", BACKGROUND)

    # DENSITY TILES
    # Every tile counts the area of the cells whose centre lies in it, over its own area in
    # the rows outside the SRAM halos. Level 0 is left undrawn.
    blocked = db.Region()
    for name, _, box in srams:
        left, bottom, right, top = halos.get(name, (0, 0, 0, 0))
        blocked.insert(db.Box(box.left - left, box.bottom - bottom, box.right + right, box.top + top))
    blocked.merge()
    free = read_rows(def_text) - blocked
    core = free.bbox()
    step = round(TILE * 1000)
    area = defaultdict(int)
    for _, _, box in standard:
        centre = box.center()
        area[((centre.x - core.left) // step, (centre.y - core.bottom) // step)] += box.area()
    level_layers = [picture.layer("density 0", BACKGROUND, frame_colour="#c0c0c0")]
    for level in range(1, DENSITY_LEVELS + 1):
        level_layers.append(picture.layer(f"density {level}", density_colour(level)))
    tiles = 0
    peak = 0.0
    for column in range((core.width() + step - 1) // step):
        for row in range((core.height() + step - 1) // step):
            tile = db.Box(core.left + column * step, core.bottom + row * step,
                          core.left + (column + 1) * step, core.bottom + (row + 1) * step)
            piece = free & db.Region(tile)
            room = piece.area()
            if not room:
                continue
            density = area[(column, row)] / room
            tiles += 1
            peak = max(peak, density)
            level = min(DENSITY_LEVELS, round(density * DENSITY_LEVELS))
            if level:
                for polygon in piece.each():
                    picture.add(level_layers[level], polygon)

    # DIE, HALOS AND SRAMS
    die_layer = picture.layer("die", "#000000", filled=False, frame_width=2)
    picture.add(die_layer, die)
    halo_layer = picture.layer("halo", HALO_COLOUR, filled=False)
    for polygon in blocked.each():
        picture.add(halo_layer, polygon)
    sram_layer = picture.layer("SRAM", SRAM_FILL, frame_colour="#000000")
    for _, _, box in srams:
        picture.add(sram_layer, box)

    # UNIT REGIONS
    unit_layer = picture.layer("unit", UNIT_COLOUR, filled=False, frame_width=2)
    label_layer = picture.layer("labels", "#000000")
    for name, box in regions:
        picture.add(unit_layer, box)
        add_region_label(picture, label_layer, name, box)

    # OVERFLOW EDGES
    edge_layers = {direction: picture.layer(direction, colour, frame_width=2, frame_colour="#000000")
                   for direction, colour in OVERFLOW_COLOURS.items()}
    for direction, capacity, usage, box in edges:
        marker = box.enlarged(MARKER_GROWTH, MARKER_GROWTH)
        picture.add(edge_layers[direction], marker)
        picture.add_text(label_layer, f"{usage}/{capacity}", marker.right + 0.4, marker.center().y,
                         MARKER_TEXT, db.HAlign.HAlignLeft, db.VAlign.VAlignCenter)
    counts = Counter(direction for direction, _, _, _ in edges)

    # LEGEND AND TITLE
    legend = [("cell density", None)]
    for level in range(DENSITY_LEVELS, -1, -1):
        legend.append((f"{level / DENSITY_LEVELS:.1f}", level_layers[level]))
    legend.append(("overflow edges", None))
    for direction in OVERFLOW_COLOURS:
        legend.append((f"{direction} {counts[direction]}", edge_layers[direction]))
    legend += [("", None), ("SRAM", sram_layer), ("halo", halo_layer), ("unit region", unit_layer)]
    right = add_legend(picture, text_layer, legend, die)
    title = f"{stage}, {len(edges)} overflow edges"
    picture.add_text(text_layer, title, die.left / 1000, die.top / 1000 + 1.5, TITLE_TEXT,
                     db.HAlign.HAlignLeft, db.VAlign.VAlignBottom)

    print(f"PICTURE: {len(standard)} cells, {len(srams)} SRAMs, {len(halos)} halos, {len(regions)} unit regions")
    print(f"PICTURE: {tiles} tiles of {TILE} um, peak density {peak:.2f}")
    print(f"PICTURE: {len(edges)} overflow edges, {counts['horizontal']} horizontal, {counts['vertical']} vertical")
    top = die.top / 1000 + 1.5 + 1.5 * TITLE_TEXT
    box = db.DBox(-MARGIN, -MARGIN, right + MARGIN, top + MARGIN)
    height = picture.save(arguments.out, arguments.width, box)
    print(f"PICTURE: {arguments.out} {arguments.width} x {height} in {time.time() - started:.1f} s")


def main():
    arguments = parse_arguments()
    started = time.time()
    routed = arguments.kind == "routed"
    classes = read_macro_classes(arguments.lef)
    def_text = open(arguments.def_file).read()
    layout, outline_name = read_layout(arguments.def_file, arguments.lef)
    die = layout.top_cell().bbox_per_layer(layer_index(layout, outline_name))
    cells = collect_cells(layout, outline_name, classes)
    if not cells:
        sys.exit(f"PICTURE: no cells of the given LEF files in {arguments.def_file}")
    if arguments.kind == "congestion":
        congestion_picture(arguments, classes, def_text, die, cells, started)
        return

    picture = Picture()

    # The text layer is drawn in the background colour, which hides the origin dot of
    # every text, while the text itself takes the view's own text colour.
    text_layer = picture.layer("text", BACKGROUND)
    die_layer = picture.layer("die", "#000000", filled=False)
    picture.add(die_layer, die)
    legend = []

    # CELLS
    standard = [cell for cell in cells if classes[cell[1]].startswith("CORE")
                and classes[cell[1]] != "CORE SPACER"]
    srams = [cell for cell in cells if classes[cell[1]].startswith("BLOCK")]
    if routed:
        cell_layer = picture.layer("cells", CELL_COLOUR)
        for _, _, box in standard:
            picture.add(cell_layer, box)
        legend.append(("cells", cell_layer))
    else:
        unit, by_name, by_vote = assign_units(standard, def_text, arguments.names_only)
        counts = Counter(unit[name] for name, _, _ in standard)
        unit_layers = {}
        for name, colour in [NO_UNIT] + UNITS:
            unit_layers[name] = picture.layer(name, colour)
        for name, _, box in standard:
            picture.add(unit_layers[unit[name] or NO_UNIT[0]], box)
        for name, _ in UNITS + [NO_UNIT]:
            key = None if name == NO_UNIT[0] else name
            legend.append((f"{name} {counts[key]}", unit_layers[name]))
        print(f"PICTURE: {len(standard)} cells, {by_name} by name, {by_vote} by connection, "
              f"{counts[None]} of no unit")
        for name, _ in UNITS:
            print(f"PICTURE: {name} {counts[name]}")
        missing = [name for name, _ in UNITS if counts[name] == 0]
        if missing:
            sys.exit(f"PICTURE: no cells of {' '.join(missing)} in {arguments.def_file}")

    # SIGNAL WIRES
    if routed:
        supplies = set(re.findall(r"^\s*- (\S+)", def_section(def_text, "SPECIALNETS"), re.M))
        wires = 0
        for name, colour in ROUTED_LAYERS:
            source = layer_index(layout, name)
            target = picture.layer(name, colour)
            if source is not None:
                for shape in layout.top_cell().shapes(source).each():
                    if shape.property(NET_NAME) not in supplies:
                        picture.add(target, shape.polygon)
                        wires += 1
            legend.append((name, target))
        print(f"PICTURE: {len(standard)} cells, {len(srams)} SRAMs, {wires} signal wires on M5 to M7")
        if not wires:
            sys.exit(f"PICTURE: no signal wires on M5 to M7 in {arguments.def_file}")

    # SRAMS AND PINS
    sram_layer = picture.layer("SRAM", SRAM_COLOUR, filled=False, frame_width=3)
    for _, _, box in srams:
        picture.add(sram_layer, box)
    legend.append(("SRAM", sram_layer))
    pin_layer = picture.layer("pins", PIN_COLOUR)
    pins = collect_pins(layout, def_text)
    for _, box in pins:
        picture.add(pin_layer, pin_marker(box, die))
    add_pin_labels(picture, text_layer, pins, die)
    legend.append(("pins", pin_layer))

    # IMAGE
    right = add_legend(picture, text_layer, legend, die)
    box = db.DBox(-2 * MARGIN, -MARGIN, right + MARGIN, die.top / 1000 + MARGIN)
    height = picture.save(arguments.out, arguments.width, box)
    print(f"PICTURE: {arguments.out} {arguments.width} x {height} in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
