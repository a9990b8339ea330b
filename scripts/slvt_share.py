#!/usr/bin/env python3
import argparse
import importlib.util
import os
import sys

MAX_SHARE_PCT = 32.0
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checker", default="flow/check_floorplan.py")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    args = parser.parse_args()
    if not os.path.exists(args.layout):
        print("CHECK slvt_share FAIL no layout %s" % args.layout)
        return 1

    spec = importlib.util.spec_from_file_location("check_floorplan", args.checker)
    reader = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(reader)
    cells = reader.read_lef(args.lef)
    layout = reader.read_def(args.layout)

    # COUNT BY THRESHOLD VOLTAGE
    # Taps, fillers and decaps carry no logic and are left out, as are the SRAMs. Spare
    # cells are counted on their own line, so that they do not dilute the design's share.
    counts = {"R": 0, "L": 0, "SL": 0}
    spares = {"R": 0, "L": 0, "SL": 0}
    for name, component in layout["components"].items():
        master = component["master"]
        if master not in cells:
            print("CHECK slvt_share FAIL no LEF view of %s (%s)" % (master, name))
            return 1
        if cells[master]["class"].startswith("BLOCK") or cells[master]["class"] in PHYSICAL_CLASSES:
            continue
        flavour = master.rsplit("_", 1)[-1]
        if flavour not in counts:
            print("CHECK slvt_share FAIL %s (%s) is no ASAP7 standard cell" % (master, name))
            return 1
        (spares if name.startswith("spare_") else counts)[flavour] += 1

    total = sum(counts.values())
    if total == 0:
        print("CHECK slvt_share FAIL no standard cells in %s" % args.layout)
        return 1
    share = 100.0 * counts["SL"] / total
    print("standard cells %d: RVT %d, LVT %d, SLVT %d" % (total, counts["R"], counts["L"], counts["SL"]))
    print("spare cells %d: RVT %d, LVT %d, SLVT %d, not in the share" % (
        sum(spares.values()), spares["R"], spares["L"], spares["SL"]))
    verdict = "PASS" if share <= MAX_SHARE_PCT else "FAIL"
    print("CHECK slvt_share %s %.1f %% SLVT (%d of %d, limit %.0f %%)" % (verdict, share, counts["SL"], total, MAX_SHARE_PCT))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
