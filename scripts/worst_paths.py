import argparse
import re
import sys
from pathlib import Path


# PATHS OF ONE REPORT
# Every path of a full report has a start, an end, a group and a slack line.
def read_paths(report):
    paths = []
    start = end = group = None
    for line in report.read_text().splitlines():
        fields = line.split()
        if line.startswith("Startpoint:"):
            start = fields[1]
        elif line.startswith("Endpoint:"):
            end = fields[1]
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        elif re.match(r"^\s*-?\d+\.\d+\s+slack \((MET|VIOLATED)\)", line):
            if None in (start, end, group):
                sys.exit(f"{report}: slack line without start, end or group")
            paths.append((group, float(fields[0]) * 1000, start, end))
            start = end = group = None
    if not paths:
        sys.exit(f"{report}: no paths")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="output folder of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    timing = Path(args.signoff) / "timing" / "func"
    cases = [("setup", "SS", "setup.rpt", ["sclk", "fclk"]), ("hold", "FF", "hold.rpt", ["sclk", "fclk", "pclk", "tclk"])]
    for side, corner, name, groups in cases:
        report = timing / corner / name
        if not report.exists():
            sys.exit(f"no report {report}")
        paths = read_paths(report)
        for group in groups:
            chosen = sorted((path for path in paths if path[0] == group), key=lambda path: path[1])[: args.count]
            if not chosen:
                sys.exit(f"{report}: no path in group {group}")
            print(f"{group} {side} {corner}")
            for _, slack, start, end in chosen:
                print(f"  {slack:7.1f} ps  {start} -> {end}")


main()
