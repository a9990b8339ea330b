import argparse
import hashlib
import json
import re
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

UNITS = ["lane[0]", "lane[1]", "lane[2]", "lane[3]", "merge", "packer", "buffer", "drain",
         "registers", "timestamp", "clock tree", "top", "spares", "sram"]
UNIT_TITLES = {"sram": "SRAM macros", "spares": "spare cells"}
KINDS = ["sram clock", "sram fixed", "clock", "flop", "logic"]
KIND_TITLES = {"sram clock": "SRAM clock pins", "sram fixed": "SRAM fixed part",
               "clock": "Clock buffers and gates", "flop": "Flops", "logic": "Logic"}
UNIT_KINDS = {"sram", "clock", "flop", "logic", "physical"}
TOLERANCE = 0.001
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def plural(count, noun):
    return f"{count:,} {noun}" + ("" if count == 1 else "s")


def read_text(path):
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text()


def tsv_rows(path, header):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != header:
        fail(f"{path}: the first line is not the header {' '.join(header)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or "" in fields:
            fail(f"{path}: unparsed line {number}: {line[:120]}")
        yield number, fields


# SIGN-OFF POWER OF EACH INSTANCE
def read_instances(path):
    instances = {}
    for number, fields in tsv_rows(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}: unparsed line {number}: {fields}")
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{path}: line {number}: total_w is not the sum of its parts")
        if fields[0] in instances:
            fail(f"{path}: instance {fields[0]} twice")
        instances[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_units(path):
    units = {}
    for number, (name, master, unit, kind) in tsv_rows(path, ["instance", "master", "unit", "kind"]):
        if kind not in UNIT_KINDS:
            fail(f"{path}: unknown kind on line {number}: {kind}")
        if kind != "physical" and unit not in UNITS:
            fail(f"{path}: unknown unit on line {number}: {unit}")
        units[name] = (master, unit, kind)
    return units


# PIN ACTIVITY
# Each pin is one Tcl set line. The block that applies them to the timer closes the file.
def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    lines = read_text(path).splitlines()
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = pattern.match(line)
        if match:
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path}: unparsed line {number}: {line[:120]}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
            continue
        if line.startswith("foreach "):
            first = number
            depth = line.count("{") - line.count("}")
            while depth > 0 and number < len(lines):
                depth += lines[number].count("{") - lines[number].count("}")
                number += 1
            if depth != 0:
                fail(f"{path}: unbalanced block from line {first}")
            continue
        fail(f"{path}: unparsed line {number}: {line[:120]}")
    if not activity:
        fail(f"{path}: no pin activity")
    return activity


def density(activity, pin):
    if pin not in activity:
        fail(f"no activity for pin {pin}")
    return activity[pin][0]


# CLOCK PIN ENERGY OF THE MACRO
# Energies are in capacitance unit times voltage unit squared, which is pJ for this view.
def liberty_block(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    return None


def clock_pin_energies(path, pins):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"?([0-9.]+)\s*(\w+)"?', text)
    scales = {"ff": 1e-15, "pf": 1e-12, "v": 1.0, "mv": 1e-3}
    if not capacitance or not voltage or capacitance.group(2).lower() not in scales \
            or voltage.group(2).lower() not in scales:
        fail(f"{path}: no capacitive_load_unit or voltage_unit that this script knows")
    joule = float(capacitance.group(1)) * scales[capacitance.group(2).lower()] \
        * (float(voltage.group(1)) * scales[voltage.group(2).lower()]) ** 2
    energies = {}
    for pin in pins:
        start = re.search(r'\bpin\s*\(\s*"?' + pin + r'"?\s*\)\s*\{', text)
        block = liberty_block(text, start.end() - 1) if start else None
        if block is None:
            fail(f"{path}: no pin({pin})")
        values = []
        for side in ("rise_power", "fall_power"):
            tables = re.findall(side + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*([^)]*)\)", block)
            if not tables:
                fail(f"{path}: pin({pin}) has no {side} table")
            for table in tables:
                numbers = re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", table)
                if not numbers:
                    fail(f"{path}: pin({pin}): unparsed {side} values {table.strip()}")
                values.extend(float(number) for number in numbers)
        if max(values) - min(values) > 1e-9 * max(abs(max(values)), 1.0):
            fail(f"{path}: pin({pin}) has energies {sorted(set(values))}, not one value")
        energies[pin] = values[0] * joule
    return energies


# SIGN-OFF FIGURES AND THE COMMIT OF ITS SOURCES
def read_report(path):
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return report


def check_commit(report, commit):
    changed = []
    for name, digest in report.get("inputs", {}).items():
        if name.startswith("build/"):
            continue
        shown = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True)
        if shown.returncode != 0 or hashlib.sha256(shown.stdout).hexdigest() != digest:
            changed.append(name)
    if changed:
        fail(f"the sign-off run was made from other sources than commit {commit}: {', '.join(changed[:5])}")


