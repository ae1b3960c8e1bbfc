#!/usr/bin/env python3
"""Simulator arguments for the scan shift bench of one level's netlist."""

import argparse
import sys
from pathlib import Path

# Keeps the source folder free of a bytecode cache
sys.dont_write_bytecode = True
from check_slvt import Unreadable, verilog_masters  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", required=True, help="cell models written from the kit's Liberty")
    parser.add_argument("--out", required=True, help="argument file to write")
    parser.add_argument("netlists", nargs="+", help="the level's netlist, then those of its blocks")
    args = parser.parse_args()

    for path in [args.cells, *args.netlists]:
        if not Path(path).is_file():
            print(f"FAIL scan setup: {path}: no such file")
            return 1
    text = "\n".join(Path(path).read_text(errors="replace") for path in args.netlists)
    try:
        masters = verilog_masters(text, args.top)
    except Unreadable as problem:
        print(f"FAIL scan setup: {problem}")
        return 1

    flops = sum(number for master, number in masters.items() if master.startswith("SDF"))
    plain = sum(number for master, number in masters.items() if master.startswith(("DFF", "DHL", "DLL")))
    if flops < args.chains:
        print(f"FAIL scan setup: {flops} scan flip-flops for {args.chains} chains")
        return 1

    bench = Path(__file__).resolve().parent.parent / "tests" / "scan"
    lines = [f"+define+SCAN_CHAINS={args.chains}", f"+define+SCAN_FLOPS={flops}"]
    if args.top == "tdr_top":
        lines.append("+define+SCAN_TOP")
    lines += [str(Path(args.cells).resolve()), str(bench / "asap7_icg.v")]
    lines += [str(Path(path).resolve()) for path in args.netlists]
    lines.append(str(bench / "scan_shift_tb.sv"))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.top}: {flops} scan flip-flops in {args.chains} chains, {plain} registers left unscanned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
