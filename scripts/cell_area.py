#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter
from decimal import Decimal

TOLERANCE_UM2 = 0.01

# NAMES OF CELLS THAT THE LAYOUT ADDS
# Only instances that are not in the synthesized netlist are matched against these.
ADDED_CELLS = [
    ("clock", ["clkbuf_*", "clkload*", "*_sram_trunk", "*_rclk_buffer", "*_wclk_buffer", "*_icg_buffer",
               "staging_clock_delay*", "*_root_buffer"]),
    ("hold", ["hold*", "eco_hold_*"]),
    ("scan", ["scan_lockup_*", "scan_en_buffer_*", "scan_out_gate_*", "scan_out_mode_buffer", "*_q_inv"]),
    ("repair", ["rebuffer*", "remap*", "load_slew*", "input*", "output*", "split*", "wire*", "max_cap*",
                "max_length*", "place*"]),
]

# A cell that repair resizes keeps its function, so a netlist name on a layout cell of another
# function means that the netlist is not the one that the layout was built from.
DRIVE = re.compile(r"x(p?\d+)(p\d+)?[a-z]*_ASAP7_75t_[A-Z]+$")

# The flow swaps every DFFHQN of the netlist to the SDFH of the same drive and flavour.
SCAN_SWAP = (re.compile(r"^DFFHQN?(x\d)_(ASAP7_75t_[A-Z]+)$"), r"SDFH\1_\2")

ROWS = [
    ("synthesized", "Synthesized logic, as synthesized"),
    ("scan_swap", "Scan swap of synthesized flops"),
    ("resized", "Resizing of synthesized cells in the layout"),
    ("foreign", "Netlist names on cells of another function"),
    ("clock", "Clock tree cells"),
    ("hold", "Hold cells"),
    ("repair", "Repair and port buffers"),
    ("scan", "Scan cells added by the layout"),
    ("tie", "Tie cells"),
    ("spare", "Spare cells"),
    ("tap", "Tap and end cells"),
    ("other", None),
    ("without_taps", "Standard cells without taps"),
    ("total", "Standard cells"),
    ("macro", "SRAM macros, not in the total"),
    ("filler", "Fillers and decaps, not in the total"),
    ("missing", "Netlist cells not in the layout, as synthesized"),
]


def fail(message):
    print(f"cell_area: {message}", file=sys.stderr)
    sys.exit(1)


