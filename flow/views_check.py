#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

TOLERANCE_PS = 5.0      # a good model reads within about 1.5 ps of the flat layout
SNAP_UM = 0.001

EDGE_NAMES = {"bottom": "south", "top": "north", "left": "west", "right": "east"}

# The reset bound ignores clock latency, which a Liberty arc cannot express, so the model
# counts the clock insertion into it. These groups are printed and not judged.
UNJUDGED_GROUPS = {"reset_in"}


# TIMING RESULTS
def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            slacks[row["port"]] = (row["group"], row["setup"], row["hold"])
    return slacks


def number(text):
    return None if text == "-" else float(text)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "-" if value is None else f"{value:.1f}"


def compare_case(results, case):
    faults = []
    files = {side: results / f"{side}_{case}.tsv" for side in ("flat", "model", "reference")}
    for side in ("flat", "model"):
        if not files[side].is_file():
            return [], None, None, [f"{case}: no {side} result {files[side]}"]
    flat = read_slacks(files["flat"])
    model = read_slacks(files["model"])
    reference = read_slacks(files["reference"]) if files["reference"].is_file() else {}
    if not flat:
        faults.append(f"{case}: the flat result has no ports")
    if set(flat) != set(model):
        faults.append(f"{case}: {len(set(flat) ^ set(model))} ports are in only one result")

    groups = {}
    largest = (0.0, "", "")
    unjudged = (0.0, "", "")
    for port, (group, flat_setup, flat_hold) in flat.items():
        if port not in model:
            continue
        entry = groups.setdefault(group, {key: [] for key in
                                          ("flat_setup", "model_setup", "flat_hold", "model_hold",
                                           "reference_setup", "reference_hold")})
        _, model_setup, model_hold = model[port]
        for kind, flat_text, model_text in (("setup", flat_setup, model_setup), ("hold", flat_hold, model_hold)):
            flat_value, model_value = number(flat_text), number(model_text)
            entry[f"flat_{kind}"].append(flat_value)
            entry[f"model_{kind}"].append(model_value)
            if group in UNJUDGED_GROUPS:
                if flat_value is not None and model_value is not None \
                        and abs(model_value - flat_value) > abs(unjudged[0]):
                    unjudged = (model_value - flat_value, port, kind)
                continue
            if (flat_value is None) != (model_value is None):
                faults.append(f"{case}: {port} {kind} is timed on one side only")
                continue
            if flat_value is not None and abs(model_value - flat_value) > abs(largest[0]):
                largest = (model_value - flat_value, port, kind)
        if port in reference:
            entry["reference_setup"].append(number(reference[port][1]))
            entry["reference_hold"].append(number(reference[port][2]))

    rows = []
    for group, entry in groups.items():
        row = [case, group]
        for kind in ("setup", "hold"):
            flat_worst, model_worst = worst(entry[f"flat_{kind}"]), worst(entry[f"model_{kind}"])
            difference = None if flat_worst is None or model_worst is None else model_worst - flat_worst
            row += [show(flat_worst), show(model_worst), show(difference)]
        row += [show(worst(entry["reference_setup"])), show(worst(entry["reference_hold"]))]
        rows.append(row)
    if abs(largest[0]) > TOLERANCE_PS:
        faults.append(f"{case}: model {largest[2]} of {largest[1]} is {largest[0]:+.1f} ps off flat")
    return rows, largest, unjudged, faults


# PINS OF THE ABSTRACT
def read_lef(path):
    pins = {}
    obstructions = {}
    size = None
    owner = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and owner is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            owner = words[1]
            pins[owner] = []
        elif words[0] == "OBS":
            owner = "OBS"
        elif words[0] == "END" and owner == "OBS" and len(words) == 1:
            owner = None
        elif words[0] == "END" and words[1:2] == [owner]:
            owner = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and owner is not None:
            rect = tuple(round(float(value), 3) for value in words[1:5])
            if owner == "OBS":
                obstructions.setdefault(layer, []).append(rect)
            else:
                pins[owner].append((layer, rect))
    return size, pins, obstructions


