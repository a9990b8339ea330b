#!/usr/bin/env python3
"""Sum the sign-off's instance power over named register groups."""

import argparse
import fnmatch
import sys
from pathlib import Path

GROUPS = {
    "sclk configuration shadow": ["u_regs.s_*"],
    "sclk status holds": ["u_regs.sstat_*_hold*"],
    "fclk configuration shadow": ["u_regs.f_*"],
    "fclk status holds": ["u_regs.fstat_*_hold*"],
    "register clock gates": ["u_regs.u_*_gate.u_icg"],
    "SRAM clock gates": ["u_buffer.g_bank*_gate.u_icg"],
    "SRAM clock buffers": ["*u_sram_u_macro_*clk_buffer", "*_gate_u_icg_buffer", "*_sram_trunk"],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    args = parser.parse_args()

    table = Path(args.signoff) / "power" / "instances.tsv"
    if not table.is_file():
        sys.exit(f"power-groups: no file {table}")
    power = {name: [0, 0.0] for name in GROUPS}
    with table.open() as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power-groups: unexpected header in {table}")
        for number, line in enumerate(lines, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power-groups: unparsed line {number} of {table}")
            instance, cell, total = fields[0], fields[1], float(fields[-1])
            if cell.startswith(("FILLER", "TAPCELL")):
                continue
            for name, patterns in GROUPS.items():
                if any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns):
                    power[name][0] += 1
                    power[name][1] += total
                    break

    print(f"{'Group':30s} {'Cells':>6s} {'mW':>8s}")
    for name, (count, total) in power.items():
        if count == 0:
            print(f"{name:30s} {'none':>6s} {'-':>8s}")
        else:
            print(f"{name:30s} {count:6d} {total * 1e3:8.3f}")


if __name__ == "__main__":
    main()
