#!/usr/bin/env python3
"""Draw the global route's track use from a guide list as a PNG.

Usage: congestion_picture.py GUIDES PNG [BIN_UM]
GUIDES is written by scripts/routing_shapes.tcl. Each bin shows the busiest of M2 to M7:
the length of guide on that layer over the length of its tracks in the bin.
"""

import sys

import numpy

from layout_picture import write_png

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def read(path):
    die = None
    pitches = {}
    directions = {}
    blocks = []
    guides = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "die":
                die = [float(value) for value in fields[1:]]
            elif fields[0] == "gcell":
                continue
            elif fields[0] == "layer":
                directions[fields[1]] = fields[2]
                pitches[fields[1]] = float(fields[3])
            elif fields[0] == "block":
                blocks.append([float(value) for value in fields[1:]])
            elif fields[0] in directions and len(fields) == 5:
                if fields[0] in LAYERS:
                    guides.append((fields[0], *[float(value) for value in fields[1:]]))
                continue
            else:
                raise SystemExit(f"congestion_picture: unreadable line: {line.strip()}")
    if die is None or not guides:
        raise SystemExit("congestion_picture: no die or no guides")
    return die, pitches, directions, blocks, guides


def spread(low, high, size, count):
    """Bins touched by [low, high) and the length inside each."""
    first = max(int(low // size), 0)
    last = min(int((high - 1e-9) // size), count - 1)
    for index in range(first, last + 1):
        overlap = min(high, (index + 1) * size) - max(low, index * size)
        if overlap > 0:
            yield index, overlap


def main():
    guides_path, png_path = sys.argv[1], sys.argv[2]
    size = float(sys.argv[3]) if len(sys.argv) > 3 else 2.0
    die, pitches, directions, blocks, guides = read(guides_path)
    columns = int(numpy.ceil((die[2] - die[0]) / size))
    rows = int(numpy.ceil((die[3] - die[1]) / size))
    usage = {layer: numpy.zeros((rows, columns)) for layer in LAYERS}

    # guide length per bin, along the layer's direction
    for layer, x0, y0, x1, y1 in guides:
        along_x = directions[layer] == "horizontal"
        height = y1 - y0
        width = x1 - x0
        for row, overlap_y in spread(y0 - die[1], y1 - die[1], size, rows):
            for column, overlap_x in spread(x0 - die[0], x1 - die[0], size, columns):
                if along_x:
                    usage[layer][row, column] += overlap_x * overlap_y / height
                else:
                    usage[layer][row, column] += overlap_y * overlap_x / width

    # the busiest layer of each bin
    ratio = numpy.zeros((rows, columns))
    for layer in LAYERS:
        capacity = size * size / pitches[layer]
        ratio = numpy.maximum(ratio, usage[layer] / capacity)

    # white through yellow to red at full use, black where it is over
    scale = 4
    image = numpy.zeros((rows * scale, columns * scale, 3), dtype=numpy.uint8)
    value = numpy.clip(ratio, 0.0, 1.0)
    red = numpy.full_like(value, 255.0)
    green = numpy.where(value < 0.5, 255.0, 255.0 * (1.0 - (value - 0.5) * 2.0))
    blue = numpy.where(value < 0.5, 255.0 * (1.0 - value * 2.0), 0.0)
    cells = numpy.stack([red, green, blue], axis=-1)
    cells[ratio > 1.0] = (0, 0, 0)
    image[:] = numpy.kron(cells[::-1], numpy.ones((scale, scale, 1))).astype(numpy.uint8)

    # block outlines
    for x0, y0, x1, y1 in blocks:
        left = int((x0 - die[0]) / size * scale)
        right = min(int((x1 - die[0]) / size * scale), columns * scale - 1)
        top = rows * scale - 1 - min(int((y1 - die[1]) / size * scale), rows * scale - 1)
        bottom = rows * scale - 1 - int((y0 - die[1]) / size * scale)
        image[top:bottom + 1, [left, right]] = (60, 60, 200)
        image[[top, bottom], left:right + 1] = (60, 60, 200)

    write_png(png_path, image)
    busiest = {layer: float((usage[layer] / (size * size / pitches[layer])).max()) for layer in LAYERS}
    print("congestion_picture: busiest bin per layer " + ", ".join(f"{layer} {busiest[layer]:.2f}" for layer in LAYERS))
    print(f"congestion_picture: {int((ratio > 0.8).sum())} of {ratio.size} bins over 80%, {int((ratio > 1.0).sum())} over 100%")


if __name__ == "__main__":
    main()
