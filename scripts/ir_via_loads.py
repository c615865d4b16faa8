#!/usr/bin/env python3
"""Split each partition copy's instance power over the vias that join it to the top."""

import argparse
import bisect
import math
import sys


def fail(message):
    print("ir_via_loads: FAIL " + message)
    sys.exit(1)


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                fail("unreadable line in %s: %s" % (path, line.strip()))
            cells[fields[0]] = tuple(float(value) for value in fields[1:])
    if not cells:
        fail("no instance in %s" % path)
    return cells


def read_powers(path):
    powers = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                fail("unreadable line in %s: %s" % (path, line.strip()))
            power = float(fields[1])
            if not math.isfinite(power) or power < 0:
                fail("%s: power of %s is %s" % (path, fields[0], fields[1]))
            powers.append((fields[0], power))
    if not powers:
        fail("no instance power in %s" % path)
    return powers


def read_feeds(path):
    feeds = []
    with open(path) as handle:
        for line in handle:
            fields = [field.strip() for field in line.split(",")]
            if len(fields) != 4:
                fail("unreadable line in %s: %s" % (path, line.strip()))
            feeds.append((float(fields[0]), float(fields[1])))
    if not feeds:
        fail("no feed via in %s" % path)
    return feeds


def nearest(values, target):
    index = bisect.bisect_left(values, target)
    candidates = values[max(index - 1, 0):index + 1]
    return min(candidates, key=lambda value: abs(value - target))


# A cell draws from the nearest via of the rail, and a macro from every via over it in
# equal parts.
def split_powers(cells, powers, feeds):
    loads = [0.0] * len(feeds)
    index = {feed: number for number, feed in enumerate(feeds)}
    columns = sorted({x for x, _ in feeds})
    rows = sorted({y for _, y in feeds})
    for name, power in powers:
        if name not in cells:
            fail("instance %s has power but no outline" % name)
        left, bottom, right, top = cells[name]

        # vias over the instance, for macros
        inside = []
        for x in columns[bisect.bisect_left(columns, left):bisect.bisect_right(columns, right)]:
            for y in rows[bisect.bisect_left(rows, bottom):bisect.bisect_right(rows, top)]:
                if (x, y) in index:
                    inside.append(index[(x, y)])
        if inside:
            for number in inside:
                loads[number] += power / len(inside)
            continue

        # The vias mostly form a full grid, so the nearest column and row give the
        # nearest via; where that point holds none, every via is searched.
        centre = ((left + right) / 2, (bottom + top) / 2)
        point = (nearest(columns, centre[0]), nearest(rows, centre[1]))
        if point not in index:
            point = min(feeds, key=lambda feed: math.hypot(feed[0] - centre[0], feed[1] - centre[1]))
        loads[index[point]] += power
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--powers", required=True, help="folder of COPY.power")
    parser.add_argument("--feeds", required=True, help="folder of COPY_RAIL.loc, where COPY_RAIL.load is written")
    parser.add_argument("--copies", nargs="+", required=True)
    parser.add_argument("--rails", nargs="+", required=True)
    options = parser.parse_args()

    cells = read_cells(options.cells)
    for copy in options.copies:
        powers = read_powers("%s/%s.power" % (options.powers, copy))
        total = sum(power for _, power in powers)
        for rail in options.rails:
            feeds = read_feeds("%s/%s_%s.loc" % (options.feeds, copy, rail))
            loads = split_powers(cells, powers, feeds)
            if abs(sum(loads) - total) > 1e-6 * total:
                fail("%s %s: loads sum to %.6e W, the copy draws %.6e W" % (copy, rail, sum(loads), total))
            with open("%s/%s_%s.load" % (options.feeds, copy, rail), "w") as handle:
                for (x, y), load in zip(feeds, loads):
                    handle.write("%.3f, %.3f, %.6e\n" % (x, y, load))
            print("ir_via_loads: %s %s %.3f mW over %d vias, %.1f to %.1f uW a via" % (
                copy, rail, 1e3 * total, len(feeds), 1e6 * min(loads), 1e6 * max(loads)))


if __name__ == "__main__":
    main()
