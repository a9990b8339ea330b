#!/usr/bin/env python3
import argparse
import contextlib
import importlib.util
import io
import re
import sys

TARGET_UTILIZATION_PCT = 54.0
TARGET_ASPECT = 1.5


def load_floorplan_check(path):
    spec = importlib.util.spec_from_file_location("check_floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checker", default="flow/check_floorplan.py")
    parser.add_argument("--settings", action="append")
    parser.add_argument("--max-die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="largest die that the slot takes, in um")
    parser.add_argument("--utilization", type=float, default=TARGET_UTILIZATION_PCT,
                        help="starting utilization that the outline is held to, in %")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True)
    args = parser.parse_args()

    # UTILIZATION AND ASPECT
    # The floorplan check computes both and keeps its findings in its own list.
    try:
        checker = load_floorplan_check(args.checker)
        settings = checker.read_settings(args.settings or ["flow/settings.tcl"])
        cells = checker.read_lef(args.lef)
        floorplan = checker.read_def(args.floorplan)
        report = io.StringIO()
        with contextlib.redirect_stdout(report):
            checker.check_floorplan(floorplan, cells, settings)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        print("CHECK outline FAIL cannot read the floorplan: %s" % error)
        return 1
    print(report.getvalue(), end="")

    utilization = re.search(r"utilization at floorplan ([\d.]+) %", report.getvalue())
    aspect = re.search(r"^die [\d.]+ x [\d.]+ um, aspect ([\d.]+)", report.getvalue(), re.M)
    if not utilization or not aspect:
        print("CHECK outline FAIL the floorplan check gave no utilization or aspect")
        return 1
    if abs(float(settings["core_utilization"]) * 100 - args.utilization) > 1e-6:
        checker.failures.append("the flow's utilization setting is not %.1f %%" % args.utilization)
    if float(settings["core_aspect"]) != TARGET_ASPECT:
        checker.failures.append("the flow's aspect setting is not %.1f" % TARGET_ASPECT)

    # DIE AREA
    x0, y0, x1, y1 = floorplan["die"]
    die_area = (x1 - x0) * (y1 - y0)
    print("die area %.1f um2" % die_area)

    # SLOT
    if args.max_die:
        max_width, max_height = args.max_die
        if x1 - x0 > max_width or y1 - y0 > max_height:
            checker.failures.append("die %.3f x %.3f um is larger than the slot's %.2f x %.2f um" % (
                x1 - x0, y1 - y0, max_width, max_height))

    figure = "utilization %s %%, aspect %s, die %.3f x %.3f um = %.1f um2" % (
        utilization.group(1), aspect.group(1), x1 - x0, y1 - y0, die_area)
    if args.max_die:
        figure += ", slot %.2f x %.2f um" % tuple(args.max_die)
    if checker.failures:
        print("CHECK outline FAIL %s; %s" % ("; ".join(checker.failures), figure))
        return 1
    print("CHECK outline PASS %s" % figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
