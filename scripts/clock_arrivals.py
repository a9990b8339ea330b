#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

CLOCKS = [("sclk", "func"), ("fclk", "func"), ("tclk", "func"), ("pclk", "func"), ("scan_clk", "shift")]
CORNERS = ["ss", "ff"]
TRANSITION_PS = 20.0
TIME_UNITS_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|[{}():;,]|[^\s{}():;,"]+', re.S)


class LibertyError(Exception):
    pass


def fail(message):
    print(f"clock_arrivals: {message}", file=sys.stderr)
    sys.exit(1)


# LIBERTY GROUPS
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.simple = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        token = match.group()
        if not token.startswith("/*") and not token.startswith("\\"):
            yield token, line


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(stream) or stream[index][0] != token:
            found = stream[index] if index < len(stream) else ("end of file", "-")
            raise LibertyError(f"expected '{token}' at line {found[1]}, found '{found[0]}'")
        index += 1

    def body(group, top=False):
        nonlocal index
        while index < len(stream):
            name, line = stream[index]
            if name == "}":
                index += 1
                return
            index += 1
            if index < len(stream) and stream[index][0] == ":":
                index += 1
                value = []
                while index < len(stream) and stream[index][0] not in (";", "}") and stream[index][1] == line:
                    value.append(unquote(stream[index][0]))
                    index += 1
                if index < len(stream) and stream[index][0] == ";":
                    index += 1
                group.simple[name] = " ".join(value)
            elif index < len(stream) and stream[index][0] == "(":
                index += 1
                arguments = []
                while index < len(stream) and stream[index][0] != ")":
                    if stream[index][0] != ",":
                        arguments.append(unquote(stream[index][0]))
                    index += 1
                expect(")")
                if index < len(stream) and stream[index][0] == "{":
                    index += 1
                    child = Group(name, arguments)
                    body(child)
                    group.groups.append(child)
                else:
                    if index < len(stream) and stream[index][0] == ";":
                        index += 1
                    group.complex.setdefault(name, []).append(arguments)
            else:
                raise LibertyError(f"cannot parse statement '{name}' at line {line}")
        if not top:
            raise LibertyError(f"file ends inside group {group.kind}")

    root = Group("file", [])
    body(root, top=True)
    return root


def numbers(text, what):
    try:
        return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"{what} is not a list of numbers: '{text}'")


# CLOCK TREE ARCS
# The arc value is the cell_rise entry at a 20 ps input transition. Between two index
# points it is interpolated linearly, as the timer would. Outside the index it is not read.
def rise_at_transition(library, table, what):
    template_name = table.names[0] if table.names else ""
    if template_name == "scalar":
        values = numbers(" ".join(table.complex.get("values", [[""]])[0]), f"{what} values")
        if len(values) != 1:
            raise LibertyError(f"{what}: scalar table holds {len(values)} values")
        return values[0]
    templates = {tuple(group.names): group for group in library.children("lu_table_template")}
    template = templates.get((template_name,))
    if template is None:
        raise LibertyError(f"{what}: no lu_table_template {template_name}")
    if "variable_2" in template.simple or "index_2" in template.complex:
        raise LibertyError(f"{what}: template {template_name} has two variables")
    if template.simple.get("variable_1") != "input_net_transition":
        raise LibertyError(f"{what}: template {template_name} is not indexed by input_net_transition")
    index_source = table if "index_1" in table.complex else template
    if "index_1" not in index_source.complex:
        raise LibertyError(f"{what}: no index_1")
    index = numbers(index_source.complex["index_1"][0][0], f"{what} index_1")
    if "values" not in table.complex:
        raise LibertyError(f"{what}: no values")
    values = numbers(",".join(table.complex["values"][0]), f"{what} values")
    if len(values) != len(index) or len(index) < 1:
        raise LibertyError(f"{what}: {len(values)} values on {len(index)} index points")
    transition = TRANSITION_PS / library.time_scale
    for position, point in enumerate(index):
        if point == transition:
            return values[position]
        if position and index[position - 1] < transition < point:
            low, high = index[position - 1], point
            share = (transition - low) / (high - low)
            return values[position - 1] + share * (values[position] - values[position - 1])
    raise LibertyError(f"{what}: {TRANSITION_PS:g} ps lies outside index_1 {index}")


def time_scale(library):
    unit = library.simple.get("time_unit")
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(fs|ps|ns|us)", unit or "")
    if not match:
        raise LibertyError(f"time_unit '{unit}' cannot be read")
    return float(match.group(1)) * TIME_UNITS_PS[match.group(2)]


def read_library(path):
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    try:
        libraries = parse_liberty(text).children("library")
        if len(libraries) != 1:
            raise LibertyError(f"{len(libraries)} library groups")
        library = libraries[0]
        library.time_scale = time_scale(library)
        if len(library.children("cell")) != 1:
            raise LibertyError(f"{len(library.children('cell'))} cells, the block model has one")
    except LibertyError as error:
        fail(f"{path}: {error}")
    return library


