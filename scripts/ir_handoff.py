#!/usr/bin/env python3
"""Workload, power and bump plan behind each level's sign-off drop, for the hand-off record."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path


class Unreadable(Exception):
    pass


def read_json(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file, so that sign-off run has not been made")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as problem:
        raise Unreadable(f"{path}: {problem}") from None


def die_um(def_path):
    """Die width and height in um from a DEF's header."""
    if not def_path.is_file():
        raise Unreadable(f"{def_path}: no such file")
    units = None
    with open(def_path) as stream:
        for number, line in enumerate(stream):
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
            if match and units:
                return int(match.group(1)) / units, int(match.group(2)) / units
            if number > 200:
                break
    raise Unreadable(f"{def_path}: no UNITS and rectangular DIEAREA in its header")


def activity_window(run):
    """The bench run and the time window that the power check took its activity from."""
    command = run / "activity" / "run.log.cmd"
    log = run / "activity" / "run.log"
    if not command.is_file() or not log.is_file():
        raise Unreadable(f"{run}/activity: no run.log or run.log.cmd, so the power check did not simulate")
    words = command.read_text().split()
    plusargs = {}
    for word in words:
        match = re.match(r"\+([\w.]+)=(\S+)", word)
        if match:
            plusargs[match.group(1)] = match.group(2)
    if "test" not in plusargs:
        raise Unreadable(f"{command}: no +test= plusarg")
    text = log.read_text()
    if "BENCH PASS" not in text:
        raise Unreadable(f"{log}: the bench run did not end with BENCH PASS")
    clock = re.search(r"SIGNOFF clock clk ([\d.]+) (\d+)", text)
    end = re.search(r"SIGNOFF reset [\d.]+ ([\d.]+)", text)
    if not clock or not end:
        raise Unreadable(f"{log}: no SIGNOFF clock or reset line")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
    start = float(plusargs.get("so_from_ns", 0.0))
    stop = float(plusargs.get("so_to_ns", end.group(1)))
    return {
        "test": plusargs["test"],
        "whole": "so_from_ns" not in plusargs and "so_to_ns" not in plusargs,
        "from_ns": start,
        "to_ns": stop,
        "run_ns": float(end.group(1)),
        "period_ns": float(clock.group(1)),
        "figures": figures,
    }


def check_of(report, name, path):
    check = report.get("checks", {}).get(name)
    if not check:
        raise Unreadable(f"{path}: no {name} check in this run")
    return check


def figure(check, name, path):
    try:
        return float(check["figures"][name]["value"])
    except (KeyError, TypeError, ValueError):
        raise Unreadable(f"{path}: no figure {name}") from None


def summarize_run(level, run):
    path = run / "report.json"
    report = read_json(path)
    power = check_of(report, "power", path)
    drop = check_of(report, "ir", path)
    window = activity_window(run)
    failed = [name for name, check in (("power", power), ("ir", drop)) if check.get("status") != "pass"]

    power_mw = figure(power, "power_mw", path)
    macro_mw = figure(power, "macro_power_mw", path)
    cycles = (window["to_ns"] - window["from_ns"]) / window["period_ns"]
    if window["whole"]:
        span = f"the whole run, 0 to {window['run_ns']:.1f} ns, power-up and drain included"
    else:
        span = f"{window['from_ns']:.1f} to {window['to_ns']:.1f} ns of {window['run_ns']:.1f} ns"
    print(f"{level}: {run}")
    print(f"{level}: signoff {report.get('version', '?')}, verdict {report.get('verdict', '?')}, "
          f"power {power.get('status')}, ir {drop.get('status')}")
    print(f"{level}: activity from run +test={window['test']}, {span} ({cycles:.0f} cycles of "
          f"{window['period_ns']:g} ns)")
    throughput = [f"{name} {window['figures'][name]}" for name in ("write_gbps", "read_gbps") if name in window["figures"]]
    if throughput:
        print(f"{level}: the run measured {', '.join(throughput)} GB/s")
    print(f"{level}: power {power_mw:.1f} mW, of which {power_mw - macro_mw:.1f} mW in its own cells and "
          f"{macro_mw:.1f} mW in hardened blocks; {power_mw * window['period_ns']:.1f} pJ a cycle")
    for note in power.get("notes", []):
        print(f"{level}: power note: {note}")
    for item in drop.get("items", []):
        print(f"{level}: ir {item['name']}: {item['text']}")
    for note in drop.get("notes", []):
        print(f"{level}: ir note: {note}")
    return failed


def summarize_bumps(sources_path, def_path, pitch, pad):
    """The bump array that the top's grid was built for, and where its source points sit in it."""
    width, height = die_um(def_path)
    try:
        sources = tomllib.loads(sources_path.read_text())["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as problem:
        raise Unreadable(f"{sources_path}: no power.sources ({problem})") from None
    columns = int((width - pad) / pitch) + 1
    rows = int((height - pad) / pitch) + 1
    x0 = (width - (columns - 1) * pitch) / 2
    y0 = (height - (rows - 1) * pitch) / 2
    pads = {"VDD": 0, "VSS": 0}
    for i in range(columns):
        for j in range(rows):
            pads["VDD" if (i + j) % 2 == 0 else "VSS"] += 1

    print(f"bumps: {columns} columns x {rows} rows at {pitch:g} um, {pad:g} um pads, on the "
          f"{width:g} x {height:g} um die")
    print(f"bumps: first pad centre ({x0:.3f}, {y0:.3f}) um from the die's lower left corner, a VDD pad; "
          f"VDD and VSS alternate along rows and columns")
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            raise Unreadable(f"{sources_path}: no sources for {net}")
        per_pad = {}
        for layer, x, y in points:
            i = round((x - x0) / pitch)
            j = round((y - y0) / pitch)
            inside = abs(x - (x0 + i * pitch)) <= pad / 2 and abs(y - (y0 + j * pitch)) <= pad / 2
            if not (0 <= i < columns and 0 <= j < rows and inside):
                raise Unreadable(f"{sources_path}: {net} point ({x}, {y}) lies on no pad")
            owner = "VDD" if (i + j) % 2 == 0 else "VSS"
            if owner != net:
                raise Unreadable(f"{sources_path}: {net} point ({x}, {y}) lies on {owner} pad {i},{j}")
            per_pad[(i, j)] = per_pad.get((i, j), 0) + 1
        if len(per_pad) != pads[net]:
            raise Unreadable(f"{sources_path}: {net} points on {len(per_pad)} pads of its {pads[net]}")
        counts = sorted(set(per_pad.values()))
        print(f"bumps: {net} {pads[net]} pads, {len(points)} source points on {layer}, "
              f"{'/'.join(str(count) for count in counts)} a pad")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL=FOLDER",
                        help="a sign-off run's out folder")
    parser.add_argument("--sources", required=True, help="the top's power.sources file")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF, for the die")
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch in um")
    parser.add_argument("--pad", type=float, required=True, help="bump pad size in um")
    args = parser.parse_args()

    failed = []
    try:
        for entry in args.run:
            level, _, folder = entry.partition("=")
            failed += [f"{level} {name}" for name in summarize_run(level, Path(folder))]
        summarize_bumps(Path(args.sources), Path(args.def_path), args.pitch, args.pad)
    except Unreadable as problem:
        print(f"FAIL {problem}")
        return 1
    if failed:
        print(f"FAIL hand-off summary: {', '.join(failed)} did not pass")
        return 1
    print("PASS hand-off summary: power and ir passed at every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
