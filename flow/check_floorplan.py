#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# PORT EDGES
EDGE_RULES = [
    ("simd*", "bottom"), ("sclk", "bottom"), ("sclk_rst_n", "bottom"),
    ("axi_*", "top"), ("ts_gray*", "top"), ("tclk", "top"), ("fclk", "top"), ("fclk_rst_n", "top"),
    ("apb_*", "right"), ("pclk", "right"), ("pclk_rst_n", "right"),
    ("scan_*", "left"),
]
VERTICAL_LAYERS = {"M1", "M3", "M5", "M7", "M9"}
HIGHEST_SIGNAL_LAYER = 7
ORIENTATION = {"lo": "FN", "hi": "N"}   # MY and R0: both pin edges face the bank channel
PASS_THROUGH = ("BUF", "INV", "HB")
GATE = "AND2"

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def is_spare(name):
    return name.startswith("spare_")


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


# SETTINGS
# A grade's own file follows the common one and overrides it.
def read_settings(paths):
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(.+)$", line)
            if match:
                value = re.sub(r"\s*;#.*$", "", match.group(2)).strip()
                settings[match.group(1)] = value.strip("{}")
    return settings


# LEF
def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
            elif name and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                cells[name]["outputs"].add(pin)
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


# DEF
def sections(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = [int(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / dbu, y / dbu, (x + count_x * step_x) / dbu, y / dbu))
    design["rows"] = rows
    design["components"] = {}
    for item in sections(text, "COMPONENTS"):
        words = item.split()
        component = {"master": words[2], "location": None, "orient": None, "halo": None}
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        if place:
            component["location"] = (int(place.group(2)) / dbu, int(place.group(3)) / dbu)
            component["orient"] = place.group(4)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", item)
        if halo:
            component["halo"] = [int(v) / dbu for v in halo.groups()]
        design["components"][words[1]] = component
    design["pins"] = {}
    for item in sections(text, "PINS"):
        words = item.split()
        layer = re.search(r"\+ LAYER (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "direction": direction.group(1) if direction else None,
            "location": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
        }
    design["nets"] = {}
    design["routed_layers"] = set()
    for item in sections(text, "NETS"):
        name = item.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        design["routed_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    return design


def core_box(rows):
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[2] for r in rows), max(r[3] for r in rows))


def component_box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def row_pitch(rows):
    heights = sorted({r[1] for r in rows})
    return min((b - a for a, b in zip(heights, heights[1:])), default=0.27)


# FROZEN OUTLINE
# Die and core must be exactly the figures in the settings, to the database unit.
def check_outline(design, settings, label):
    width = float(settings["die_width"])
    height = float(settings["die_height"])
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    tolerance = 0.5 / design["dbu"]
    expected = {"die": (0.0, 0.0, width, height),
                "core": (margin_x, margin_y, width - margin_x, height - margin_y)}
    left, bottom, right, top = core_box(design["rows"])
    built = {"die": tuple(design["die"]), "core": (left, bottom, right, top + row_pitch(design["rows"]))}
    for name in ("die", "core"):
        if any(abs(a - b) > tolerance for a, b in zip(built[name], expected[name])):
            fail("%s %s is (%s), not the frozen (%s)" % (
                label, name, " ".join("%.3f" % v for v in built[name]),
                " ".join("%.3f" % v for v in expected[name])))
    print("%s outline: die %.3f x %.3f um, core at (%.3f %.3f), frozen at die %.3f x %.3f um, core at (%.3f %.3f)" % (
        label, built["die"][2] - built["die"][0], built["die"][3] - built["die"][1], built["core"][0], built["core"][1],
        width, height, margin_x, margin_y))


