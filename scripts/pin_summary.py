#!/usr/bin/env python3
"""Die, core, block placement and pins of one level, read from its final DEF, for the integration notes."""

import argparse
import collections
import re
import sys
from pathlib import Path

# Port groups by name, first match wins
GROUPS = [
    ("PHY", r"phy_"),
    ("TSV", r"tsv_"),
    ("test bus in", r"tbus_in\b"),
    ("test bus out", r"tbus_out\b"),
    ("resets", r"(rst_n|axi_aresetn)$"),
    ("AXI", r"axi_"),
    ("clocks", r"(clk|scan_clk|clk_axi_out)$"),
    ("scan", r"scan_"),
    ("ring", r"cfg_"),
    ("test_mode", r"test_mode$"),
]


class Unreadable(Exception):
    pass


def group_of(name):
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    raise Unreadable(f"port {name} is in no group")


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    text = path.read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (design and unit and die and pins):
        raise Unreadable(f"{path}: no DESIGN, UNITS, rectangular DIEAREA or PINS section")
    unit = int(unit.group(1))
    die = [int(value) / unit for value in die.groups()]

    # Core: the rows' extent, the last row as high as the step between rows
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
    row_ys = sorted({int(row[1]) for row in rows})
    if len(row_ys) < 2:
        raise Unreadable(f"{path}: fewer than two rows of sites")
    row_height = min(b - a for a, b in zip(row_ys, row_ys[1:]))
    core = [
        min(int(row[0]) for row in rows) / unit,
        row_ys[0] / unit,
        max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows) / unit,
        (row_ys[-1] + row_height) / unit,
    ]

    blocks = re.findall(r"^    - (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)

    ports = []
    entries = pins.group(2).split("\n    - ")
    for entry in entries:
        entry = entry.strip()
        if not entry:
            continue
        entry = entry.removeprefix("- ")
        name = entry.split()[0]
        if "+ SPECIAL" in entry.split("\n")[0]:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != 1 or len(places) != 1:
            raise Unreadable(f"{path}: pin {name} has {len(layers)} shapes and {len(places)} placements, expected one")
        ports.append((name, layers[0][0], int(places[0][0]) / unit, int(places[0][1]) / unit))
    if not ports:
        raise Unreadable(f"{path}: no signal pin")
    return design.group(1), die, core, blocks, unit, ports


def edge_of(die, x, y):
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distance, key=distance.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--block", action="append", default=[], help="master of a hard block to list by place")
    parser.add_argument("--runs-of", default="tbus_in", help="bus whose pins are listed in runs of one pitch")
    parser.add_argument("--same-x", default="tbus_out", help="bus that must sit at the same x, bit for bit")
    args = parser.parse_args()

    try:
        design, die, core, blocks, unit, ports = read_def(args.def_file)
        groups = collections.defaultdict(list)
        for name, layer, x, y in ports:
            edge = edge_of(die, x, y)
            along = x if edge in ("south", "north") else y
            groups[(group_of(name), edge)].append((along, layer, name))
    except Unreadable as problem:
        print(f"FAIL pin summary: {problem}")
        return 1

    print(f"{design}: die ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}) um, "
          f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    print(f"{design}: core ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}) um, "
          f"{(core[2] - core[0]) * (core[3] - core[1]):.1f} um2")
    for name, master, x, y, orientation in blocks:
        if master not in args.block:
            continue
        print(f"{design}: block {name} ({master}) at ({int(x) / unit:.3f}, {int(y) / unit:.3f}) um, {orientation}")

    print(f"{'group':<13} {'edge':<6} {'layer':<5} {'pins':>5} {'from um':>9} {'to um':>9} {'pitch um':>9} {'mostly um':>9}")
    for (group, edge), items in sorted(groups.items()):
        for layer in sorted({layer for _, layer, _ in items}):
            along = sorted(position for position, pin_layer, _ in items if pin_layer == layer)
            steps = collections.Counter(round(b - a, 3) for a, b in zip(along, along[1:]))
            closest = f"{min(steps):.3f}" if steps else "-"
            mostly = f"{steps.most_common(1)[0][0]:.3f}" if steps else "-"
            print(f"{group:<13} {edge:<6} {layer:<5} {len(along):>5} {along[0]:>9.3f} {along[-1]:>9.3f} {closest:>9} {mostly:>9}")

    # Runs of one bus: bits at one pitch, broken where the spacing changes
    bits = {}
    for name, layer, x, y in ports:
        match = re.fullmatch(rf"{re.escape(args.runs_of)}\[(\d+)\]", name)
        if match:
            bits[int(match.group(1))] = (x, y, layer)
    if bits:
        if sorted(bits) != list(range(len(bits))):
            print(f"FAIL pin summary: {args.runs_of} bits are not 0 to {len(bits) - 1}")
            return 1
        positions = [bits[index][0] for index in range(len(bits))]
        matching = {name: x for name, _, x, _ in ports if name.startswith(f"{args.same_x}[")}
        if [matching.get(f"{args.same_x}[{index}]") for index in range(len(bits))] != positions:
            print(f"FAIL pin summary: {args.same_x} is not at the x of {args.runs_of}, bit for bit")
            return 1
        pitch = collections.Counter(round(b - a, 3) for a, b in zip(positions, positions[1:])).most_common(1)[0][0]
        print(f"{args.runs_of}: {len(bits)} bits on {bits[0][2]} at y {bits[0][1]:.3f} um, runs at {pitch:.3f} um, "
              f"{args.same_x} at the same x")
        start = 0
        for index in range(1, len(bits) + 1):
            if index == len(bits) or round(positions[index] - positions[index - 1], 3) != pitch:
                print(f"  bits {start} to {index - 1}: x {positions[start]:.3f} to {positions[index - 1]:.3f}")
                start = index
    return 0


if __name__ == "__main__":
    sys.exit(main())
