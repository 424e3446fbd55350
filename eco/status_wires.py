import argparse
import re
import sys


def net_blocks(lines):
    """Yield (start, end, name) of every net of the NETS section, end exclusive."""
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            return
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            start, name = number, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            yield start, number + 1, name
            start = None


def routing_start(block):
    """Index of the line that opens the wiring, or None for a net without wiring."""
    for index, line in enumerate(block):
        if re.match(r"\s*\+ (ROUTED|FIXED|COVER)\b", line):
            return index
    return None


def unrouted(block):
    first = routing_start(block)
    if first is None:
        return block
    kept = block[:first]
    kept[-1] = kept[-1].rstrip() + " ;\n"
    return kept


STATEMENT = re.compile(
    r"\s*(?:\+ ROUTED|NEW) (M\d+) (?:TAPER )?\( (\d+) (\d+) \)"
    r"(?: \( (\*|\d+) (\*|\d+) \))?(?: (VIA\S*|RECT \(.*\)))?\s*;?\s*$")


def element(statement):
    """The shape of one wiring statement: a segment, a via or a patch, with its layer number."""
    match = STATEMENT.match(statement)
    if not match:
        raise SystemExit(f"FAIL: cannot read wiring statement: {statement.strip()}")
    layer = int(match.group(1)[1:])
    x1, y1 = int(match.group(2)), int(match.group(3))
    if match.group(4) is not None:
        x2 = x1 if match.group(4) == "*" else int(match.group(4))
        y2 = y1 if match.group(5) == "*" else int(match.group(5))
        kind = "segment"
    else:
        x2, y2 = x1, y1
        kind = "point"
    tail = match.group(6) or ""
    if kind == "segment" and tail.startswith("VIA"):
        raise SystemExit(f"FAIL: via at the end of a segment is not handled: {statement.strip()}")
    if tail.startswith("VIA"):
        kind = "via"
    elif tail.startswith("RECT"):
        kind = "patch"
    return {"kind": kind, "layer": layer, "box": (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)),
            "via": tail if kind == "via" else ""}


def on_pin(shape, box):
    return shape["kind"] == "via" and shape["layer"] == 1 and \
        box[0] <= shape["box"][0] <= box[2] and box[1] <= shape["box"][1] <= box[3]


def shape_layers(shape):
    """Mask layers of a shape: its metal, or both metals and the cut of a via."""
    if shape["kind"] == "via":
        return {f"M{shape['layer']}", f"V{shape['layer']}", f"M{shape['layer'] + 1}"}
    return {f"M{shape['layer']}"}


def shape_nodes(shape):
    """The (metal, x, y) points where a shape meets others: segment ends, or a via's two metals."""
    x1, y1, x2, y2 = shape["box"]
    if shape["kind"] == "via":
        return [(shape["layer"], x1, y1), (shape["layer"] + 1, x1, y1)]
    if shape["kind"] == "segment":
        return [(shape["layer"], x1, y1), (shape["layer"], x2, y2)]
    return [(shape["layer"], x1, y1)]


def lies_on(node, shape):
    layer, x, y = node
    if shape["kind"] == "segment" and shape["layer"] == layer:
        x1, y1, x2, y2 = shape["box"]
        return x1 <= x <= x2 and y1 <= y <= y2
    return node in shape_nodes(shape)


