#!/usr/bin/env python3
"""Share of SLVT cells at each level and over the whole router."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Physical-only cells carry no logic and would dilute the share, so they are left out of both counts.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign", "parameter", "localparam"}


class Unreadable(Exception):
    pass


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable("no COMPONENTS section")
    declared = int(section.group(1))
    masters = Counter()
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"unparsed component: {statement[:80]}")
        masters[match.group(2)] += 1
    if sum(masters.values()) != declared:
        raise Unreadable(f"COMPONENTS declares {declared}, {sum(masters.values())} read")
    return masters


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def verilog_modules(text):
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", strip_comments(text), re.S):
        name, body = match.group(1), match.group(2)
        header_end = body.find(";")
        if header_end < 0:
            raise Unreadable(f"module {name} has no header")
        masters = Counter()
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in KEYWORDS:
                continue
            cell = re.match(r"(\\\S+|[A-Za-z_]\w*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, re.S)
            if not cell:
                raise Unreadable(f"module {name}: unparsed statement: {statement[:80]}")
            masters[cell.group(1)] += 1
        modules[name] = masters
    if not modules:
        raise Unreadable("no module")
    return modules


def verilog_masters(text, top):
    """Leaf masters of TOP, with the modules that the file itself defines expanded."""
    modules = verilog_modules(text)
    if top is None:
        instantiated = {master for masters in modules.values() for master in masters}
        roots = [name for name in modules if name not in instantiated]
        if len(roots) != 1:
            raise Unreadable(f"cannot tell the top module among {sorted(roots)}")
        top = roots[0]
    if top not in modules:
        raise Unreadable(f"no module {top}")

    def flatten(name, depth):
        if depth > 64:
            raise Unreadable(f"module {name} instantiates itself")
        leaves = Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, inner in flatten(master, depth + 1).items():
                    leaves[leaf] += count * inner
            else:
                leaves[master] += count
        return leaves

    return flatten(top, 0)


def read_masters(path, top):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    text = path.read_text(errors="replace")
    if path.suffix == ".def" or re.search(r"^DESIGN\s+\S+\s*;", text, re.M):
        return def_masters(text)
    return verilog_masters(text, top)


def count(masters, levels):
    """SLVT and logic cells of the level's own, and with each block (a level read before) expanded."""
    own_slvt = own_total = block_slvt = block_total = 0
    for master, number in masters.items():
        if master in levels:
            block_slvt += number * levels[master][2]
            block_total += number * levels[master][3]
        elif PHYSICAL.match(master):
            continue
        elif re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master):
            own_total += number
            own_slvt += number if SLVT.search(master) else 0
        else:
            raise Unreadable(f"{master} is neither a kit cell nor a level given here")
    return own_slvt, own_total, own_slvt + block_slvt, own_total + block_total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", metavar="NAME=FILE",
                        help="netlist or DEF of each level, lower levels first")
    parser.add_argument("--limit", type=float, required=True, help="largest share of SLVT cells, in percent")
    parser.add_argument("--router", help="the level whose counts, with its blocks expanded, are the whole router's")
    args = parser.parse_args()

    levels = {}
    failed = False
    print(f"{'level':<12} {'file':<48} {'SLVT':>8} {'cells':>8} {'share':>7}")
    for entry in args.levels:
        name, _, path = entry.partition("=")
        if not path:
            print(f"FAIL {entry}: give NAME=FILE")
            return 1
        try:
            levels[name] = count(read_masters(path, name), levels)
        except Unreadable as problem:
            print(f"FAIL {name}: {problem}")
            return 1
        slvt, total = levels[name][:2]
        if total == 0:
            print(f"FAIL {name}: {path} holds no logic cell")
            return 1
        percent = 100.0 * slvt / total
        verdict = "ok" if percent <= args.limit else "over"
        failed |= percent > args.limit
        print(f"{name:<12} {path:<48} {slvt:>8} {total:>8} {percent:>6.2f}% {verdict}")

    if args.router:
        if args.router not in levels:
            print(f"FAIL router: no level {args.router} was read")
            return 1
        slvt, total = levels[args.router][2:]
        percent = 100.0 * slvt / total
        failed |= percent > args.limit
        print(f"{'router':<12} {args.router + ', blocks expanded':<48} {slvt:>8} {total:>8} {percent:>6.2f}% "
              f"{'ok' if percent <= args.limit else 'over'}")

    print(f"{'FAIL' if failed else 'PASS'} SLVT share, limit {args.limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
