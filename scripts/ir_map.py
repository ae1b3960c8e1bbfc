#!/usr/bin/env python3
"""Drop map of the top from its sign-off voltage files, as a PNG: VDD on the left, VSS on the right."""

import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

# Palette: a blue to red ramp for the drop, then the background, outline and bump colours
RAMP = 240
BACKGROUND, OUTLINE, BUMP = 240, 241, 242
GAP_PX = 12
BAR_PX = 14


class Unreadable(Exception):
    pass


def ramp_colour(fraction):
    stops = [(0.0, (20, 30, 140)), (0.25, (0, 140, 230)), (0.5, (30, 190, 80)), (0.75, (240, 210, 0)),
             (1.0, (210, 20, 20))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(round(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def palette():
    colours = [ramp_colour(index / (RAMP - 1)) for index in range(RAMP)]
    colours += [(70, 70, 70), (0, 0, 0), (255, 255, 255)]
    colours += [(0, 0, 0)] * (256 - len(colours))
    return b"".join(bytes(colour) for colour in colours)


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette())
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_def(path):
    """Die size and the placed hardened blocks of a DEF, in um."""
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    units = None
    die = None
    blocks = {}
    in_components = False
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
                if match:
                    die = (int(match.group(1)), int(match.group(2)))
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    blocks.setdefault(match.group(2), []).append(
                        (match.group(1), int(match.group(3)), int(match.group(4)), match.group(5)))
    if units is None or die is None:
        raise Unreadable(f"{path}: no UNITS or rectangular DIEAREA")
    scale = 1.0 / units
    return (die[0] * scale, die[1] * scale), {master: [(name, x * scale, y * scale, orient)
                                                        for name, x, y, orient in placed]
                                               for master, placed in blocks.items()}


def read_voltages(path, rail, supply):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                raise Unreadable(f"{path}:{number}: unparsed row") from None
            drop = supply - volts if rail == "power" else volts
            rows.append((row["Instance"].replace("\\", ""), x, y, drop))
    if not rows:
        raise Unreadable(f"{path}: no rows")
    return rows


def draw_rail(rows, die, tiles, tile_size, points, um_per_px, top_mv):
    width = int(die[0] / um_per_px) + 1
    height = int(die[1] / um_per_px) + 1
    worst = [[-1.0] * width for _ in range(height)]
    tile_drop = {}
    for name, x, y, drop in rows:
        if name in tiles:
            tile_drop[name] = max(drop, tile_drop.get(name, drop))
            continue
        column, line = int(x / um_per_px), int(y / um_per_px)
        if 0 <= column < width and 0 <= line < height:
            worst[line][column] = max(worst[line][column], drop)
    missing = [name for name in tiles if name not in tile_drop]
    if missing:
        raise Unreadable(f"no voltage row for {', '.join(missing)}")

    def index(drop):
        return min(RAMP - 1, max(0, round(1e3 * drop / top_mv * (RAMP - 1))))

    image = [[BACKGROUND if value < 0 else index(value) for value in line] for line in worst]

    # Each tile is drawn in the colour of its one row, the voltage behind all of its straps
    for name, (x0, y0) in tiles.items():
        c0, r0 = int(x0 / um_per_px), int(y0 / um_per_px)
        c1, r1 = int((x0 + tile_size[0]) / um_per_px), int((y0 + tile_size[1]) / um_per_px)
        colour = index(tile_drop[name])
        for line in range(r0, min(r1 + 1, height)):
            for column in range(c0, min(c1 + 1, width)):
                edge = line in (r0, r1) or column in (c0, c1)
                image[line][column] = OUTLINE if edge else colour

    for x, y in points:
        column, line = int(x / um_per_px), int(y / um_per_px)
        for dl in (-1, 0, 1):
            for dc in (-1, 0, 1):
                if 0 <= line + dl < height and 0 <= column + dc < width:
                    image[line + dl][column + dc] = BUMP
    return image, tile_drop, max(drop for _, _, _, drop in rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-ir", required=True, help="folder of the top's NET.voltage.csv files")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--block", required=True, metavar="MASTER=DEF", help="a hardened block and its own DEF")
    parser.add_argument("--sources", required=True, help="the top's power.sources file")
    parser.add_argument("--rail", action="append", required=True, metavar="NET=power|ground")
    parser.add_argument("--supply", type=float, required=True, help="supply of the analysis, in volts")
    parser.add_argument("--top-mv", type=float, required=True, help="drop at the red end of the scale, in mV")
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        die, blocks = read_def(Path(args.def_path))
        master, _, block_def = args.block.partition("=")
        tile_size, _ = read_def(Path(block_def))
        placed = blocks.get(master)
        if not placed:
            raise Unreadable(f"{args.def_path}: no placed {master}")
        if any(orient != "N" for _, _, _, orient in placed):
            raise Unreadable(f"{args.def_path}: a {master} is not in R0")
        tiles = {name: (x, y) for name, x, y, _ in placed}
        sources = tomllib.loads(Path(args.sources).read_text())["power"]["sources"]

        images = []
        for entry in args.rail:
            net, _, rail = entry.partition("=")
            if rail not in ("power", "ground"):
                raise Unreadable(f"{entry}: give NET=power or NET=ground")
            rows = read_voltages(Path(args.top_ir) / f"{net}.voltage.csv", rail, args.supply)
            points = [(x, y) for _, x, y in sources[net]]
            image, tile_drop, worst = draw_rail(rows, die, tiles, tile_size, points, args.um_per_pixel, args.top_mv)
            if 1e3 * worst > args.top_mv:
                raise Unreadable(f"{net}: worst drop {1e3 * worst:.2f} mV lies beyond the scale's {args.top_mv:g} mV")
            images.append(image)
            spread = ", ".join(f"{name} {1e3 * drop:.2f}" for name, drop in sorted(tile_drop.items()))
            print(f"{net}: worst {1e3 * worst:.2f} mV; tiles (mV): {spread}")
    except (Unreadable, OSError, KeyError, tomllib.TOMLDecodeError) as problem:
        print(f"FAIL drop map: {problem}")
        return 1

    # Rails side by side, north up, and a scale bar below with a tick at every mV
    height = len(images[0])
    width = sum(len(image[0]) for image in images) + GAP_PX * (len(images) - 1)
    rows = []
    for line in reversed(range(height)):
        row = []
        for number, image in enumerate(images):
            if number:
                row += [BACKGROUND] * GAP_PX
            row += image[line]
        rows.append(row)
    ticks = {round(mv / args.top_mv * (width - 1)) for mv in range(int(args.top_mv) + 1)}
    rows += [[BACKGROUND] * width for _ in range(4)]
    for line in range(BAR_PX):
        rows.append([OUTLINE if column in ticks and line < 4 else round(column / (width - 1) * (RAMP - 1))
                     for column in range(width)])
    write_png(Path(args.out), width, len(rows), rows)
    print(f"map: {args.out}, {width} x {len(rows)} px at {args.um_per_pixel:g} um a pixel, "
          f"{Path(args.out).stat().st_size // 1024} kB; scale 0 (blue) to {args.top_mv:g} mV (red), "
          f"ticks every mV; white dots are the rail's bump source points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
