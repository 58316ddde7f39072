#!/usr/bin/env python3
"""Hand-off views of the routed levels against their RTL ports."""

import argparse
import re
import sys
from pathlib import Path

# Blocks and macros that the top's GDS must hold, with their instance counts
GDS_BLOCKS = {"otb_top": {"otb_slice": 8}}
# The kit ships no layout for its SRAMs: they stand as empty cells.
GDS_EMPTY = ("fakeram_256x128", "fakeram7_64x256")


class Miss(Exception):
    pass


def add_bits(ports, direction, msb, lsb, name):
    """One entry a bit for a bus declared [msb:lsb], else one for the name."""
    if msb:
        low, high = sorted((int(msb), int(lsb)))
        for index in range(low, high + 1):
            ports[f"{name}[{index}]"] = direction
    else:
        ports[name] = direction


def expect(condition, text):
    if not condition:
        raise Miss(text)


def rtl_ports(rtl_dir, level):
    """{bit name: direction} of the level's module header in the RTL"""
    files = sorted(Path(rtl_dir).glob(f"*/{level}.sv"))
    expect(files, f"no RTL file {level}.sv under {rtl_dir}")
    text = files[0].read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    header = re.search(rf"\bmodule\s+{level}\b.*?\)\s*;", text, flags=re.S)
    expect(header, f"no module {level} in {files[0]}")
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
    for direction, msb, lsb, name in declaration.findall(header.group(0)):
        add_bits(ports, direction, msb, lsb, name)
    expect(ports, f"no ports in the header of {level}")
    return ports


def compare_ports(found, wanted, what):
    missing = sorted(set(wanted) - set(found))
    extra = sorted(set(found) - set(wanted))
    expect(not missing, f"{what}: {len(missing)} RTL ports missing, first {missing[:3]}")
    expect(not extra, f"{what}: {len(extra)} ports not in the RTL, first {extra[:3]}")
    turned = sorted(name for name in wanted if found[name] != wanted[name])
    expect(not turned, f"{what}: {len(turned)} ports with another direction, first {turned[:3]}")


def view(path):
    expect(path.is_file(), f"{path.name} missing")
    expect(path.stat().st_size > 0, f"{path.name} empty")
    return path


def shape_counts(layout, cell):
    """{(layer, datatype): shapes} of the cell's own layout"""
    counts = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index).size()
        if shapes:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = shapes
    return counts


def check_gds(folder, level, ports):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(view(folder / f"{level}.gds")))
    tops = [cell.name for cell in layout.top_cells()]
    expect(tops == [level], f"top cells {tops}, not {level}")
    top = layout.cell(level)
    expect(not top.bbox().empty(), f"top cell {level} is empty")
    notes = [f"top cell {level}", f"{top.dbbox().width():.2f} by {top.dbbox().height():.2f} um"]
    for block, count in GDS_BLOCKS.get(level, {}).items():
        cell = layout.cell(block)
        expect(cell is not None, f"no cell {block}")
        expect(not cell.bbox().empty(), f"cell {block} holds no layout")
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == block)
        expect(placed == count, f"{placed} instances of {block}, not {count}")
        # The flow merges the block's GDS as it was when the top was streamed,
        # so a block routed again since then shows here.
        own = folder.parent / block / f"{block}.gds"
        if own.is_file():
            merged = shape_counts(layout, cell)
            block_layout = db.Layout()
            block_layout.read(str(own))
            expect(shape_counts(block_layout, block_layout.cell(block)) == merged,
                   f"{block} in the merged GDS differs from {own.name}")
            notes.append(f"{count} x {block} as in {own.name}")
        else:
            notes.append(f"{count} x {block} with layout")
    empty = [name for name in GDS_EMPTY if layout.cell(name) is not None]
    for name in empty:
        expect(layout.cell(name).bbox().empty(), f"{name} has shapes")
    if empty:
        notes.append(f"{', '.join(empty)} empty")
    return ", ".join(notes), (round(top.dbbox().width(), 3), round(top.dbbox().height(), 3))