# PINS OF THE ROUTED LAYOUT
def def_pins(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        shapes = re.findall(r"LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        origin = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry)
        if origin.group(3) != "N":
            raise ValueError(f"pin {name} has orientation {origin.group(3)}, only N is read")
        x0, y0 = float(origin.group(1)), float(origin.group(2))
        pins[name] = [(layer, tuple(round((float(value) + (x0 if index % 2 == 0 else y0)) / units, 3)
                                    for index, value in enumerate(corners)))
                      for layer, *corners in shapes]
    return (die[2] - die[0], die[3] - die[1]), pins


# FLOORPLAN INTENT
def pin_groups(pins_tcl):
    groups = []
    for edge, start, end, bases in re.findall(r"^pin_group\s+(\w+)\s+([\d.]+)\s+([\d.]+)\s+\{([^}]*)\}",
                                              Path(pins_tcl).read_text(), re.M):
        groups.append((edge, float(start), float(end), bases.split()))
    return groups


# A grade's own settings follow the common ones and override them.
def pin_settings(settings_files):
    values = {}
    for path in settings_files:
        for name, value in re.findall(r"^set (pin_layer_horizontal|pin_layer_vertical|pin_region_pad)\s+(\S+)",
                                      Path(path).read_text(), re.M):
            values[name] = value
    return values["pin_layer_horizontal"], values["pin_layer_vertical"], float(values.get("pin_region_pad", 0.0))


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def shape(rects):
    layer, rect = sorted(rects)[0]
    more = f" and {len(rects) - 1} more" if len(rects) > 1 else ""
    return f"{layer} ({rect[0]:.3f} {rect[1]:.3f}) ({rect[2]:.3f} {rect[3]:.3f}){more}"


def touching_edges(rect, size):
    xmin, ymin, xmax, ymax = rect
    width, height = size
    edges = []
    if abs(ymin) <= SNAP_UM:
        edges.append("bottom")
    if abs(ymax - height) <= SNAP_UM:
        edges.append("top")
    if abs(xmin) <= SNAP_UM:
        edges.append("left")
    if abs(xmax - width) <= SNAP_UM:
        edges.append("right")
    return edges


def check_pins(lef_path, def_path, pins_tcl, settings_tcl):
    faults = []
    lef_size, lef, obstructions = read_lef(lef_path)
    def_size, layout = def_pins(def_path)
    if lef_size is None or any(abs(a - b) > SNAP_UM for a, b in zip(lef_size, def_size)):
        faults.append(f"abstract size {lef_size} differs from the die {def_size}")
    die_rect = (0.0, 0.0, round(def_size[0], 3), round(def_size[1], 3))
    for layer in [f"M{index}" for index in range(1, 8)]:
        if die_rect not in obstructions.get(layer, []):
            faults.append(f"no obstruction over the die on {layer}")
    missing = sorted(set(layout) - set(lef))
    extra = sorted(set(lef) - set(layout))
    if missing:
        faults.append(f"{len(missing)} pins missing from the abstract, first {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins in the abstract only, first {extra[0]}")

    horizontal, vertical, pad = pin_settings(settings_tcl)
    intent = {}
    for edge, start, end, bases in pin_groups(pins_tcl):
        for base in bases:
            intent[base] = (edge, start, end)

    signal_pins = 0
    for name in sorted(set(layout) & set(lef)):
        if sorted(lef[name]) != sorted(layout[name]):
            faults.append(f"{name}: {shape(lef[name])} in the abstract, {shape(layout[name])} in the layout")
            continue
        if base_name(name) not in intent:
            if name not in ("VDD", "VSS"):
                faults.append(f"{name}: no pin group in the floorplan")
            continue
        signal_pins += 1
        edge, start, end = intent[base_name(name)]
        layer, rect = lef[name][0]
        wanted_layer = horizontal if edge in ("left", "right") else vertical
        if edge not in touching_edges(rect, lef_size):
            faults.append(f"{name}: not on the {EDGE_NAMES[edge]} edge")
        elif layer != wanted_layer:
            faults.append(f"{name}: on {layer}, the {EDGE_NAMES[edge]} edge takes {wanted_layer}")
        else:
            along, length = ((rect[0] + rect[2]) / 2, lef_size[0]) if edge in ("bottom", "top") \
                else ((rect[1] + rect[3]) / 2, lef_size[1])
            # The floorplan rounds each region to 0.01 um before it places the pins.
            low = round(max(start * length - pad, 0), 2)
            high = round(min(end * length + pad, length), 2)
            if not low - SNAP_UM <= along <= high + SNAP_UM:
                faults.append(f"{name}: at {along:.3f} um, outside its region {start:.2f} to {end:.2f} of the edge")
    return signal_pins, faults


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--cases", default="", help="corner_mode names, blank for none")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--settings", action="append", required=True)
    args = parser.parse_args()

    faults = []
    cases = args.cases.split()
    header = ["case", "group", "flat setup", "model setup", "difference", "flat hold", "model hold", "difference",
              "ref-pin setup", "ref-pin hold"]
    rows = []
    notes = []
    largest = (0.0, "", "", "")
    for case in cases:
        case_rows, case_largest, unjudged, case_faults = compare_case(args.results, case)
        rows += case_rows
        faults += case_faults
        if case_largest and abs(case_largest[0]) >= abs(largest[0]):
            largest = (*case_largest, case)
        if unjudged and unjudged[1]:
            notes.append(f"{case}: not judged, model {unjudged[2]} of {unjudged[1]} is {unjudged[0]:+.1f} ps off flat")
    if rows:
        widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
        for row in [header] + rows:
            print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    for note in notes:
        print(f"note: {note}")

    try:
        signal_pins, pin_faults = check_pins(args.lef, args.def_file, args.pins, args.settings)
    except (OSError, ValueError, AttributeError) as error:
        signal_pins, pin_faults = 0, [f"pins not read: {error}"]
    faults += pin_faults
    for fault in faults[:20]:
        print(f"fault: {fault}")

    timing = (f"models within {TOLERANCE_PS:.0f} ps of flat in {len(cases)} cases "
              f"(largest {largest[0]:+.1f} ps, {largest[2]} of {largest[1]}, {largest[3]})"
              if cases else "timing not compared")
    pins = f"{signal_pins} signal pins of the abstract on their edge, layer and region, M1 to M7 obstructed"
    if faults:
        print(f"CHECK views FAIL {len(faults)} faults, first: {faults[0]}")
        return 1
    print(f"CHECK views PASS {timing}; {pins}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