# TABLE LAYOUT
def simple_table(header, rows, align):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) if side == "l" else cell.rjust(width)
                         for cell, width, side in zip(row, widths, align)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def mw(watts):
    return f"{watts * 1e3:.3f}"


def difference(value):
    return f"{value:+.4f}" if round(value, 4) != 0 else "0.0000"


def rate(value):
    return f"{value:.3e}"


def ratio_text(ratio):
    return f"{ratio:.4f}" if ratio >= 1e-3 or ratio == 0.0 else f"{ratio:.1e}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def paragraph(text):
    return textwrap.wrap(text, width=100) + [""]


def group_of(name):
    return re.sub(r"\[\d+\]$", "", name.split("$", 1)[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", required=True, type=Path, help="instance, master, unit and kind of the layout")
    parser.add_argument("--signoff", required=True, type=Path, help="output folder of a sign-off run")
    parser.add_argument("--instances", type=Path, help="default: power/instances.tsv of the sign-off run")
    parser.add_argument("--liberty", type=Path, help="default: power/macro0.lib of the sign-off run")
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--layout", required=True, help="layout that the units were taken from")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--groups", type=int, default=25)
    args = parser.parse_args()

    instances = read_instances(args.instances or args.signoff / "power" / "instances.tsv")
    units = read_units(args.units)
    activity = read_activity(args.signoff / "activity" / "activity.tcl")
    report = read_report(args.signoff / "report.json")
    figures = report["figures"]
    try:
        limits = tomllib.loads(read_text(args.limits))
    except tomllib.TOMLDecodeError as error:
        fail(f"{args.limits}: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict):
        fail(f"{args.limits}: no [power] macro_mw")
    check_commit(report, args.commit)

    # JOIN
    no_unit = [name for name in instances if name not in units]
    if no_unit:
        fail(f"{plural(len(no_unit), 'instance')} of the sign-off run with no unit, first {no_unit[0]}")
    not_signed = [name for name in units if name not in instances]
    if not_signed:
        fail(f"{plural(len(not_signed), 'instance')} of the layout not in the sign-off run, first {not_signed[0]}")
    for name, (master, unit, kind) in units.items():
        if instances[name]["cell"] != master:
            fail(f"{name} is {master} in the layout and {instances[name]['cell']} in the sign-off run")

    # UNIT BY KIND
    table = {(unit, kind): 0.0 for unit in UNITS for kind in KINDS}
    physical = {}
    macros = []
    for name, (master, unit, kind) in sorted(units.items()):
        power = instances[name]
        if kind == "physical":
            if power["total"] != 0.0:
                fail(f"physical-only cell {name} ({master}) has {power['total']:.3e} W")
            if name.startswith("PHY_EDGE"):
                sort = "edge"
            elif master.startswith("TAP"):
                sort = "tap"
            else:
                sort = "fill"
            physical[sort] = physical.get(sort, 0) + 1
        elif kind == "sram":
            macros.append(name)
        else:
            table[(unit, kind)] += power["total"]

    energies = clock_pin_energies(args.liberty or args.signoff / "power" / "macro0.lib", ["wclk", "rclk"])
    sram_rows = []
    for name in macros:
        master = units[name][0]
        pins = {pin: density(activity, f"{name}.{pin}") for pin in energies}
        clock = {pin: pins[pin] * energies[pin] for pin in energies}
        clock_total = sum(clock.values())
        if clock_total > instances[name]["internal"] * (1 + TOLERANCE):
            fail(f"{name}: clock pins take {mw(clock_total)} mW, more than its internal power "
                 f"{mw(instances[name]['internal'])} mW")
        fixed = instances[name]["total"] - clock_total + macro_mw.get(master, 0.0) * 1e-3
        table[("sram", "sram clock")] += clock_total
        table[("sram", "sram fixed")] += fixed
        sram_rows.append((name, pins, clock, fixed))

    unit_totals = {unit: sum(table[(unit, kind)] for kind in KINDS) for unit in UNITS}
    kind_totals = {kind: sum(table[(unit, kind)] for unit in UNITS) for kind in KINDS}
    total = sum(unit_totals.values())
    signed_off = figures["power_mw"] * 1e-3
    if abs(total - signed_off) > TOLERANCE * signed_off:
        fail(f"the table's total {mw(total)} mW differs from the sign-off's power_mw {figures['power_mw']:.3f} "
             f"by {100 * (total - signed_off) / signed_off:+.3f}%, more than {100 * TOLERANCE:.1f}%")

    out = [f"Generated by ``make power-table`` at commit {args.commit} from the layout ``{args.layout}``"
           f" and the sign-off run in ``{args.signoff}``.", ""]

    title = "Power by unit and kind"
    out += [title, "=" * len(title), ""]
    total_item = next((item["text"] for item in report.get("checks", {}).get("power", {}).get("items", [])
                       if item.get("name") == "total"), None)
    out += paragraph("The table splits the sign-off's power of the block"
                     + (f" ({total_item})" if total_item else "")
                     + f" over its units and kinds of cell. The workload lasts {figures['workload_ns']:,.1f} ns,"
                     " and every figure is in mW.")
    out += paragraph(
        "Each cell takes its unit from the neighbour vote of the plan (section Placement of the units), and a "
        "lane holds its filter, tokenizer and window. The clock tree holds every buffer on a clock net, the "
        "SRAM clock buffers and the four test muxes at the clock roots, while each clock gate stays in the "
        "unit that it gates. The top holds the reset synchronizers and the few cells that no unit claims, "
        "such as port buffers, scan enable buffers and rebuffers between units. The spare cells of the "
        "metal-only changes belong to no unit and have a row of their own.")
    fixed_text = ", ".join(f"{value} mW for each {key}" for key, value in macro_mw.items())
    out += paragraph(
        "The power of an SRAM clock pin is its toggle rate times the pin energy of the macro's Liberty view. "
        "The fixed part of an SRAM is the rest of its own power (signal pins, outputs and leakage) plus the "
        f"fixed power that the sign-off limits add ({fixed_text}).")
    count_text = ", ".join(f"{physical.get(sort, 0):,} {sort}" for sort in ("fill", "tap", "edge"))
    out += paragraph(f"Fill, tap and edge cells are left out ({count_text} cells), because every one of them "
                     "has zero power in the sign-off run.")

    header = ["Unit"] + [KIND_TITLES[kind] for kind in KINDS] + ["Total"]
    rows = [[UNIT_TITLES.get(unit, unit)] + [mw(table[(unit, kind)]) for kind in KINDS] + [mw(unit_totals[unit])]
            for unit in UNITS]
    rows.append(["Total"] + [mw(kind_totals[kind]) for kind in KINDS] + [mw(total)])
    out += simple_table(header, rows, "l" + "r" * (len(KINDS) + 1)) + [""]

    # SIGN-OFF FIGURES
    parts = {part: sum(instances[name][part] for name in instances) for part in ("internal", "switching", "leakage")}
    macro_total = kind_totals["sram clock"] + kind_totals["sram fixed"]
    pairs = [
        ("power_mw", "table total", total),
        ("internal_power_mw", "internal power of the instances", parts["internal"]),
        ("switching_power_mw", "switching power of the instances", parts["switching"]),
        ("leakage_power_mw", "leakage power of the instances", parts["leakage"]),
        ("clock_power_mw", "clock buffers and gates", kind_totals["clock"]),
        ("sequential_power_mw", "flops", kind_totals["flop"]),
        ("combinational_power_mw", "logic", kind_totals["logic"]),
        ("macro_power_mw", "SRAM clock pins and fixed part", macro_total),
    ]
    worst = max(pairs[4:], key=lambda pair: abs(pair[2] * 1e3 - figures[pair[0]]))
    fixed_total = sum(macro_mw.get(units[name][0], 0.0) for name in macros)
    title = "Sign-off figures"
    out += [title, "-" * len(title), ""]
    out += paragraph(
        "The sign-off's own figures are set beside the sums of this table. Its split into clock, sequential, "
        "combinational and macro power is its own, and it differs from the kinds of the table by at most "
        f"{abs(worst[2] * 1e3 - figures[worst[0]]):.4f} mW ({worst[0]}). The fixed SRAM power "
        f"({fixed_total:.3f} mW) is in power_mw and macro_power_mw only, not in the internal, switching or "
        f"leakage power. The table is not written when its total differs from power_mw by more than "
        f"{100 * TOLERANCE:.1f}%.")
    rows = [[name, f"{figures[name]:.3f}", label, mw(value), difference(value * 1e3 - figures[name])]
            for name, label, value in pairs]
    rows.append(["workload_ns", f"{figures['workload_ns']:.1f}", "length of the workload run", "", ""])
    out += simple_table(["Figure", "Sign-off", "Table sum", "Table", "Difference"], rows, "lrlrr") + [""]
    tree = {}
    for name, (master, unit, kind) in units.items():
        if unit == "clock tree":
            sort = "tree buffers" if name.startswith("clkbuf_") else \
                "SRAM clock buffers" if name.endswith(("clk_buffer", "_icg_buffer", "_sram_trunk")) else "test muxes"
            count, power = tree.get(sort, (0, 0.0))
            tree[sort] = (count + 1, power + instances[name]["total"])
    tree_parts = [f"{tree[sort][0]:,} {sort} take {mw(tree[sort][1])} mW"
                  for sort in ("tree buffers", "SRAM clock buffers", "test muxes") if sort in tree]
    tree_text = ", ".join(tree_parts[:-1]) + (" and " if len(tree_parts) > 1 else "") + tree_parts[-1]
    out += paragraph(f"Within the clock tree, {tree_text}.")

    # SRAM CLOCK PINS
    title = "SRAM clock pins"
    out += [title, "-" * len(title), ""]
    energy_text = " and ".join(f"{energies[pin] * 1e12:.3f} pJ at {pin}" for pin in energies)
    out += paragraph(f"Each clock pin takes {energy_text} for every edge, and the toggle rates are edges per "
                     "second. Bank b is the pair of macros g_bank[b].g_half[0] and g_half[1]. The clock pins of all "
                     f"macros take {mw(kind_totals['sram clock'])} mW, "
                     f"{100 * kind_totals['sram clock'] / total:.1f}% of the block.")
    rows = []
    banks = {}
    for name, pins, clock, fixed in sram_rows:
        place = re.search(r"g_bank\[(\d+)\]\.g_half\[(\d+)\]", name)
        if not place:
            fail(f"macro {name} has no bank and half in its name")
        bank = int(place.group(1))
        rows.append([f"{place.group(1)}", place.group(2), rate(pins["wclk"]), mw(clock["wclk"]), rate(pins["rclk"]),
                     mw(clock["rclk"]), mw(sum(clock.values())), mw(fixed)])
        write, read = banks.get(bank, (0.0, 0.0))
        banks[bank] = (write + clock["wclk"], read + clock["rclk"])
    out += simple_table(["Bank", "Half", "wclk rate", "wclk mW", "rclk rate", "rclk mW", "Clock pins mW",
                         "Fixed part mW"], rows, "rrrrrrrr") + [""]
    rows = [[str(bank), mw(write), mw(read), mw(write + read)] for bank, (write, read) in sorted(banks.items())]
    rows.append(["all", mw(sum(value[0] for value in banks.values())), mw(sum(value[1] for value in banks.values())),
                 mw(kind_totals["sram clock"])])
    out += simple_table(["Bank", "Write pins (wclk) mW", "Read pins (rclk) mW", "Both mW"], rows, "rrrr") + [""]

    # REGISTER GROUPS
    groups = {}
    for name, (master, unit, kind) in units.items():
        if kind != "flop" or unit == "spares":
            continue
        clock_rate = density(activity, f"{name}.CLK")
        outputs = [activity[f"{name}.{pin}"][0] for pin in ("Q", "QN") if f"{name}.{pin}" in activity]
        if not outputs:
            fail(f"no activity for the output of flop {name}")
        group = groups.setdefault(group_of(name), {"count": 0, "power": 0.0, "clock": 0.0, "outputs": []})
        group["count"] += 1
        group["power"] += instances[name]["total"]
        group["clock"] += clock_rate
        group["outputs"].extend(outputs)
    title = "Register groups"
    out += [title, "-" * len(title), ""]
    out += paragraph(
        f"These are the {args.groups} register groups with the most flop power, of {len(groups):,} groups. A "
        "group is the flops of one name without the bit index. The rates are means over the group, of the "
        "clock pin and of the Q or QN pin, in toggles per second, and the ratio is output toggles over clock "
        "toggles. A flop whose output changes in every cycle gives 0.5, so a low ratio on a fast clock marks "
        "a register that is clocked in every cycle while it holds its value.")
    chosen = sorted(groups.items(), key=lambda item: (-item[1]["power"], natural(item[0])))[:args.groups]
    rows = []
    for name, group in chosen:
        clock_rate = group["clock"] / group["count"]
        output_rate = sum(group["outputs"]) / len(group["outputs"])
        ratio = output_rate / clock_rate if clock_rate > 0 else 0.0
        rows.append([f"``{name}``", str(group["count"]), mw(group["power"]), rate(clock_rate), rate(output_rate),
                     ratio_text(ratio)])
    out += simple_table(["Group", "Flops", "mW", "CLK rate", "Q rate", "Q / CLK"], rows, "lrrrrr") + [""]
    chosen_power = sum(group["power"] for _, group in chosen)
    out += paragraph(f"These {len(chosen)} groups take {mw(chosen_power)} mW of the {mw(kind_totals['flop'])} mW "
                     "of all flops.")

    # CLOCK GATES
    title = "Clock gates"
    out += [title, "-" * len(title), ""]
    out += paragraph("Each clock gate is listed with the toggle rate of its gated output (GCLK) against that of "
                     "its clock input (CLK), in toggles per second. A ratio near 1 marks a gate that is almost "
                     "always open.")
    rows = []
    for name, (master, unit, kind) in units.items():
        if kind != "clock" or unit == "clock tree":
            continue
        if not master.startswith("ICG"):
            fail(f"{name} ({master}) is a clock cell of unit {unit} but no clock gate")
        clock_rate = density(activity, f"{name}.CLK")
        gated = density(activity, f"{name}.GCLK")
        ratio = gated / clock_rate if clock_rate > 0 else 0.0
        power = f"{instances[name]['total'] * 1e6:.2f}"
        rows.append((ratio, name, [f"``{name}``", unit, power, rate(clock_rate), rate(gated), ratio_text(ratio)]))
    rows.sort(key=lambda row: (-round(row[0], 6), natural(row[1])))
    out += simple_table(["Clock gate", "Unit", "uW", "CLK rate", "GCLK rate", "GCLK / CLK"],
                        [row[2] for row in rows], "llrrrr")

    args.out.write_text("\n".join(out) + "\n")
    print(f"POWER_TABLE total {mw(total)} mW, sign-off {figures['power_mw']:.3f} mW, difference "
          f"{difference(100 * (total - signed_off) / signed_off)}%, {len(units):,} instances, written {args.out}")


main()
