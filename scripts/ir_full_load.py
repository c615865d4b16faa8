#!/usr/bin/env python3
import argparse
import math
import sys

RAILS = ("VDD", "VSS")


def fail(message):
    print("ir_full_load: FAIL " + message)
    sys.exit(1)


def read_table(path, key):
    try:
        with open(path) as handle:
            header = handle.readline().split()
            if any(part not in header for part in key):
                fail("%s has no column %s" % (path, " ".join(key)))
            rows = {}
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != len(header):
                    fail("%s: unreadable row: %s" % (path, line.strip()))
                row = dict(zip(header, fields))
                for name, value in row.items():
                    if name not in ("copy", "level", "instance", "net"):
                        row[name] = float(value)
                        if not math.isfinite(row[name]):
                            fail("%s: %s of %s is not a number" % (path, name, fields[0]))
                rows[tuple(row[part] for part in key)] = row
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (path, error))
    return rows


def figure(rows, key, column, path):
    if key not in rows:
        fail("%s has no row for %s" % (path, " ".join(key)))
    return rows[key][column]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-power", required=True)
    parser.add_argument("--top-power", required=True)
    parser.add_argument("--partition-drop", nargs=2, required=True, metavar=("VDD", "VSS"))
    parser.add_argument("--top-drop", nargs=2, required=True, metavar=("VDD", "VSS"))
    parser.add_argument("--copies", nargs="+", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    partition_power = read_table(options.partition_power, ("copy",))
    top_power = read_table(options.top_power, ("level",))
    partition_drop = dict(zip(RAILS, (read_table(path, ("instance", "net")) for path in options.partition_drop)))
    top_drop = dict(zip(RAILS, (read_table(path, ("instance", "net")) for path in options.top_drop)))

    lines = [
        "Static IR drop at %.2f times full load, supply %.3f V, limit %.1f%% (%.1f mV) per rail." % (
            options.scale, options.supply, options.limit_pct, 10 * options.limit_pct * options.supply),
        "",
        "Full load takes the workload run's activity (TT Liberty, extracted parasitics) with every",
        "data pin's toggle rate multiplied by the ratio of one SRAM read and one write per bank and",
        "cycle to the workload's enable duty, at most one transition per cycle, every clock pin at",
        "its clock's full rate, and each SRAM at 2.5 mW. The top's ratio uses all 32 SRAMs.",
        "Each partition copy is fed at the M6-M7 vias that join it to the top, and the top at its",
        "bumps. At the top, each copy draws its power through those vias, a cell's from the nearest",
        "via of its rail and an SRAM's from the vias over it, and the drop at a copy is the worst of",
        "its vias. SRAM figures are estimates (typical-only model).",
        "",
        "%-8s %10s %7s %12s %9s %14s" % ("level", "SRAM duty", "ratio", "full std mW", "SRAM mW",
                                         "%.2fx total mW" % options.scale),
    ]
    block_mw = 0.0
    for copy in options.copies:
        key = (copy,)
        lines.append("%-8s %9.1f%% %7.3f %12.3f %9.3f %14.3f" % (
            copy, 100 * figure(partition_power, key, "enable_duty", options.partition_power),
            figure(partition_power, key, "ratio", options.partition_power),
            figure(partition_power, key, "std_mw", options.partition_power),
            figure(partition_power, key, "sram_mw", options.partition_power),
            figure(partition_power, key, "scaled_mw", options.partition_power)))
        block_mw += figure(partition_power, key, "scaled_mw", options.partition_power)
    key = ("top",)
    top_mw = figure(top_power, key, "scaled_mw", options.top_power)
    lines.append("%-8s %9.1f%% %7.3f %12.3f %9.3f %14.3f" % (
        "top", 100 * figure(top_power, key, "enable_duty", options.top_power),
        figure(top_power, key, "ratio", options.top_power),
        figure(top_power, key, "std_mw", options.top_power), 0.0, top_mw))
    block_mw += top_mw
    lines.append("%-8s %9s %7s %12s %9s %14.3f" % ("block", "", "", "", "", block_mw))
    lines.append("")

    failures = []
    lines.append("%-4s %-8s %16s %14s %10s %8s" % ("rail", "copy", "top at vias mV", "partition mV", "total mV", "total"))
    for rail, drop_path, top_path in zip(RAILS, options.partition_drop, options.top_drop):
        worst = None
        for copy in options.copies:
            at_pins = figure(top_drop[rail], (copy, rail), "drop_mv", top_path)
            inside = figure(partition_drop[rail], (copy, rail), "drop_mv", drop_path)
            total = at_pins + inside
            lines.append("%-4s %-8s %16.3f %14.3f %10.3f %7.3f%%" % (
                rail, copy, at_pins, inside, total, 100 * total / (1e3 * options.supply)))
            if worst is None or total > worst[0]:
                worst = (total, copy, at_pins, inside)
        top_worst = figure(top_drop[rail], ("top", rail), "drop_mv", top_path)
        total, copy, at_pins, inside = worst
        block = max(total, top_worst)
        percent = 100 * block / (1e3 * options.supply)
        lines.append("%s worst %s: %.3f mV at the top's vias and %.3f mV inside, total %.3f mV (%.3f%%); "
                     "the top's own worst %.3f mV (%.3f%%)" % (
                         rail, copy, at_pins, inside, total, 100 * total / (1e3 * options.supply),
                         top_worst, 100 * top_worst / (1e3 * options.supply)))
        if percent > options.limit_pct:
            failures.append("%s drops %.3f%% of the supply, over %.1f%%" % (rail, percent, options.limit_pct))
        lines.append("")

    for failure in failures:
        lines.append("FAIL " + failure)
    lines.append("ir_full_load: %s" % ("FAIL" if failures else "PASS"))

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
