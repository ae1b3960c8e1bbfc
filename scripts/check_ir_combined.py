#!/usr/bin/env python3
"""Static drop of the top and the tile added at each tile, against the router's limit."""

import argparse
import csv
import json
import sys
from pathlib import Path

COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


class Unreadable(Exception):
    pass


def read_drops(path, rail, supply):
    """Drop in volts at each row of a voltage file, by instance."""
    if not path.is_file():
        raise Unreadable(f"{path}: no such file, so the sign-off run of that level has not been made")
    drops = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if tuple(reader.fieldnames or ()) != COLUMNS:
            raise Unreadable(f"{path}: header {reader.fieldnames}, expected {','.join(COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise Unreadable(f"{path}:{line}: unparsed voltage {row['Voltage']!r}") from None
            drop = supply - volts if rail == "power" else volts
            if not -1e-6 <= drop <= supply:
                raise Unreadable(f"{path}:{line}: {volts} V is outside the rail")
            instance = row["Instance"].replace("\\", "")
            drops[instance] = max(drop, drops.get(instance, drop))
    if not drops:
        raise Unreadable(f"{path}: no rows")
    return drops


def power_mw(path, figure):
    """A figure of the power check in a sign-off run's report, which must have passed."""
    try:
        check = json.loads(Path(path).read_text())["checks"]["power"]
        value = float(check["figures"][figure]["value"])
    except (OSError, json.JSONDecodeError, KeyError, TypeError, ValueError) as problem:
        raise Unreadable(f"{path}: no {figure} of a power check ({problem!r})") from None
    if check.get("status") != "pass":
        raise Unreadable(f"{path}: the power check did not pass ({check.get('status')})")
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-ir", required=True, help="folder of the top's NET.voltage.csv files")
    parser.add_argument("--tile-ir", required=True, help="folder of the tile's NET.voltage.csv files")
    parser.add_argument("--rail", action="append", required=True, metavar="NET=power|ground")
    parser.add_argument("--tiles", nargs="+", required=True, help="tile instances at the top")
    parser.add_argument("--supply", type=float, required=True, help="supply of the analysis, in volts")
    parser.add_argument("--scale", type=float, required=True, help="power factor over the workload's")
    parser.add_argument("--limit", type=float, required=True, help="largest combined drop, percent of supply")
    parser.add_argument("--top-report", help="the top's report.json, whose tiles must draw the tile run's power")
    parser.add_argument("--tile-report", help="the tile's report.json")
    args = parser.parse_args()

    # The top's drop at a tile only means something if its analysis drew the tile's own power there. A
    # top run that could not take it from the tile's run counts each tile with its Liberty alone.
    if bool(args.top_report) != bool(args.tile_report):
        print("FAIL give both --top-report and --tile-report, or neither")
        return 1
    if args.top_report:
        try:
            tile_power = power_mw(args.tile_report, "power_mw")
            top_power = power_mw(args.top_report, "power_mw")
            block_power = power_mw(args.top_report, "macro_power_mw")
        except Unreadable as problem:
            print(f"FAIL {problem}")
            return 1
        expected = len(args.tiles) * tile_power
        print(f"power: tile {tile_power:.2f} mW, top {top_power:.1f} mW with its {len(args.tiles)} tiles at "
              f"{block_power / len(args.tiles):.2f} mW each; at {args.scale:g} times, {args.scale * tile_power:.2f} "
              f"and {args.scale * top_power:.1f} mW")
        if abs(block_power - expected) > 1e-3 * expected:
            print(f"FAIL the top's run drew {block_power:.2f} mW in its tiles, where the tile's run gives "
                  f"{len(args.tiles)} x {tile_power:.2f} mW")
            return 1

    limit_mv = 10 * args.limit * args.supply
    worst = (0.0, "", "")
    failed = False
    print(f"static drop at {args.scale:g} times the workload's power, limit {args.limit:g}% of "
          f"{args.supply:g} V ({limit_mv:.2f} mV)")
    print(f"{'rail':<5} {'tile':<8} {'top mV':>8} {'tile mV':>8} {'sum mV':>8} {'% supply':>9}")
    for entry in args.rail:
        net, _, rail = entry.partition("=")
        if rail not in ("power", "ground"):
            print(f"FAIL {entry}: give NET=power or NET=ground")
            return 1
        try:
            top = read_drops(Path(args.top_ir) / f"{net}.voltage.csv", rail, args.supply)
            tile = read_drops(Path(args.tile_ir) / f"{net}.voltage.csv", rail, args.supply)
        except Unreadable as problem:
            print(f"FAIL {net}: {problem}")
            return 1

        # The tile's worst row stands for every copy, as the tile grid is one design
        tile_mv = 1e3 * args.scale * max(tile.values())
        tile_at = max(tile, key=tile.get)
        missing = [name for name in args.tiles if name not in top]
        if missing:
            print(f"FAIL {net}: no row of the top's voltage file for {', '.join(missing)}")
            return 1
        for name in args.tiles:
            top_mv = 1e3 * args.scale * top[name]
            total = top_mv + tile_mv
            percent = total / (10 * args.supply)
            if percent > worst[0]:
                worst = (percent, net, name)
            over = total > limit_mv
            failed |= over
            print(f"{net:<5} {name:<8} {top_mv:>8.2f} {tile_mv:>8.2f} {total:>8.2f} {percent:>8.2f}%"
                  f"{' over' if over else ''}")
        print(f"{net:<5} tile's worst row at {tile_at}, {1e3 * max(tile.values()):.2f} mV at the workload's power")

    print(f"{'FAIL' if failed else 'PASS'} combined static drop: worst {worst[0]:.2f}% of {args.supply:g} V "
          f"({worst[1]} at {worst[2]}) at {args.scale:g} times the workload's power, limit {args.limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