def model_range(path, library, clock):
    try:
        pins = [pin for pin in library.children("cell")[0].children("pin") if clock in pin.names]
        if len(pins) != 1:
            raise LibertyError(f"{len(pins)} pins named {clock}")
        arcs = {}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            groups = [group for group in pins[0].children("timing") if group.simple.get("timing_type") == kind]
            if len(groups) != 1:
                raise LibertyError(f"pin {clock} has {len(groups)} {kind} arcs")
            tables = groups[0].children("cell_rise")
            if len(tables) != 1:
                raise LibertyError(f"pin {clock} {kind} has {len(tables)} cell_rise tables")
            value = rise_at_transition(library, tables[0], f"pin {clock} {kind} cell_rise") * library.time_scale
            if not (math.isfinite(value) and value > 0):
                raise LibertyError(f"pin {clock} {kind} reads {value} ps")
            arcs[kind] = value
    except LibertyError as error:
        fail(f"{path}: {error}")
    earliest, latest = arcs["min_clock_tree_path"], arcs["max_clock_tree_path"]
    if earliest > latest:
        fail(f"{path}: pin {clock} has its min_clock_tree_path arc ({earliest} ps) above its max ({latest} ps)")
    return earliest, latest


# TABLE
def whole_ps(value):
    return str(Decimal(repr(value)).quantize(Decimal(1), rounding=ROUND_HALF_UP))


def table_rows(views):
    libraries = {}
    rows = []
    for clock, mode in CLOCKS:
        cells = [f"``{clock}``", mode]
        for corner in CORNERS:
            path = views / f"ttu_{corner}_{mode}.lib"
            if not path.is_file():
                fail(f"no timing model {path}")
            if path not in libraries:
                libraries[path] = read_library(path)
            earliest, latest = model_range(path, libraries[path], clock)
            cells.append(f"{whole_ps(earliest)} to {whole_ps(latest)}")
        rows.append(cells)
    return rows


def mean_arrivals(signoff):
    path = Path(signoff) / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    means = {}
    for clock, mode in CLOCKS:
        for corner in CORNERS:
            name = f"clock_arrival_{clock}_{mode}_{corner.upper()}_ns"
            value = figures.get(name)
            if not isinstance(value, (int, float)) or not math.isfinite(value) or value <= 0:
                fail(f"{path}: figure {name} is {value!r}")
            means[clock, corner] = value * 1000.0
    return means


def main():
    parser = argparse.ArgumentParser(description="Clock arrival table of a views folder, from its timing models")
    parser.add_argument("views", help="views folder, as make views writes it")
    parser.add_argument("--commit", required=True, help="short hash of the commit that the views come from")
    parser.add_argument("--output", help="RST file to write, written only when every figure is read")
    parser.add_argument("--signoff", help="sign-off folder of the same layout, for the mean arrivals")
    arguments = parser.parse_args()

    if not re.fullmatch(r"[0-9a-f]{4,40}", arguments.commit):
        fail(f"--commit '{arguments.commit}' is not a commit hash")
    views = Path(arguments.views)
    if not views.is_dir():
        fail(f"no views folder {views}")

    header = ["Clock", "Mode"] + [f"Model range {corner.upper()} (ps)" for corner in CORNERS]
    rows = table_rows(views)
    if arguments.signoff:
        means = mean_arrivals(arguments.signoff)
        header[2:2] = [f"Mean arrival {corner.upper()} (ps)" for corner in CORNERS]
        for row, (clock, mode) in zip(rows, CLOCKS):
            row[2:2] = [whole_ps(means[clock, corner]) for corner in CORNERS]
    lines = [
        f"Generated by scripts/clock_arrivals.py from {arguments.views} of commit {arguments.commit}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines += [
        "",
        "Each range runs from the min_clock_tree_path arc to the max_clock_tree_path arc of",
        "the clock pin in the timing model of that corner and mode. Both are the rising",
        f"(cell_rise) values at a {TRANSITION_PS:g} ps transition at the pin, rounded to the",
        "nearest picosecond. The models carry the 5% early and late derates of the",
        "constraints.",
    ]
    if arguments.signoff:
        lines += ["The mean arrivals are the sign-off's figures for the port budgets, read from",
                  f"{arguments.signoff}/report.json."]
    else:
        lines += ["The mean arrivals are figures of the sign-off and are not part of the views,",
                  "so this table has no column for them."]
    text = "\n".join(lines) + "\n"

    if arguments.output:
        try:
            Path(arguments.output).write_text(text)
        except OSError as error:
            fail(f"cannot write {arguments.output}: {error.strerror}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
