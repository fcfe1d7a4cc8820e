#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a placed DEF or a netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MAX_SLVT_PCT = 32.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
LEFT_OUT = {"SPACER": "fill and decap", "WELLTAP": "tap", "ANTENNACELL": "antenna"}


class Unreadable(Exception):
    pass


def read_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and words and words[0] == "CLASS":
                classes[master] = words[1:]
                master = None
    return classes


def def_masters(path):
    text = path.read_text()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no COMPONENTS section")
    masters = Counter()
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: can't read component '{statement[:60]}'")
        masters[words[2]] += 1
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{path}: {len(statements)} components, the header says {match.group(1)}")
    return masters


def netlist_masters(path, known):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    masters = Counter()
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
    for master, _ in instance.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        masters[master] += 1
    unknown = sorted(set(masters) - set(known))
    if unknown:
        raise Unreadable(f"{path}: {len(unknown)} cells are in no LEF ({unknown[0]})")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="a DEF (.def) or a Verilog netlist")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--max-slvt-pct", type=float, default=MAX_SLVT_PCT)
    arguments = parser.parse_args()

    try:
        for path in [arguments.design, *arguments.lef]:
            if not path.is_file():
                raise Unreadable(f"{path}: missing")
        classes = read_classes(arguments.lef)
        if arguments.design.suffix == ".def":
            masters = def_masters(arguments.design)
        else:
            masters = netlist_masters(arguments.design, classes)

        # COUNTED CELLS
        # Every core cell counts, clock and repair buffers and tie cells too.
        # Fill, decap and tap cells and the macros are left out.
        counts = Counter()
        left_out = Counter()
        for master, count in masters.items():
            if master not in classes:
                raise Unreadable(f"{arguments.design}: cell {master} is in no LEF")
            kind = classes[master]
            if kind[0] == "BLOCK":
                left_out["macro"] += count
                continue
            if kind[0] != "CORE":
                raise Unreadable(f"{arguments.design}: cell {master} is of class {' '.join(kind)}")
            if len(kind) > 1 and kind[1] in LEFT_OUT:
                left_out[LEFT_OUT[kind[1]]] += count
                continue
            match = re.search(r"_(SL|L|R)$", master)
            if not match:
                raise Unreadable(f"{arguments.design}: cell {master} has no threshold suffix")
            counts[FLAVOURS[match.group(1)]] += count
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(error)
        print(f"check_vt_mix: FAIL, can't run on {arguments.design}")
        sys.exit(2)

    total = sum(counts.values())
    if total == 0:
        print(f"check_vt_mix: FAIL, no standard cells in {arguments.design}")
        sys.exit(2)
    share = 100.0 * counts["SLVT"] / total
    mix = ", ".join(f"{flavour} {counts[flavour]}" for flavour in ("SLVT", "LVT", "RVT"))
    skipped = ", ".join(f"{kind} {count}" for kind, count in sorted(left_out.items()))
    print(f"standard cells: {total} ({mix}); left out: {skipped or 'none'}")
    verdict = "PASS" if share <= arguments.max_slvt_pct else "FAIL"
    print(f"check_vt_mix: {verdict}, SLVT {share:.2f}% of {total} standard cells, limit {arguments.max_slvt_pct:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