# FLOORPLAN
def check_floorplan(floorplan, cells, settings):
    check_outline(floorplan, settings, "floorplan")
    left, bottom, right, top = core_box(floorplan["rows"])
    top += row_pitch(floorplan["rows"])
    core_area = (right - left) * (top - bottom)
    areas = {name: cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1]
             for name, c in floorplan["components"].items() if "WELLTAP" not in cells[c["master"]]["class"]}
    used = sum(area for name, area in areas.items() if not is_spare(name))
    spare_area = sum(area for name, area in areas.items() if is_spare(name))
    utilization = 100.0 * used / core_area
    target = 100.0 * float(settings["core_utilization"])
    print("utilization at floorplan %.2f %% (target %.1f +/- 1)" % (utilization, target))
    print("spare cells at floorplan %d, %.1f um2, not in the utilization" % (
        sum(is_spare(name) for name in areas), spare_area))
    if abs(utilization - target) > 1.0:
        fail("utilization %.2f %% is off %.1f %%" % (utilization, target))
    for label, box in (("core", (left, bottom, right, top)), ("die", floorplan["die"])):
        aspect = (box[2] - box[0]) / (box[3] - box[1])
        print("%s %.3f x %.3f um, aspect %.3f" % (label, box[2] - box[0], box[3] - box[1], aspect))
        if abs(aspect - 1.5) > 0.02:
            fail("%s aspect ratio %.3f is not 1.5" % (label, aspect))
    return (left, bottom, right, top)


