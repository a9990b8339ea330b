"""Scratch DEF for routing the touched nets of a metal-only change, and the splice back.

scratch: every net that the change did not touch becomes a special net whose wires, vias
and patches are fixed shapes, so that the router can neither move nor reroute it and a
lower top layer routes only the touched nets.
splice: the touched nets take their wiring from the routed scratch DEF, and every other
line of the changed DEF stays as it is.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def layer_widths(lef):
    widths = {}
    layer = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" " * 4):
            layer = words[1]
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return widths


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    if not match:
        sys.exit(f"scratch: no {name} section")
    end = text.index(f"END {name}", match.end())
    return match.start(), match.end(), end


def net_blocks(body):
    blocks = re.split(r"\n(?=\s*- )", "\n" + body)
    return [block.strip("\n") for block in blocks if block.strip()]


def net_name(block):
    return block.split()[1]


def ndr_widths(text):
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if match:
        for rule in re.split(r"\n\s*- ", "\n" + match.group(1))[1:]:
            name = rule.split()[0]
            rules[name] = {layer: int(width) for layer, width in
                           re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}
    return rules


# Shapes of one routed statement: rectangles by layer and vias at points.
def statement_shapes(statement, width):
    tokens = re.findall(r"\([^)]*\)|\S+", statement)
    layer = tokens[0]
    rects = []
    vias = []
    previous = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token in ("TAPER",):
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if token == "VIRTUAL":
            previous = None
            index += 2
            continue
        if token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 1].strip("()").split())
            x, y = previous[:2]
            rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            index += 2
            continue
        if token.startswith("("):
            values = token.strip("()").split()
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else width // 2
            if previous is not None:
                half = width // 2 + width % 2
                x0, y0, e0 = previous
                if y0 == y:
                    rects.append((layer, min(x0, x) - max(e0, extension), y - half,
                                  max(x0, x) + max(e0, extension), y + half))
                else:
                    rects.append((layer, x - half, min(y0, y) - max(e0, extension),
                                  x + half, max(y0, y) + max(e0, extension)))
            previous = (x, y, extension)
            index += 1
            continue
        vias.append((layer, token, previous[0], previous[1]))
        index += 1
    return rects, vias


def special_block(block, widths, rules):
    head, _, _ = block.partition("+")
    use = re.search(r"\+ USE (\S+)", block)
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
    statements = re.split(r"\+ ROUTED |\n\s*NEW ", block)[1:]
    lines = []
    for statement in statements:
        statement = statement.split(" + ")[0].strip().rstrip(";").strip()
        if not statement:
            continue
        layer = statement.split()[0]
        width = widths.get(layer, 0)
        if rule and "TAPER" not in statement.split():
            width = max(width, rules.get(rule.group(1), {}).get(layer, width))
        rects, vias = statement_shapes(statement, width)
        for layer_name, x0, y0, x1, y1 in rects:
            if x1 - x0 >= y1 - y0:
                size = y1 - y0
                centre = (y0 + y1) // 2
                lines.append(f"{layer_name} {size + (y0 + y1) % 2} ( {x0} {centre} 0 ) ( {x1} * 0 )")
            else:
                size = x1 - x0
                centre = (x0 + x1) // 2
                lines.append(f"{layer_name} {size + (x0 + x1) % 2} ( {centre} {y0} 0 ) ( * {y1} 0 )")
        for layer_name, via, x, y in vias:
            lines.append(f"{layer_name} 0 ( {x} {y} ) {via}")
    text = head.rstrip()
    if use:
        text += f" + USE {use.group(1)}"
    if lines:
        text += "\n      + FIXED " + "\n      NEW ".join(lines)
    return text + " ;"


def pins(block):
    head = block.partition("+")[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routed_layers(block):
    return {int(layer) for layer in re.findall(r"(?:\+ ROUTED|NEW) M(\d+)", block)}


def unrouted(block):
    head = block.partition("+")[0].rstrip()
    for attribute in ("USE", "NONDEFAULTRULE"):
        match = re.search(rf"\+ {attribute} (\S+)", block)
        if match:
            head += f" + {attribute} {match.group(1)}"
    return head + " ;"


def routing(block):
    match = re.search(r"\+ ROUTED (.*?)\s*;\s*$", block, re.S)
    return match.group(1) if match else ""


# Every touched net is routed anew on the layers of the change. A touched net whose old
# wires reach higher changes those layers too, so the change avoids such nets where it can.
def scratch(args):
    text = open(args.changed).read()
    touched = set(open(args.touched).read().split())
    widths = layer_widths(args.lef)
    rules = ndr_widths(text)
    start, body_start, end = section(text, "NETS")
    kept = []
    fixed = []
    for block in net_blocks(text[body_start:end]):
        if net_name(block) in touched:
            kept.append(unrouted(block))
        else:
            fixed.append(special_block(block, widths, rules))
    if len(kept) != len(touched):
        sys.exit(f"scratch: {len(kept)} of {len(touched)} touched nets found in the DEF")
    nets = f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n"
    text = text[:start] + nets + text[end:]
    special_start, special_body, special_end = section(text, "SPECIALNETS")
    count = int(re.match(r"SPECIALNETS (\d+)", text[special_start:]).group(1)) + len(fixed)
    text = (text[:special_start] + f"SPECIALNETS {count} ;\n" + text[special_body:special_end]
            + "\n".join(fixed) + "\n" + text[special_end:])
    open(args.out, "w").write(text)
    print(f"scratch: {len(kept)} nets to route, {len(fixed)} other nets held as special nets")


# Nets of the base whose wires reach above the top layer of the change.
def high(args):
    text = open(args.changed).read()
    top = int(args.top_layer.lstrip("M"))
    _, body_start, end = section(text, "NETS")
    names = [net_name(block) for block in net_blocks(text[body_start:end])
             if max(routed_layers(block), default=0) > top]
    open(args.out, "w").write("".join(name + "\n" for name in names))
    print(f"high: {len(names)} nets reach above {args.top_layer}")


def splice(args):
    changed = open(args.changed).read()
    routed = open(args.routed).read()
    touched = set(open(args.touched).read().split())
    _, routed_start, routed_end = section(routed, "NETS")
    new_blocks = {net_name(block): block for block in net_blocks(routed[routed_start:routed_end])}
    start, body_start, end = section(changed, "NETS")
    blocks = []
    replaced = 0
    for block in net_blocks(changed[body_start:end]):
        name = net_name(block)
        if name in touched:
            if name not in new_blocks or not routing(new_blocks[name]):
                sys.exit(f"splice: net {name} has no routing in {args.routed}")
            block = new_blocks[name]
            replaced += 1
        blocks.append(block)
    if replaced != len(touched):
        sys.exit(f"splice: {replaced} of {len(touched)} touched nets found")
    text = changed[:body_start] + "\n".join(blocks) + "\n" + changed[end:]
    open(args.out, "w").write(text)
    print(f"splice: {replaced} nets take their new wiring")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["high", "scratch", "splice"])
    parser.add_argument("--changed", required=True, help="DEF after the connection changes")
    parser.add_argument("--touched", help="names of the touched nets")
    parser.add_argument("--lef", help="technology LEF, for the scratch step")
    parser.add_argument("--top-layer", default="M4", help="top layer of the new routing")
    parser.add_argument("--routed", help="routed scratch DEF, for the splice step")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    {"high": high, "scratch": scratch, "splice": splice}[args.step](args)


if __name__ == "__main__":
    main()
