"""Routing shapes that differ between two DEF files of one block, layer by layer."""

import argparse
import collections
import re
import sys

NUMBER = r"-?\d+"


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        layers = []
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name, layers = words[1], []
            elif name and words[0] == "LAYER":
                layers.append(words[1].rstrip(";"))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                vias[name] = layers
                name = None
    return vias


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


def read_def_vias(text):
    vias = {}
    for block in re.split(r"\n\s*- ", section(text, "VIAS"))[1:]:
        name = block.split()[0]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", block)
        if layers:
            vias[name] = list(layers.groups())
        else:
            vias[name] = re.findall(r"\+ RECT (\S+)", block)
    return vias


# One item a layer for each wire segment, patch or via of a net, with its net.
def routing_items(text, vias, special):
    items = collections.defaultdict(collections.Counter)
    body = section(text, "SPECIALNETS" if special else "NETS")
    for block in re.split(r"\n\s*- ", body)[1:]:
        net = block.split()[0]
        for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", block)[1:]:
            statement = re.sub(r"\+ (?:SHAPE|MASK|STYLE) \S+", "", statement)
            statement = statement.split("+")[0].strip().rstrip(";").strip()
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            items[layer][(net, statement)] += 1
            last = words[-1]
            if last in vias:
                for via_layer in vias[last]:
                    if via_layer != layer:
                        items[via_layer][(net, statement)] += 1
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    args = parser.parse_args()

    lef_vias = read_lef_vias(args.lef)
    counts = {}
    nets = collections.defaultdict(set)
    for special in (False, True):
        per_file = []
        for path in (args.base, args.changed):
            text = open(path).read()
            vias = dict(lef_vias)
            vias.update(read_def_vias(text))
            per_file.append(routing_items(text, vias, special))
        base, changed = per_file
        if not base:
            sys.exit(f"MASKS: no {'special ' if special else ''}routing read from {args.base}")
        for layer in set(base) | set(changed):
            removed = base[layer] - changed[layer]
            added = changed[layer] - base[layer]
            total = counts.setdefault(layer, [0, 0])
            total[0] += sum(removed.values())
            total[1] += sum(added.values())
            for net, _ in list(removed) + list(added):
                nets[layer].add(net)

    def order(layer):
        match = re.match(r"([A-Za-z]+)(\d+)", layer)
        return (int(match.group(2)), match.group(1)) if match else (99, layer)

    print(f"{'Layer':8}{'removed':>9}{'added':>9}{'nets':>7}")
    for layer in sorted(counts, key=order):
        removed, added = counts[layer]
        print(f"{layer:8}{removed:9d}{added:9d}{len(nets[layer]):7d}")
    changed = [layer for layer in sorted(counts, key=order) if sum(counts[layer])]
    held = [layer for layer in sorted(counts, key=order) if not sum(counts[layer])]
    print("MASKS changed: " + (" ".join(changed) or "none"))
    print("MASKS held: " + (" ".join(held) or "none"))


if __name__ == "__main__":
    main()
