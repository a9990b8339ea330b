import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


# NETS AND INSTANCES OF THE LAYOUT
# Every connection of a net is a pin of an instance or a port (PIN), and stands before the
# first '+' of the net's entry.
def read_def(path):
    text = Path(path).read_text()
    components = text.index("\nCOMPONENTS ")
    components_end = text.index("\nEND COMPONENTS", components)
    instances = {plain(match.group(1)) for match in
                 re.finditer(r"^\s*- (\S+) ", text[components:components_end], re.M)}
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name, _, rest = entry.partition(" ")
        head = re.split(r"\s\+\s|;", rest, maxsplit=1)[0]
        pins = set()
        for owner, pin in CONNECTION.findall(head):
            pins.add(f"port {plain(pin)}" if owner == "PIN" else f"{plain(owner)}:{plain(pin)}")
        nets[plain(name)] = pins
    return instances, nets


# NETS AND INSTANCES OF THE PARASITICS
def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                net = plain(names.get(line.split()[1], line.split()[1]))
                if net in nets:
                    raise SystemExit(f"SPEF MISMATCH {path}: net {net} is extracted twice")
                nets[net] = set()
                section = None
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = None
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif fields:
                    section = None
            elif section == "conn":
                fields = line.split()
                if len(fields) < 2:
                    continue
                kind, node = fields[0], fields[1]
                if kind == "*P":
                    nets[net].add(f"port {plain(names.get(node, node))}")
                elif kind == "*I":
                    owner, _, pin = node.rpartition(":")
                    nets[net].add(f"{plain(names.get(owner, owner))}:{pin}")
                else:
                    raise SystemExit(f"SPEF MISMATCH {path}: unparsed connection line: {line.strip()}")
    if not nets:
        raise SystemExit(f"SPEF MISMATCH {path}: no extracted net")
    return nets


# COMPARISON
# The parasitics belong to the layout when every extracted net is a net of the layout with
# exactly its connections, and every net of the layout with two or more connections is
# extracted.
def compare(instances, layout_nets, spef_nets, path, shown):
    faults = []
    for net, pins in sorted(spef_nets.items()):
        if net not in layout_nets:
            faults.append(f"extracted net {net} is not in the layout")
            continue
        if pins != layout_nets[net]:
            missing = sorted(layout_nets[net] - pins)[:3]
            extra = sorted(pins - layout_nets[net])[:3]
            faults.append(f"net {net} connects {len(pins)} pins in the parasitics and "
                          f"{len(layout_nets[net])} in the layout (missing {missing}, extra {extra})")
        for pin in pins:
            owner = pin.rpartition(":")[0]
            if not pin.startswith("port ") and owner not in instances:
                faults.append(f"net {net} reaches instance {owner}, which the layout does not hold")
    for net, pins in sorted(layout_nets.items()):
        if len(pins) >= 2 and net not in spef_nets:
            faults.append(f"layout net {net} with {len(pins)} connections is not extracted")
    if faults:
        print(f"SPEF MISMATCH {path}: {len(faults)} differences against the layout")
        for fault in faults[:shown]:
            print(f"  {fault}")
        return False
    print(f"SPEF MATCH {path}: {len(spef_nets)} nets with their "
          f"{sum(len(pins) for pins in spef_nets.values())} connections")
    return True


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# RUN OF THE PARASITICS
# The sign-off writes its parasitics under its own folder, whose report lists the hash of
# every input. The layout that is timed must be one of them.
def check_run(layout, spef_paths, report):
    folders = {Path(path).resolve().parent.parent for path in spef_paths}
    reports = [Path(report)] if report else [folder / "report.json" for folder in folders]
    layout_hash = digest(layout)
    for path in reports:
        if not path.exists():
            print(f"SPEF MISMATCH no sign-off report {path} beside the parasitics")
            return False
        inputs = json.loads(path.read_text()).get("inputs", {})
        if layout_hash not in inputs.values():
            print(f"SPEF MISMATCH the run of {path} read no layout with the content of {layout}")
            return False
        print(f"SPEF RUN {path} read this layout as {[name for name, value in inputs.items() if value == layout_hash]}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--report", help="the sign-off report of the run that wrote the parasitics")
    parser.add_argument("--shown", type=int, default=5)
    parser.add_argument("spef", nargs="+")
    args = parser.parse_args()
    if not check_run(args.layout, args.spef, args.report):
        sys.exit(1)
    instances, layout_nets = read_def(args.layout)
    results = {}
    for path in args.spef:
        content = digest(path)
        if content not in results:
            results[content] = compare(instances, layout_nets, read_spef(path), path, args.shown)
        else:
            print(f"SPEF SAME {path} holds the content of a file compared above")
    sys.exit(0 if all(results.values()) else 1)


if __name__ == "__main__":
    main()
