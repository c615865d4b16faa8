#!/usr/bin/env python3
import argparse
import collections
import re
import sys

EDGES = ("north", "south", "east", "west")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.001
LISTED = 10


def read_order(path):
    """Pin names in the committed order, in groups of (edge, from, to, names)."""
    groups = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) == 3 and words[0] in EDGES:
                groups.append((words[0], float(words[1]), float(words[2]), []))
                continue
            if len(words) != 1:
                sys.exit("pin_order: %s: cannot read '%s'" % (path, line.strip()))
            if not groups:
                groups.append((None, None, None, []))
            bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", words[0])
            if bus:
                name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                groups[-1][3].extend("%s[%d]" % (name, bit) for bit in range(first, last + step, step))
            else:
                groups[-1][3].append(words[0])
    return groups


def read_lef(path):
    """Macro size and, for every pin, its use and the layers and rectangles of its ports."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in pins:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if size is None:
        sys.exit("pin_order: %s has no macro size" % path)
    return size, pins


def place(shapes, size):
    """Edge, position along it (west to east or south to north) and layer of a pin."""
    width, height = size
    for layer, (left, bottom, right, top) in shapes:
        if abs(top - height) < TOLERANCE:
            return "north", (left + right) / 2, layer
        if abs(bottom) < TOLERANCE:
            return "south", (left + right) / 2, layer
        if abs(left) < TOLERANCE:
            return "west", (bottom + top) / 2, layer
        if abs(right - width) < TOLERANCE:
            return "east", (bottom + top) / 2, layer
    return None, None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("order")
    arguments = parser.parse_args()

    groups = read_order(arguments.order)
    size, pins = read_lef(arguments.lef)
    errors = []

    # supply pins
    for name, use in SUPPLIES.items():
        if name not in pins:
            errors.append("no supply pin %s" % name)
        elif pins[name]["use"] != use:
            errors.append("%s is USE %s, not %s" % (name, pins[name]["use"], use))

    # the same pins
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    ordered = [name for group in groups for name in group[3]]
    repeated = sorted(name for name, count in collections.Counter(ordered).items() if count > 1)
    missing = sorted(set(ordered) - set(signals))
    extra = sorted(set(signals) - set(ordered))
    if repeated:
        errors.append("listed twice in %s: %s" % (arguments.order, " ".join(repeated)))
    if missing:
        errors.append("in %s, not in the LEF: %s" % (arguments.order, " ".join(missing)))
    if extra:
        errors.append("in the LEF, not in %s: %s" % (arguments.order, " ".join(extra)))

    # edge, span and order of each group
    # A file without edges lists every pin along one edge.
    placed = {name: place(pin["shapes"], size) for name, pin in signals.items()}
    layers = collections.Counter()
    for edge, start, end, names in groups:
        names = [name for name in names if name in placed]
        if edge is None:
            edges = sorted(set(placed[name][0] for name in names), key=str)
            if len(edges) != 1:
                errors.append("pins on %s, so the order is not defined" % " and ".join(map(str, edges)))
                continue
            edge = edges[0]
        for name in names:
            where, position, layer = placed[name]
            layers[(where, layer)] += 1
            if where is None:
                errors.append("%s does not reach the die edge" % name)
            elif where != edge:
                errors.append("%s is on the %s edge, not %s" % (name, where, edge))
            elif start is not None and not start - TOLERANCE <= position <= end + TOLERANCE:
                errors.append("%s at %.3f um, outside %s %g to %g" % (name, position, edge, start, end))
        found = sorted((name for name in names if placed[name][0] == edge), key=lambda name: placed[name][1])
        expected = [name for name in names if placed[name][0] == edge]
        stretch = edge if start is None else "%s %g to %g um" % (edge, start, end)
        wrong = [(index, want, have) for index, (want, have) in enumerate(zip(expected, found))
                 if want != have]
        for index, want, have in wrong[:LISTED]:
            errors.append("%s, place %d: %s expected, %s found at %.3f um"
                          % (stretch, index + 1, want, have, placed[have][1]))
        if len(wrong) > LISTED:
            errors.append("%s: %d more places out of order" % (stretch, len(wrong) - LISTED))

    for (edge, layer), count in sorted(layers.items(), key=str):
        print("pin_order: %s %s edge, %d pins on %s" % (arguments.lef, edge, count, layer))
    if errors:
        for error in errors:
            print("pin_order: FAIL %s" % error)
        return 1
    print("pin_order: %s matches %s, %d pins and %s" % (arguments.lef, arguments.order, len(ordered),
                                                        " ".join(sorted(SUPPLIES))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