def cut(block, boxes, name, allowed):
    """Removes the via onto each cut pin, then every dead end that no longer leads to a pin.

    Shapes on held layers stay, and so does a shape that ends on one, so that no held via is
    left without its metal.
    """
    first = routing_start(block)
    if first is None:
        raise SystemExit(f"FAIL: net {name} has no wiring to cut")
    head = block[:first]
    statements = block[first:]
    ended = statements[-1].rstrip().endswith(";")
    shapes = [element(statement) for statement in statements]
    alive = [True] * len(shapes)
    removed = 0
    for index, shape in enumerate(shapes):
        if any(on_pin(shape, box) for box in boxes):
            alive[index] = False
            removed += 1
    if removed < len(boxes):
        raise SystemExit(f"FAIL: net {name}: {removed} vias found on {len(boxes)} pins to cut")
    wires = [index for index, shape in enumerate(shapes) if shape["kind"] in ("segment", "via")]
    held = {index for index in wires if not shape_layers(shapes[index]) <= allowed}
    pins = {index for index in wires if shapes[index]["kind"] == "via" and shapes[index]["layer"] == 1}
    changed = True
    while changed:
        changed = False
        for index in wires:
            if not alive[index] or index in held or index in pins:
                continue
            ends = shape_nodes(shapes[index])
            users = [[other for other in wires if alive[other] and lies_on(node, shapes[other])] for node in ends]
            dead = any(len(group) == 1 for group in users)
            on_held = any(other in held for group in users for other in group)
            if dead and not on_held:
                alive[index] = False
                changed = True
    for index, shape in enumerate(shapes):
        if shape["kind"] == "patch":
            alive[index] = any(alive[other] and lies_on(shape_nodes(shape)[0], shapes[other]) for other in wires)
    kept = [statement for index, statement in enumerate(statements) if alive[index]]
    print(f"net {name}: {len(statements) - len(kept)} of {len(statements)} statements removed")
    if not kept:
        return unrouted(head + statements)
    kept[0] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", kept[0])
    if ended and not kept[-1].rstrip().endswith(";"):
        kept[-1] = kept[-1].rstrip() + " ;\n"
    return head + kept


def strip(arguments):
    lines = open(arguments.edited).readlines()
    routed = {line.strip() for line in open(arguments.route_nets) if line.strip()}
    boxes = {}
    for line in open(arguments.cut_pins):
        fields = line.split()
        if fields:
            boxes.setdefault(fields[0], []).append(tuple(int(value) for value in fields[3:7]))
    out = []
    previous = 0
    seen = set()
    for start, end, name in net_blocks(lines):
        out.extend(lines[previous:start])
        block = lines[start:end]
        if name in routed:
            block = unrouted(block)
            seen.add(name)
        elif name in boxes:
            block = cut(block, boxes[name], name, set(arguments.layers.split()))
            seen.add(name)
        out.extend(block)
        previous = end
    out.extend(lines[previous:])
    missing = (routed | set(boxes)) - seen
    if missing:
        raise SystemExit(f"FAIL: nets not found in {arguments.edited}: {' '.join(sorted(missing))}")
    open(arguments.out, "w").writelines(out)
    print(f"stripped {len(routed)} nets, cut {sum(len(b) for b in boxes.values())} pins of {len(boxes)} nets")


def splice(arguments):
    routed = {line.strip() for line in open(arguments.route_nets) if line.strip()}
    scratch = open(arguments.routed).readlines()
    wiring = {}
    for start, end, name in net_blocks(scratch):
        if name in routed:
            block = scratch[start:end]
            first = routing_start(block)
            if first is None:
                if len(re.findall(r"\( \S+ \S+ \)", "".join(block))) < 2:
                    wiring[name] = None
                    continue
                raise SystemExit(f"FAIL: net {name} was not routed")
            wiring[name] = block[first:]
    missing = routed - set(wiring)
    if missing:
        raise SystemExit(f"FAIL: routed nets missing from {arguments.routed}: {' '.join(sorted(missing))}")
    lines = open(arguments.stripped).readlines()
    out = []
    previous = 0
    for start, end, name in net_blocks(lines):
        out.extend(lines[previous:start])
        block = lines[start:end]
        if wiring.get(name):
            if routing_start(block) is not None:
                raise SystemExit(f"FAIL: net {name} still has wiring in {arguments.stripped}")
            block[-1] = block[-1].rstrip().rstrip(";").rstrip() + "\n"
            block = block + wiring[name]
        out.extend(block)
        previous = end
    out.extend(lines[previous:])
    open(arguments.out, "w").writelines(out)
    print(f"spliced the wiring of {sum(1 for lines in wiring.values() if lines)} nets, "
          f"{sum(1 for lines in wiring.values() if not lines)} left with one pin")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("strip")
    command.add_argument("--edited", required=True)
    command.add_argument("--route-nets", required=True)
    command.add_argument("--cut-pins", required=True)
    command.add_argument("--layers", required=True, help="mask layers that the change may alter")
    command.add_argument("--out", required=True)
    command.set_defaults(run=strip)
    command = commands.add_parser("splice")
    command.add_argument("--stripped", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--route-nets", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=splice)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