def check_lef(folder, level, ports):
    text = view(folder / f"{level}.lef").read_text()
    macros = re.findall(r"^MACRO\s+(\S+)", text, flags=re.M)
    expect(macros == [level], f"MACRO {macros}, not {level}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, flags=re.M)
    expect(size, "no SIZE")
    signals, supplies = {}, {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        use = use.group(1) if use else "SIGNAL"
        expect("LAYER" in body, f"pin {name} has no shape")
        if use in ("POWER", "GROUND"):
            supplies[name] = use
        else:
            signals[name] = direction.group(1).lower() if direction else "?"
    compare_ports(signals, ports, "LEF pins")
    expect("POWER" in supplies.values() and "GROUND" in supplies.values(),
           f"supply pins {supplies}, no power and ground")
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, flags=re.M | re.S)
    expect(obstruction, "no OBS")
    layers = re.findall(r"LAYER\s+(\S+)", obstruction.group(1))
    expect(layers, "OBS without layers")
    width, height = float(size.group(1)), float(size.group(2))
    return (f"MACRO {level} {width} by {height} um, {len(signals)} signal pins as in the RTL, "
            f"supplies {' '.join(sorted(supplies))}, OBS on {len(layers)} layers"), (width, height)


def liberty_pins(text, level):
    types = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, flags=re.S):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            types[name] = (int(start.group(1)), int(end.group(1)))
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, flags=re.M)
    expect(cells == [level], f"cells {cells}, not {level}")
    pins = {}
    for name, direction in re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text):
        pins[name] = direction
    for name, bus_type, direction in re.findall(
            r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?\s*;\s*direction\s*:\s*(\w+)', text):
        expect(bus_type in types, f"bus {name} of unknown type {bus_type}")
        low, high = sorted(types[bus_type])
        for index in range(low, high + 1):
            pins[f"{name}[{index}]"] = direction
    return pins


def worst_clock_to_output(text):
    """largest rise delay of the clock-to-output arcs, ps"""
    worst = 0.0
    for body in re.findall(r"timing_type\s*:\s*rising_edge\s*;(.*?)\n\s*\}\s*\n\s*\}", text, flags=re.S):
        for table in re.findall(r"cell_rise\s*\([^)]*\)\s*\{\s*values\s*\((.*?)\)", body, flags=re.S):
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", table)]
            worst = max([worst] + numbers)
    return worst


def check_liberty(folder, level, ports, corner):
    text = view(folder / f"{level}_{corner}.lib").read_text()
    library = re.search(r'^\s*library\s*\(\s*"?([^")]+)"?\s*\)', text, flags=re.M)
    expect(library and library.group(1) == f"{level}_{corner}", f"library {library and library.group(1)}")
    pins = liberty_pins(text, level)
    compare_ports(pins, ports, "Liberty pins")
    clock = re.search(r'pin\s*\(\s*"?clk"?\s*\)\s*\{[^{}]*?clock\s*:\s*true', text)
    expect(clock, "clk is not a clock pin")
    arcs = {kind: len(re.findall(rf"timing_type\s*:\s*{kind}\s*;", text))
            for kind in ("setup_rising", "hold_rising", "rising_edge")}
    for kind, count in arcs.items():
        expect(count > 0, f"no {kind} arcs")
    worst = worst_clock_to_output(text)
    return (f"library {level}_{corner}, cell {level}, {len(pins)} pins as in the RTL, "
            f"{arcs['setup_rising']} setup, {arcs['hold_rising']} hold, {arcs['rising_edge']} clock-to-output arcs"), worst


def netlist_modules(text):
    masters = set()
    instance = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", flags=re.M)
    for master in instance.findall(text):
        if master not in ("input", "output", "inout", "wire", "assign", "module"):
            masters.add(master)
    return masters


def check_verilog(folder, level, ports):
    text = view(folder / f"{level}.v").read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
    expect(modules == [level], f"modules {modules}, not {level}")
    found = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", text, flags=re.M):
        add_bits(found, direction, msb, lsb, name)
    compare_ports(found, ports, "netlist ports")
    scan_flops = len(re.findall(r"^\s*SDF\w+\s", text, flags=re.M))
    expect(scan_flops > 0, "no scan flops")
    return f"module {level}, ports as in the RTL, {scan_flops} scan flops"


def check_sim_list(root, folder, level):
    listed = view(folder / f"{level}_sim.f").read_text().split()
    files = [Path(root, entry) for entry in listed if entry != "-v"]
    missing = [str(path.relative_to(root)) for path in files if not path.is_file()]
    expect(not missing, f"listed files missing: {missing[:3]}")
    defined, used = set(), set()
    for path in files:
        text = path.read_text(errors="replace")
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))
        if path.suffix == ".v" and path.parent.name != "cells":
            used |= netlist_modules(text)
    expect(level in defined, f"{level} defined in none of the listed files")
    undefined = sorted(used - defined)
    expect(not undefined, f"{len(undefined)} modules the netlists use are in no listed file, first {undefined[:3]}")
    srams = sorted(name for name in used if name in GDS_EMPTY)
    return f"{len(files)} files, every module of the netlists defined, SRAM models {' '.join(srams)}"


def check_spef(folder, level):
    design, nets = None, 0
    with open(view(folder / f"{level}.spef"), errors="replace") as spef:
        for line in spef:
            if line.startswith("*DESIGN ") and design is None:
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET"):
                nets += 1
    expect(design == level, f"*DESIGN {design}, not {level}")
    expect(nets > 0, "no *D_NET")
    return f"*DESIGN {level}, {nets} nets"


