#!/usr/bin/env python3
"""Table of the bench's rate runs, one log a level and seed."""

import argparse
import re
import sys
from pathlib import Path

LIMIT = 995.0
FIGURE = re.compile(r"^FIGURE rate_worst_ppkc (\d+\.\d)$")
TAIL = re.compile(r"^run time (\d+) s, exit status (\d+)$")


def judge(log):
    """Returns (figure or None, seconds or None, result text, passed)."""
    if not log.is_file():
        return None, None, "missing", False
    lines = log.read_text(errors="replace").splitlines()
    figure = None
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figure = float(match.group(1))
    tail = TAIL.match(lines[-1]) if lines else None
    if not tail:
        return figure, None, "unparsed: no exit status at the end", False
    seconds = int(tail.group(1))
    status = int(tail.group(2))
    passed_line = len(lines) >= 2 and lines[-2] == "BENCH PASS"
    if figure is not None and figure < LIMIT:
        return figure, seconds, f"below {LIMIT:.1f}", False
    if status != 0 or not passed_line:
        errors = [line for line in lines if line.startswith("ERROR at")]
        reason = errors[0] if errors else f"exit status {status}, last line {lines[-2] if len(lines) > 1 else ''!r}"
        return figure, seconds, f"failed: {reason}", False
    if figure is None:
        return None, seconds, "unparsed: no figure", False
    return figure, seconds, "pass", True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", required=True, help="levels, separated by spaces")
    parser.add_argument("--seeds", type=int, required=True, help="seeds 1 to N at every level")
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()

    levels = [int(word) for word in args.levels.split()]
    if not levels or args.seeds < 1:
        print("no runs asked for")
        return 1

    print(f"{'level':>5}  {'seed':>4}  {'worst window':>12}  {'time':>6}  result")
    worst = None
    failed = 0
    runs = 0
    for level in levels:
        for seed in range(1, args.seeds + 1):
            runs += 1
            figure, seconds, result, passed = judge(args.folder / f"level{level}_seed{seed}.log")
            shown = f"{figure:.1f}" if figure is not None else "-"
            time = f"{seconds} s" if seconds is not None else "-"
            print(f"{level:>5}  {seed:>4}  {shown:>12}  {time:>6}  {result}")
            if not passed:
                failed += 1
            if figure is not None and (worst is None or figure < worst[0]):
                worst = (figure, level, seed)

    if worst is None:
        print("overall worst: no figure in any log")
    else:
        print(f"overall worst: {worst[0]:.1f} per 1000 cycles (level {worst[1]}, seed {worst[2]}), limit {LIMIT:.1f}")
    print(f"{runs - failed} of {runs} runs pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
