#!/usr/bin/env python3
"""Clock arrival at every tile's registers: the top's arrival at the tile's clock pin plus the tile's own insertion."""

import argparse
import csv
import statistics
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_arrivals(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    rows = {"port": [], "register": [], "block": []}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != ["kind", "pin", "late_ps", "early_ps"]:
            raise Unreadable(f"{path}: header {reader.fieldnames}")
        for line, row in enumerate(reader, start=2):
            try:
                rows[row["kind"]].append((row["pin"], float(row["late_ps"]), float(row["early_ps"])))
            except (KeyError, TypeError, ValueError):
                raise Unreadable(f"{path}:{line}: unparsed row {row}") from None
    if not rows["port"] or not rows["register"]:
        raise Unreadable(f"{path}: no clock port load or no register")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True, nargs=3, metavar=("CORNER", "TOP_TSV", "TILE_TSV"))
    parser.add_argument("--tiles", nargs="+", required=True, help="clock pins of the tiles at the top")
    parser.add_argument("--limit", type=float, required=True, help="largest spread of mean arrivals, in ps")
    args = parser.parse_args()

    failed = False
    for corner, top_path, tile_path in args.corner:
        try:
            top = read_arrivals(top_path)
            tile = read_arrivals(tile_path)
        except Unreadable as problem:
            print(f"FAIL {corner}: {problem}")
            return 1

        # Tile insertion, counted from its clock pin
        port_late = min(late for _, late, _ in tile["port"])
        port_early = min(early for _, _, early in tile["port"])
        late = [value - port_late for _, value, _ in tile["register"]]
        early = [value - port_early for _, _, value in tile["register"]]
        insertion_mean = statistics.fmean(late)
        print(f"{corner}: tile insertion {min(early):.1f} to {max(late):.1f} ps, mean {insertion_mean:.1f} ps, "
              f"{len(late)} registers")

        blocks = {name: (late_value, early_value) for name, late_value, early_value in top["block"]}
        missing = [name for name in args.tiles if name not in blocks]
        if missing:
            print(f"FAIL {corner}: no arrival at {', '.join(missing)}")
            return 1

        means = {"spine": statistics.fmean(value for _, value, _ in top["register"])}
        lowest, highest = float("inf"), float("-inf")
        print(f"  {'clock pin':<14} {'top late':>9} {'top early':>9} {'registers from':>15} {'to':>8} {'mean':>8}")
        for name in args.tiles:
            top_late, top_early = blocks[name]
            first = top_early + min(early)
            last = top_late + max(late)
            means[name] = top_late + insertion_mean
            lowest, highest = min(lowest, first), max(highest, last)
            print(f"  {name:<14} {top_late:>9.1f} {top_early:>9.1f} {first:>15.1f} {last:>8.1f} {means[name]:>8.1f}")
        print(f"  {'spine':<14} {'':>9} {'':>9} {'':>15} {'':>8} {means['spine']:>8.1f}")

        spread = max(means.values()) - min(means.values())
        over = spread > args.limit
        failed |= over
        print(f"  {'FAIL' if over else 'ok'} spread of mean arrivals {spread:.1f} ps "
              f"({max(means, key=means.get)} latest, {min(means, key=means.get)} earliest), limit {args.limit:g} ps")
        print(f"  tiles' registers from {lowest:.1f} ps (early) to {highest:.1f} ps (late), {highest - lowest:.1f} ps apart")

    print(f"{'FAIL' if failed else 'PASS'} clock arrivals across levels")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