# clock on the clk port and case analysis of each mode
MODE_CLOCK = {"func": "core_clk", "mbist": "core_clk", "shift": "scan_clk"}
MODE_CASES = {"func": {"test_mode": "0", "scan_en": "0"},
              "mbist": {"test_mode": "0", "scan_en": "0"},
              "shift": {"test_mode": "1", "scan_en": "1"}}


def check_sdc(folder, level, mode):
    text = view(folder / f"{level}_{mode}.sdc").read_text()
    design = re.search(r"^current_design\s+(\S+)", text, flags=re.M)
    expect(design and design.group(1) == level, f"current_design {design and design.group(1)}")
    clocks = dict((port, name) for name, port in re.findall(
        r"^create_clock\s+-name\s+(\S+)\s+.*\[get_ports\s+\{?(\w+)\}?\]", text, flags=re.M))
    expect(clocks.get("clk") == MODE_CLOCK[mode], f"clock on clk {clocks.get('clk')}, not {MODE_CLOCK[mode]}")
    cases = dict((port, value) for value, port in re.findall(
        r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?(\w+)\}?\]", text, flags=re.M))
    for port, value in MODE_CASES[mode].items():
        expect(cases.get(port) == value, f"case analysis on {port} {cases.get(port)}, not {value}")
    # The BIST mode holds the slices' bist_en, a port of the slice and a pin
    # of each slice instance at the top.
    bist = re.findall(r"^set_case_analysis\s+1\s+\[get_(?:ports|pins)\s+\{?(\S*bist_en)\}?\]", text, flags=re.M)
    expect(bool(bist) == (mode == "mbist"), f"bist_en held at 1 on {len(bist)} pins in {mode}")
    expect(not re.search(r"^\s*source\b", text, flags=re.M), "sources another file")
    expect(not re.search(r"set_driving_cell.*-library", text), "driving cell names one corner's library")
    delays = len(re.findall(r"^set_(?:input|output)_delay\b", text, flags=re.M))
    expect(delays > 0, "no port delays")
    names = ", ".join(f"{name} on {port}" for port, name in sorted(clocks.items()))
    held = f", bist_en held on {len(bist)}" if bist else ""
    return f"clocks {names}, {delays} port delays{held}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--rtl", required=True, help="RTL folder")
    parser.add_argument("--levels", nargs="+", default=["otb_slice", "otb_top"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "mbist"])
    args = parser.parse_args()

    root = Path(args.handoff)
    misses = 0

    def run(level, name, check, *check_args):
        nonlocal misses
        try:
            result = check(*check_args)
        except Miss as miss:
            print(f"MISS {level:10} {name:12} {miss}")
            misses += 1
            return None
        except Exception as error:
            print(f"MISS {level:10} {name:12} cannot be read: {error}")
            misses += 1
            return None
        text, value = result if isinstance(result, tuple) else (result, None)
        print(f"ok   {level:10} {name:12} {text}")
        return value if value is not None else True

    for level in args.levels:
        folder = root / level
        try:
            ports = rtl_ports(args.rtl, level)
        except Miss as miss:
            print(f"MISS {level:10} {'rtl':12} {miss}")
            misses += 1
            continue
        gds_size = run(level, "gds", check_gds, folder, level, ports)
        lef_size = run(level, "lef", check_lef, folder, level, ports)
        if gds_size and lef_size:
            run(level, "lef size", lambda: (
                expect(gds_size == lef_size, f"LEF {lef_size} against GDS {gds_size} um")
                or "LEF SIZE equals the GDS top cell's extent"))
        worst = {corner: run(level, f"lib {corner}", check_liberty, folder, level, ports, corner)
                 for corner in args.corners}
        if all(worst.get(corner) for corner in ("slow", "typical", "fast")):
            run(level, "lib corners", lambda: (
                expect(worst["slow"] > worst["typical"] > worst["fast"],
                       f"worst clock-to-output slow {worst['slow']}, typical {worst['typical']}, "
                       f"fast {worst['fast']} ps, not in that order")
                or (f"worst clock-to-output slow {worst['slow']:.1f}, typical {worst['typical']:.1f}, "
                    f"fast {worst['fast']:.1f} ps")))
        run(level, "verilog", check_verilog, folder, level, ports)
        run(level, "sim list", check_sim_list, root, folder, level)
        run(level, "spef", check_spef, folder, level)
        for mode in args.modes:
            run(level, f"sdc {mode}", check_sdc, folder, level, mode)

    print(f"hand-off views: {misses} missed" if misses else "hand-off views: all present")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
