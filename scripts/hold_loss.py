"""Hold lost between two timing dumps of scripts/hold_loss.tcl (global route against
detailed route), over every register data pin that both time.

usage: hold_loss.py EARLY.txt LATE.txt CORNER
Prints the distribution of (late - early) hold slack and, for hold margins at the early
stage, how many pins lie under the margin there and how many pins above it miss hold
later. Fails on a line it cannot read and on dumps without common pins.
"""
import sys


def load(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"hold_loss: {path}:{number}: cannot read '{line.rstrip()}'")
            name, hold, setup = fields
            slacks[name] = (float(hold), float(setup))
    return slacks


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    early, late, corner = load(sys.argv[1]), load(sys.argv[2]), sys.argv[3]
    # unconstrained pins carry a huge slack (1e30); they are left out
    rows = [(name, early[name][0], late[name][0]) for name in early
            if name in late and abs(early[name][0]) < 1e5 and abs(late[name][0]) < 1e5]
    if not rows:
        sys.exit("hold_loss: no register data pin timed in both dumps")
    loss = sorted(row[2] - row[1] for row in rows)
    count = len(loss)
    worst = min(rows, key=lambda row: row[2] - row[1])
    print(f"{corner}: {count} register data pins timed for hold in both")
    print("  hold change, late minus early (ps): 1st percentile %.1f, 5th %.1f, median %.1f, worst %.1f (%s)" % (
        loss[int(0.01 * count)], loss[int(0.05 * count)], loss[count // 2], loss[0], worst[0]))
    print("  late hold under 0 ps: %d, under 5 ps: %d" % (
        sum(1 for row in rows if row[2] < 0), sum(1 for row in rows if row[2] < 5)))
    for margin in (10, 15, 20, 25):
        print("  early margin %d ps: %d pins under it early, %d pins at or above it early miss hold late" % (
            margin, sum(1 for row in rows if row[1] < margin),
            sum(1 for row in rows if row[1] >= margin and row[2] < 0)))


if __name__ == "__main__":
    main()