def read_file(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LEF SIZES
# Areas are kept in square nanometres as integers, so that sums over 200,000 cells stay exact.
def read_lefs(paths):
    cells = {}
    for path in paths:
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", read_file(path), re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if not size:
                fail(f"{path}: MACRO {name} has no SIZE")
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            width, height = (round(Decimal(value) * 1000) for value in size.groups())
            cells[name] = {"area": width * height, "class": kind.group(1).split() if kind else []}
    if not cells:
        fail("no MACRO in the LEF files")
    return cells


# DEF COMPONENTS
def read_def(path):
    text = read_file(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        fields = statement.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            fail(f"{path}: unparsed component: {' '.join(fields)[:120]}")
        name = fields[1].replace("\\", "")
        if name in components:
            fail(f"{path}: component {name} twice")
        components[name] = fields[2]
    if len(components) != int(section.group(1)):
        fail(f"{path}: COMPONENTS {section.group(1)} announced, {len(components)} read")
    return components


# NETLIST INSTANCES
def read_netlist(path):
    text = read_file(path)
    modules = re.findall(r"^\s*module\s+([\w$]+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, a flat netlist has one")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        master, name = match.groups()
        if master in keywords:
            continue
        instances[name.lstrip("\\")] = master
    if not instances:
        fail(f"{path}: no cell instances")
    return instances


def other_prefix(name):
    return re.sub(r"\d+", "N", re.split(r"[.\[]", name)[0])


def classify(name, master, cells, netlist):
    if master.startswith(("FILLER", "DECAP")):
        return "filler", master.split("_")[0]
    if cells[master]["class"][:1] == ["BLOCK"]:
        return "macro", master
    if master.startswith("TAPCELL"):
        return "tap", master
    if name.startswith("spare_"):
        return "spare", "spare_*"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie", master
    if name in netlist:
        return "synthesized", ""
    for kind, patterns in ADDED_CELLS:
        for pattern in patterns:
            if fnmatch.fnmatchcase(name, pattern):
                return kind, pattern
    return "other", other_prefix(name)


# ONE LAYOUT
def survey(def_path, netlist_path, cells):
    components = read_def(def_path)
    netlist = read_netlist(netlist_path)
    for name, master in sorted(netlist.items()):
        if master not in cells:
            fail(f"{netlist_path}: no LEF view of {master} ({name})")

    areas = Counter()
    counts = Counter()
    prefixes = Counter()
    everything = 0
    for name, master in components.items():
        if master not in cells:
            fail(f"{def_path}: no LEF view of {master} ({name})")
        final = cells[master]["area"]
        everything += final
        kind, prefix = classify(name, master, cells, netlist)
        if kind != "synthesized":
            key = ("other", prefix) if kind == "other" else kind
            areas[key] += final
            counts[key] += 1
            prefixes[kind, prefix] += 1
            continue

        pattern, replacement = SCAN_SWAP
        scan_flop = pattern.match(netlist[name]) and master.startswith("SDFH")
        if not scan_flop and DRIVE.sub("", master) != DRIVE.sub("", netlist[name]):
            areas["foreign"] += final
            counts["foreign"] += 1
            prefixes["foreign", other_prefix(name)] += 1
            continue
        synthesized = cells[netlist[name]]["area"]
        areas["synthesized"] += synthesized
        counts["synthesized"] += 1
        swapped = synthesized
        if scan_flop:
            twin = pattern.sub(replacement, netlist[name])
            swapped = cells[twin]["area"] if twin in cells else final
            areas["scan_swap"] += swapped - synthesized
            counts["scan_swap"] += 1
        if final != swapped:
            areas["resized"] += final - swapped
            counts["resized"] += 1

    for name in netlist.keys() - components.keys():
        areas["missing"] += cells[netlist[name]]["area"]
        counts["missing"] += 1
        prefixes["missing", other_prefix(name)] += 1

    # TOTALS
    standard = [key for key in areas if key not in ("macro", "filler", "missing", "resized", "scan_swap")]
    areas["total"] = sum(areas[key] for key in standard) + areas["resized"] + areas["scan_swap"]
    counts["total"] = sum(counts[key] for key in standard)
    areas["without_taps"] = areas["total"] - areas["tap"]
    counts["without_taps"] = counts["total"] - counts["tap"]
    classes = areas["total"] + areas["macro"] + areas["filler"]
    counted = counts["total"] + counts["macro"] + counts["filler"]
    if abs(classes - everything) > TOLERANCE_UM2 * 1e6 or counted != len(components):
        fail(f"{def_path}: classes add up to {classes / 1e6:.4f} um2 in {counted} cells, "
             f"the components to {everything / 1e6:.4f} um2 in {len(components)}")
    return {"areas": areas, "counts": counts, "prefixes": prefixes}


# TABLES
def table_rows(layouts):
    others = sorted({key[1] for layout in layouts for key in layout["areas"] if isinstance(key, tuple)})
    rows = []
    for key, title in ROWS:
        if key == "foreign" and not any(layout["counts"][key] for layout in layouts):
            continue
        keys = [("other", prefix) for prefix in others] if key == "other" else [key]
        for item in keys:
            text = f"Other, {item[1]}" if key == "other" else title
            rows.append((text, [(layout["counts"][item], layout["areas"][item] / 1e6) for layout in layouts]))
    return rows


def print_tsv(labels, rows):
    print("\t".join(["class"] + [f"{label} cells\t{label} um2" for label in labels]))
    for text, values in rows:
        print("\t".join([text] + [f"{count}\t{area:.2f}" for count, area in values]))


def print_rst(labels, rows):
    header = ["Class"] + [f"{label} {unit}" for label in labels for unit in ("cells", "um2")]
    lines = [[text] + [figure for count, area in values for figure in (f"{count:,}", f"{area:,.2f}")]
             for text, values in rows]
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(fields):
        return "  ".join(field.ljust(width) if column == 0 else field.rjust(width)
                         for column, (field, width) in enumerate(zip(fields, widths))).rstrip()

    print("\n".join([rule, line(header), rule] + [line(fields) for fields in lines] + [rule]))


def print_prefixes(labels, layouts):
    print("layout\tclass\tprefix\tcells")
    for label, layout in zip(labels, layouts):
        for (kind, prefix), count in sorted(layout["prefixes"].items()):
            print(f"{label}\t{kind}\t{prefix}\t{count}")


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area of a layout by class of cell.")
    parser.add_argument("--def", dest="layout", metavar="FILE", required=True)
    parser.add_argument("--netlist", metavar="FILE", required=True)
    parser.add_argument("--label", default="layout")
    parser.add_argument("--def2", dest="layout2", metavar="FILE")
    parser.add_argument("--netlist2", metavar="FILE")
    parser.add_argument("--label2", default="layout 2")
    parser.add_argument("--lef", action="append", metavar="FILE", required=True)
    parser.add_argument("--rst", action="store_true", help="an RST simple table instead of TSV")
    parser.add_argument("--prefixes", action="store_true", help="also list the cells of each class by name pattern")
    args = parser.parse_args()
    if bool(args.layout2) != bool(args.netlist2):
        parser.error("--def2 and --netlist2 go together")

    cells = read_lefs(args.lef)
    labels = [args.label]
    layouts = [survey(args.layout, args.netlist, cells)]
    if args.layout2:
        labels.append(args.label2)
        layouts.append(survey(args.layout2, args.netlist2, cells))

    rows = table_rows(layouts)
    if args.rst:
        print_rst(labels, rows)
    else:
        print_tsv(labels, rows)
    if args.prefixes:
        print()
        print_prefixes(labels, layouts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
