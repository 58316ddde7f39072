#!/usr/bin/env python3
"""Port slacks of a level's Liberty view against its routed layout, by corner."""

import argparse
import math
import sys
from pathlib import Path

# Ports whose routed paths carry exceptions that a timing model leaves out
EXCEPTION_GROUPS = {"resets": ("rst_n", "presetn"), "scan_in": ("scan_in",), "scan_out": ("scan_out",)}


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        name, direction, setup, hold = line.split()
        slacks[name] = (direction, float(setup), float(hold))
    return slacks


def group_of(name, direction):
    base = name.split("[")[0]
    for group, names in EXCEPTION_GROUPS.items():
        if base in names:
            return group
    return "inputs" if direction == "input" else "outputs"


def span(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    if f"{low:+.1f}" == f"{high:+.1f}":
        return f"{low:+.1f}"
    return f"{low:+.1f} to {high:+.1f}"


def compare(model, routed):
    """{group: [ports, setup differences, hold differences, one side untimed]}, model minus routed"""
    groups = {}
    for name, (direction, setup, hold) in routed.items():
        entry = groups.setdefault(group_of(name, direction), [0, [], [], 0])
        entry[0] += 1
        for index, value in ((1, setup), (2, hold)):
            other = model[name][index]
            if math.isinf(value) and math.isinf(other):
                continue
            if math.isinf(value) or math.isinf(other):
                entry[3] += 1
                continue
            entry[index].append(other - value)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of VIEW_CORNER.txt slack files")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--views", nargs="+", default=["model", "derated"])
    parser.add_argument("--limit", type=float, default=5.0, help="ps, for the summary line")
    args = parser.parse_args()

    folder = Path(args.dir)
    rows = []
    worst = {}
    for corner in args.corners:
        routed = read_slacks(folder / f"routed_{corner}.txt")
        results = {view: compare(read_slacks(folder / f"{view}_{corner}.txt"), routed) for view in args.views}
        for group in ["inputs", "outputs"] + list(EXCEPTION_GROUPS):
            if group not in results[args.views[0]]:
                continue
            row = [corner, group, str(results[args.views[0]][group][0])]
            for view in args.views:
                ports, setup, hold, untimed = results[view][group]
                row += [span(setup), span(hold)]
                if group in ("inputs", "outputs"):
                    largest = max([abs(value) for value in setup + hold] + [0.0])
                    worst[(view, corner)] = max(worst.get((view, corner), 0.0), largest)
            row.append(str(sum(results[view][group][3] for view in args.views[:1])))
            rows.append(row)

    header = ["corner", "ports", "count"]
    for view in args.views:
        header += [f"{view} setup", f"{view} hold"]
    header.append("timed on one side")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print()
    for (view, corner), value in sorted(worst.items()):
        verdict = "within" if value <= args.limit else "over"
        print(f"{view} at {corner}: largest difference on plain ports {value:.1f} ps, {verdict} {args.limit:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
