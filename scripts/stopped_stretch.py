import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

COUNTS = ["sclk_edges", "fclk_edges", "sram_wclk_edges", "sram_rclk_edges"]


def workload_plusargs(design_file):
    design = json.loads(Path(design_file).read_text())
    entry = next(args for args in design["bench"]["plusargs"] if "test=workload" in args)
    period = design["clocks"][0]["period_ns"]
    # The sign-off starts every bench run with +verilator+seed+1 and ends it with the
    # first clock's period.
    return f"+verilator+seed+1 {entry} +period_ns={period:g}"


def read_observer(log_file):
    rows = []
    for line in Path(log_file).read_text().splitlines():
        match = re.match(r"OBSERVE (\w+) ([\d.]+) (.*)", line)
        if match:
            fields = dict(word.split("=", 1) for word in match.group(3).split())
            rows.append({"what": match.group(1), "time": float(match.group(2)), **fields})
    if not rows or rows[-1]["what"] != "end":
        sys.exit(f"STRETCH FAIL the observer log {log_file} has no end line")
    return sorted(rows, key=lambda row: row["time"])


def stretches(rows):
    bounds = []
    first = None
    for index, row in enumerate(rows):
        stopped = row["tracing"] != "1"
        if stopped and first is None:
            first = index
        if first is not None and (not stopped or row["what"] == "end"):
            bounds.append((first, index))
            first = None
    found = []
    for first, last in bounds:
        start, end = rows[first], rows[last]
        in_reset = [index for index in range(first, last)
                    if rows[index]["sclk_rst_n"] != "1" or rows[index]["fclk_rst_n"] != "1"]
        stretch = {
            "where": "before the start" if first == 0 else "after the stop",
            "from_ns": start["time"],
            "to_ns": end["time"],
            "length_ns": end["time"] - start["time"],
            "reset_until": rows[in_reset[-1] + 1]["time"] if in_reset else None,
        }
        for name in COUNTS:
            stretch[name] = int(end[name]) - int(start[name])
        found.append(stretch)
    return found


def choose(found):
    """The longest stretch with both clocks running and no reset in it."""
    usable = [stretch for stretch in found
              if stretch["sclk_edges"] > 0 and stretch["fclk_edges"] > 0 and stretch["reset_until"] is None]
    if not usable:
        sys.exit("STRETCH FAIL no stretch with the trace stopped, both clocks running and no reset")
    return max(usable, key=lambda stretch: stretch["length_ns"])


def window(args):
    rows = read_observer(args.log)
    found = stretches(rows)
    chosen = choose(found)
    lines = ["where             from_ns    to_ns  length_ns  reset_until_ns  sclk_edges  fclk_edges  sram_wclk_edges  sram_rclk_edges"]
    for stretch in found:
        reset = "-" if stretch["reset_until"] is None else f"{stretch['reset_until']:.3f}"
        lines.append(f"{stretch['where']:<16} {stretch['from_ns']:9.3f} {stretch['to_ns']:9.3f} {stretch['length_ns']:10.3f}"
                     f" {reset:>15} {stretch['sclk_edges']:11d} {stretch['fclk_edges']:11d}"
                     f" {stretch['sram_wclk_edges']:16d} {stretch['sram_rclk_edges']:16d}")
    lines.append(f"rtl {args.rtl}")
    lines.append(f"run_ns {rows[-1]['time']:.3f}")
    lines.append(f"window {chosen['where']} from_ns {chosen['from_ns']:.3f} to_ns {chosen['to_ns']:.3f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # The sign-off reads only constant times, so the configuration must hold the observed ones.
    power = tomllib.loads(Path(args.config).read_text()).get("power", {})
    held = (power.get("from_ns"), power.get("to_ns"))
    wanted = (round(chosen["from_ns"], 3), round(chosen["to_ns"], 3))
    if held != wanted:
        print(f"STRETCH FAIL {args.config} holds from_ns {held[0]} to_ns {held[1]}, "
              f"and the observer gives from_ns {wanted[0]} to_ns {wanted[1]}")
        return 1
    print(f"STRETCH PASS {args.config} holds the observed window {wanted[0]} to {wanted[1]} ns")
    return 0


def power_summary(folder):
    report = json.loads((Path(folder) / "report.json").read_text())
    figures = {name: value for name, value in report["figures"].items() if name.endswith("_mw") or name.startswith("workload")}
    macros = []
    with open(Path(folder) / "power" / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["cell"].startswith("fakeregfile"):
                macros.append(float(row["total_w"]))
    if not macros:
        sys.exit(f"STRETCH FAIL {folder}/power/instances.tsv lists no SRAM macro")
    return report, figures, len(macros), sum(macros) * 1e3


def summary(args):
    report, figures, count, liberty_mw = power_summary(args.signoff)
    for name, value in figures.items():
        print(f"{name} {value:.3f}")
    # macro_power_mw also holds the fixed power.macro_mw of every instance, which
    # instances.tsv leaves out.
    print(f"sram_macros {count}")
    print(f"sram_liberty_mw {liberty_mw:.3f}")
    print(f"sram_fixed_mw {figures['macro_power_mw'] - liberty_mw:.3f}")
    for note in report["checks"].get("power", {}).get("notes", []):
        print(f"note: {note}")
    return 0


def confirm(args):
    text = Path(args.stretch).read_text()
    run_ns = float(re.search(r"^run_ns (\S+)", text, re.M).group(1))
    start, end = map(float, re.search(r"^window .* from_ns (\S+) to_ns (\S+)", text, re.M).groups())
    report = json.loads((Path(args.signoff) / "report.json").read_text())
    notes = report["checks"].get("power", {}).get("notes", [])
    counted = next((re.search(r"from (\S+) to (\S+) ns of the run's (\S+)", note) for note in notes
                    if "activity is counted" in note), None)
    if report["checks"].get("power", {}).get("status") != "pass" or counted is None:
        print(f"STRETCH FAIL the power check of {args.signoff} did not pass on a window")
        return 1
    # The power run must share the observer's timeline, or the window falls elsewhere in it.
    expected = [f"{start:g}", f"{end:g}", f"{run_ns:g}"]
    if list(counted.groups()) != expected:
        print(f"STRETCH FAIL the power run counted {counted.group(1)} to {counted.group(2)} ns of "
              f"{counted.group(3)}, and the observer gives {expected[0]} to {expected[1]} ns of {expected[2]}")
        return 1
    print(f"STRETCH PASS the power run counted {expected[0]} to {expected[1]} ns of its {expected[2]} ns")
    return summary(args)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    steps.add_parser("plusargs").add_argument("--design", default="design.json")
    step = steps.add_parser("window")
    step.add_argument("--log", required=True)
    step.add_argument("--config", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--rtl", default="", help="the commit of the RTL that the observer ran on")
    for name in ("confirm", "summary"):
        step = steps.add_parser(name)
        step.add_argument("--signoff", required=True)
        if name == "confirm":
            step.add_argument("--stretch", required=True)
    args = parser.parse_args()
    if args.step == "plusargs":
        print(workload_plusargs(args.design))
        return 0
    return {"window": window, "confirm": confirm, "summary": summary}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
