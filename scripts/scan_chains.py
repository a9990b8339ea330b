#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 8
PASS_THROUGH = ("BUF", "HB", "INV")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L")


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    loads = defaultdict(list)
    outputs = {}
    masters = {}
    for statement in text.split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
        if assign:
            loads[unescape(assign.group(2))].append(("PORT", unescape(assign.group(1))))
            continue
        instance = re.match(r"([A-Za-z]\w*)\s+(\\\S+|\w\S*)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        master, name = instance.group(1), unescape(instance.group(2))
        masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", instance.group(3)):
            net = unescape(net)
            if not net:
                continue
            if pin in OUTPUT_PINS:
                outputs[(name, pin)] = net
            else:
                loads[net].append((name, pin))
    return masters, loads, outputs


# CHAINS
def trace(port, masters, loads, outputs):
    """Returns the flop count and the number of inversions from port to its scan output."""
    def stops(net, inverted, depth):
        found = []
        if net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for name, pin in loads.get(net, []):
            if name == "PORT":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
                continue
            master = masters[name]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inverted))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", name, inverted))
            elif (master.startswith(PASS_THROUGH) and pin == "A" or master.startswith("AND2") and pin in ("A", "B")) \
                    and depth < 6:
                out = outputs.get((name, "Y"))
                if out:
                    found.extend(stops(out, inverted + master.startswith("INV"), depth + 1))
        return found

    net = port
    flops = 0
    inversions = 0
    visited = set()
    while True:
        found = stops(net, 0, 0)
        if len(found) != 1:
            return None, "breaks after %d flops at net %s (%d next stops)" % (flops, net, len(found))
        kind, item, inverted = found[0]
        inversions += inverted
        if kind == "port":
            return (flops, inversions, item, visited), None
        if item in visited:
            return None, "passes %s twice" % item
        visited.add(item)
        if kind == "flop":
            flops += 1
            inversions += 1
            net = outputs.get((item, "QN"))
        else:
            net = outputs.get((item, "Q"))
        if net is None:
            return None, "%s drives nothing" % item


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--stubs", required=True)
    parser.add_argument("--spares-on-chains", action="store_true")
    args = parser.parse_args()
    try:
        masters, loads, outputs = read_netlist(args.netlist)
    except OSError as error:
        print("CHECK scan_shift FAIL cannot read the netlist: %s" % error)
        return 1

    lengths = []
    inverts = []
    on_chains = set()
    for k in range(CHAIN_COUNT):
        result, problem = trace("scan_in[%d]" % k, masters, loads, outputs)
        if problem:
            print("CHECK scan_shift FAIL chain %d %s" % (k, problem))
            return 1
        flops, inversions, end, visited = result
        on_chains |= visited
        if end != "scan_out[%d]" % k:
            print("CHECK scan_shift FAIL chain %d ends at %s" % (k, end))
            return 1
        print("chain %d: %d flops, %s" % (k, flops, "inverting" if inversions % 2 else "true"))
        lengths.append(flops)
        inverts.append(inversions % 2)

    # SPARE FLOPS
    # They are plain flops off the chains, and the bench checks that each one takes its tie
    # on the scan clock, which shows that it hangs on a clock tree. Where the grade puts them
    # on the chains instead, each must be a scan flop that a chain passes, and the shift
    # itself shows its clock.
    spares_on_chains = 0
    spare_flops = sorted(name for name, master in masters.items()
                         if name.startswith("spare_") and master.startswith(("DFF", "SDF")))
    scan_spares = [name for name in spare_flops if masters[name].startswith("SDF")]
    if args.spares_on_chains:
        plain = [name for name in spare_flops if name not in scan_spares]
        off = [name for name in scan_spares if name not in on_chains]
        if not spare_flops or plain or off:
            problem = "no spare flops" if not spare_flops else \
                "spare flop %s is not a scan flop" % plain[0] if plain else "spare flop %s is on no chain" % off[0]
            print("CHECK scan_shift FAIL %s" % problem)
            return 1
        print("spare flops: %d, on the chains" % len(spare_flops))
        spares_on_chains = len(spare_flops)
        spare_flops = []
    elif scan_spares:
        print("CHECK scan_shift FAIL spare flop %s is a scan flop" % scan_spares[0])
        return 1
    else:
        print("spare flops: %d, off the chains" % len(spare_flops))

    for path in (args.stubs, args.header):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)

    # Taps, fillers and decaps have no simulation model, so they get empty modules.
    with open(args.stubs, "w") as stubs:
        for master in sorted(set(masters.values())):
            if master.startswith(PHYSICAL_ONLY):
                stubs.write("module %s;\nendmodule\n" % master)

    with open(args.header, "w") as header:
        header.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (CHAIN_COUNT, ", ".join(map(str, lengths))))
        header.write("localparam bit CHAIN_INVERTS [%d] = '{%s};\n" % (CHAIN_COUNT, ", ".join(map(str, inverts))))
        header.write("localparam int SPARE_FLOPS = %d;\n" % len(spare_flops))
        header.write("localparam int SPARE_FLOPS_ON_CHAINS = %d;\n" % spares_on_chains)
        header.write("function automatic int spare_flops_untied();\n  int count = 0;\n")
        for name in spare_flops:
            header.write("  count += int'(dut.%s.QN !== 1'b1);\n" % name)
        header.write("  return count;\nendfunction\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
