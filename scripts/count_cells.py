#!/usr/bin/env python3
"""Count the cells, flops and threshold flavours of an ASAP7 gate netlist."""

import argparse
import json
import re
import sys
from collections import Counter

CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "specify", "endspecify",
}


def kind_of(base):
    if base.startswith(("DFF", "SDF", "ASYNC_DFF")):
        return "flop"
    if base.startswith(("DHL", "DLL")):
        return "latch"
    if base.startswith("ICG"):
        return "clock_gate"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("TIE"):
        return "tie"
    if base.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "physical"
    return "logic"


def read_modules(path):
    text = open(path, encoding="utf-8").read()
    # Escaped names may hold any character but blanks, so take them out first.
    text = re.sub(r"\\\S+", "escaped_name", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        statements = body.split(";")[1:]
        instances = Counter()
        for statement in statements:
            words = statement.split()
            if not words or words[0] in DECLARATIONS or words[0].startswith("`"):
                continue
            if "(" not in statement:
                continue
            instances[words[0].split("#")[0].split("(")[0]] += 1
        modules[name] = instances
    return modules


def flatten(modules, top):
    total = Counter()

    def walk(name, times):
        for cell, count in modules[name].items():
            if cell in modules:
                walk(cell, times * count)
            else:
                total[cell] += times * count

    walk(top, 1)
    return total


def count(cells):
    figures = Counter()
    vts = Counter()
    other = Counter()
    for cell, number in cells.items():
        match = CELL.match(cell)
        if not match:
            if cell.startswith("fakeram"):
                figures["macros"] += number
            else:
                other[cell] += number
            continue
        kind = kind_of(match.group("base"))
        if kind == "physical":
            continue
        figures["cells"] += number
        figures[kind] += number
        vts[VT_NAMES[match.group("vt")]] += number
    figures["logic_cells"] = figures["cells"] - figures["buffer"] - figures["tie"]
    return figures, vts, other


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module; by default the one that no other instantiates")
    parser.add_argument("--json", help="also write the figures to this file")
    parser.add_argument("--max-slvt-share", type=float,
                        help="fail when SLVT cells exceed this share of the standard cells")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if not modules:
        sys.exit(f"{args.netlist}: no module found")
    used = {cell for instances in modules.values() for cell in instances}
    top = args.top or next(name for name in reversed(list(modules)) if name not in used)
    figures, vts, other = count(flatten(modules, top))
    slvt_share = vts["SLVT"] / figures["cells"] if figures["cells"] else 0.0

    rows = [
        ("standard cells", figures["cells"]),
        ("logic cells (no buffers, ties)", figures["logic_cells"]),
        ("flops", figures["flop"]),
        ("latches", figures["latch"]),
        ("clock gates", figures["clock_gate"]),
        ("buffers", figures["buffer"]),
        ("SRAM macros", figures["macros"]),
    ]
    rows += [(f"{name} cells", vts[name]) for name in ("LVT", "RVT", "SLVT", "SRAM")]
    rows += [(f"block {name}", number) for name, number in sorted(other.items())]
    print(f"{top}  ({args.netlist})")
    for label, value in rows:
        print(f"  {label:<32} {value:>8}")
    print(f"  {'SLVT share':<32} {100 * slvt_share:>7.1f}%")

    if args.json:
        record = {"top": top, "slvt_share": round(slvt_share, 4), "vt": dict(vts), "blocks": dict(other)}
        record.update({key: figures[key] for key in
                       ("cells", "logic_cells", "flop", "latch", "clock_gate", "buffer", "macros")})
        with open(args.json, "w", encoding="utf-8") as out:
            json.dump(record, out, indent=2)
            out.write("\n")

    if args.max_slvt_share is not None and slvt_share > args.max_slvt_share:
        print(f"  SLVT share {100 * slvt_share:.1f}% is over the limit of "
              f"{100 * args.max_slvt_share:.1f}%")
        sys.exit(1)


if __name__ == "__main__":
    main()