# PINS
def check_pins(placed):
    x0, y0, x1, y1 = placed["die"]
    simd_x = defaultdict(list)
    for name, pin in sorted(placed["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        expected = next((edge for pattern, edge in EDGE_RULES if fnmatch.fnmatchcase(name, pattern)), None)
        if expected is None:
            fail("port %s has no edge rule" % name)
            continue
        if pin["location"] is None:
            fail("port %s is not placed" % name)
            continue
        x, y = pin["location"]
        distances = {"left": x - x0, "right": x1 - x, "bottom": y - y0, "top": y1 - y}
        edge = min(distances, key=distances.get)
        if edge != expected:
            fail("port %s is on the %s edge, not the %s" % (name, edge, expected))
        vertical = edge in ("top", "bottom")
        if layer_number(pin["layer"]) > HIGHEST_SIGNAL_LAYER or (pin["layer"] in VERTICAL_LAYERS) != vertical:
            fail("port %s is on layer %s, which does not suit the %s edge" % (name, pin["layer"], edge))
        match = re.match(r"simd(\d)_", name)
        if match:
            simd_x[int(match.group(1))].append(x)
    for simd in range(3):
        if simd_x[simd] and simd_x[simd + 1] and max(simd_x[simd]) >= min(simd_x[simd + 1]):
            fail("SIMD %d ports reach past SIMD %d ports" % (simd, simd + 1))
    print("ports checked: %d" % len(placed["pins"]))


# MACROS
def check_macros(placed, cells, settings, core):
    master = settings["macro_master"]
    halo = float(settings["macro_halo"])
    macros = {name: c for name, c in placed["components"].items() if c["master"] == master}
    if len(macros) != 8:
        fail("%d %s macros, not 8" % (len(macros), master))
    boxes = {}
    banks = defaultdict(dict)
    for name, macro in sorted(macros.items()):
        if macro["location"] is None:
            fail("macro %s is not placed" % name)
            continue
        boxes[name] = component_box(macro, cells)
        bank = re.search(r"bank\D*(\d+)", name)
        index = re.search(r"half\D*([01])", name)
        half = ("lo", "hi")[int(index.group(1))] if index else None
        if half is None and re.search(r"(lo|hi)", name):
            half = re.search(r"(lo|hi)", name).group(1)
        if not bank or not half:
            fail("macro %s names no bank or half" % name)
            continue
        banks[int(bank.group(1))][half] = boxes[name]
        if macro["orient"] != ORIENTATION[half]:
            fail("macro %s is placed %s, not %s" % (name, macro["orient"], ORIENTATION[half]))
        if macro["halo"] is None or min(macro["halo"]) < halo - 1e-6:
            fail("macro %s has no halo of %.2f um" % (name, halo))
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlap(boxes[a], boxes[b]):
                fail("macros %s and %s overlap" % (a, b))
    bottoms = {round(box[1], 3) for box in boxes.values()}
    if len(bottoms) > 1:
        fail("macros are not in one row (bottom edges %s)" % sorted(bottoms))
    # The row is snapped to the M4 pitch step, so the strip above it may exceed the halo by
    # less than one placement row, which no cell can use.
    row_height = 0.27
    for name, box in boxes.items():
        if box[3] > core[3] + 1e-6 or core[3] - box[3] > halo + row_height:
            fail("macro %s is off the north row (top %.3f, core top %.3f)" % (name, box[3], core[3]))
    for bank, halves in sorted(banks.items()):
        if "lo" in halves and "hi" in halves and halves["lo"][2] > halves["hi"][0]:
            fail("bank %d: the lo macro is not west of the hi macro, so the pins do not share a channel" % bank)
    keep_out = {name: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for name, b in boxes.items()}
    intruders = 0
    for name, component in placed["components"].items():
        if component["master"] == master or component["location"] is None:
            continue
        box = component_box(component, cells)
        for macro, area in keep_out.items():
            if overlap(box, area):
                intruders += 1
                if intruders <= 5:
                    fail("cell %s lies in the halo of %s" % (name, macro))
    print("macros checked: %d, cells inside halos: %d" % (len(boxes), intruders))


# SCAN CHAINS
def check_chains(placed, cells, settings, spares_on_chains):
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, terminals in placed["nets"].items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if placed["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append((inst, pin))
                else:
                    driver[net] = (inst, pin)
                continue
            master = placed["components"][inst]["master"]
            if pin in cells[master]["outputs"]:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master_of(inst):
        return placed["components"][inst]["master"]

    def output_net(inst):
        for pin in cells[master_of(inst)]["outputs"]:
            if (inst, pin) in net_of:
                return net_of[(inst, pin)]
        return None

    def traces_to_port(net, port):
        invert_count = 0
        for _ in range(32):
            if net is None or net not in driver:
                return False
            source = driver[net][0]
            if source == "PIN":
                return driver[net] == ("PIN", port) and invert_count % 2 == 0
            if not master_of(source).startswith(PASS_THROUGH):
                return False
            invert_count += master_of(source).startswith("INV")
            net = net_of.get((source, "A"))
        return False

    # A chain reaches its scan output through one AND2 whose other input is scan_mode.
    # Timing repair may swap the two inputs, so either one can carry the chain. A hop that
    # shares a high-fanout functional net can sit behind a repair tree of five buffers and
    # inverters, so the walk goes up to eight cells deep.
    def next_stops(net, depth=0, gates=()):
        stops = []
        for inst, pin in loads[net]:
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    stops.append(("port", pin, gates))
            elif master_of(inst).startswith("SDFH") and pin == "SI":
                stops.append(("flop", inst, gates))
            elif master_of(inst).startswith("DLL") and pin == "D":
                stops.append(("latch", inst, gates))
            elif master_of(inst).startswith(PASS_THROUGH) and depth < 8 and output_net(inst):
                stops.extend(next_stops(output_net(inst), depth + 1, gates))
            elif master_of(inst).startswith(GATE) and pin in ("A", "B") and depth < 8 and output_net(inst):
                other = "B" if pin == "A" else "A"
                stops.extend(next_stops(output_net(inst), depth + 1, gates + ((inst, other),)))
        return stops

    # Spare flops stay plain flops, off the chains, unless the grade puts them on the chains
    # as scan flops.
    spare_flops = sorted(name for name, c in placed["components"].items()
                         if is_spare(name) and c["master"].startswith(("DFF", "SDF")))
    flops = {name for name, c in placed["components"].items()
             if c["master"].startswith("SDFH") and (spares_on_chains or not is_spare(name))}
    for name in spare_flops:
        scan = placed["components"][name]["master"].startswith("SDF")
        if scan and not spares_on_chains:
            fail("spare flop %s is a scan flop (%s)" % (name, placed["components"][name]["master"]))
        elif spares_on_chains and not scan:
            fail("spare flop %s is not a scan flop (%s)" % (name, placed["components"][name]["master"]))
    visited = set()
    count = int(settings["scan_chain_count"])
    first_stage = settings["synchronizer_first_stage"]
    lengths = []
    for k in range(count):
        net = net_of.get(("PIN", "scan_in[%d]" % k))
        length = 0
        last = None
        while True:
            stops = next_stops(net) if net else []
            if len(stops) != 1:
                fail("chain %d breaks after %d flops (%d next stops)" % (k, length, len(stops)))
                break
            kind, item, gates = stops[0]
            if gates and kind != "port":
                fail("chain %d passes the gate %s before its end" % (k, gates[0][0]))
            if kind == "port":
                if item != "scan_out[%d]" % k:
                    fail("chain %d ends at %s" % (k, item))
                gated = len(gates) == 1 and traces_to_port(net_of.get(gates[0]), "scan_mode")
                if not gated:
                    fail("chain %d reaches %s without an AND2 gate on scan_mode" % (k, item))
                break
            if item in visited:
                fail("chain %d passes %s twice" % (k, item))
                break
            visited.add(item)
            if kind == "flop":
                length += 1
                last = item
            elif last and fnmatch.fnmatchcase(last, first_stage):
                fail("chain %d enters a lockup latch from synchronizer stage %s" % (k, last))
            net = output_net(item)
        if last and fnmatch.fnmatchcase(last, first_stage):
            fail("chain %d ends on synchronizer stage %s" % (k, last))
        lengths.append(length)

    # CHAIN BALANCE
    # The longest chain sets the shift time, so every chain must be within the
    # tolerance of the mean.
    tolerance = float(settings["scan_chain_tolerance"])
    mean = sum(lengths) / len(lengths) if lengths else 0.0
    for k, length in enumerate(lengths):
        deviation = (length - mean) / mean if mean else 0.0
        print("chain %d: %d flops, %+.1f %% of the mean" % (k, length, 100.0 * deviation))
        if abs(deviation) > tolerance:
            fail("chain %d has %d flops, outside %.0f %% of the mean of %.1f" % (
                k, length, 100.0 * tolerance, mean))
    print("chain lengths %d to %d, mean %.1f, tolerance %.0f %%" % (
        min(lengths, default=0), max(lengths, default=0), mean, 100.0 * tolerance))
    missing = flops - visited
    if missing:
        fail("%d scan flops are on no chain, such as %s" % (len(missing), sorted(missing)[0]))
    unreached = sum(not traces_to_port(net_of.get((inst, "SE")), "scan_en") for inst in flops)
    if unreached:
        fail("%d scan enables are not driven from scan_en through buffers or inverter pairs" % unreached)
    print("scan flops: %d, on chains: %d, spare flops %s the chains: %d" % (
        len(flops), len(visited & flops), "on" if spares_on_chains else "off", len(spare_flops)))


# ROUTING LAYERS
def check_layers(placed, settings):
    for key in ("signal_layers", "clock_layers"):
        top = settings[key].split("-")[-1]
        if layer_number(top) > HIGHEST_SIGNAL_LAYER:
            fail("%s reach %s, above M7" % (key, top))
    above = sorted(layer for layer in placed["routed_layers"] if layer_number(layer) > HIGHEST_SIGNAL_LAYER)
    if above:
        fail("signal wires on %s" % ", ".join(above))
    print("routing layers: signals %s, clocks %s" % (settings["signal_layers"], settings["clock_layers"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--spares-on-chains", action="store_true")
    args = parser.parse_args()
    settings = read_settings(args.settings)
    cells = read_lef(args.lef)
    core = check_floorplan(read_def(args.floorplan), cells, settings)
    placed = read_def(args.placed)
    check_outline(placed, settings, "placed")
    check_pins(placed)
    check_macros(placed, cells, settings, core)
    check_chains(placed, cells, settings, args.spares_on_chains)
    check_layers(placed, settings)
    if failures:
        print("FLOORPLAN CHECK FAILED: %d findings" % len(failures))
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
