#!/usr/bin/env python3
"""Count the hold buffers of a placed DEF against the block's limit."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MAX_HOLD_BUFFERS = 1500


class Unreadable(Exception):
    pass


def hold_cells(settings):
    match = re.search(r"^set hold_cells \{([^}]*)\}", settings.read_text(), re.M)
    if not match or not match.group(1).split():
        raise Unreadable(f"{settings}: no hold_cells setting")
    return set(match.group(1).split())


def components(path):
    text = path.read_text()
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no COMPONENTS section")
    found = []
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: can't read component '{statement[:60]}'")
        found.append((words[1], words[2]))
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{path}: {len(statements)} components, the header says {match.group(1)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="a placed or routed DEF")
    parser.add_argument("--settings", type=Path, required=True, help="the flow's settings, for hold_cells")
    parser.add_argument("--max", type=int, default=MAX_HOLD_BUFFERS)
    arguments = parser.parse_args()

    # HOLD BUFFERS
    # The repair names each buffer that it inserts for hold after the step,
    # and these count. Delay cells under other names are port buffers that
    # the repair resized, which add no cell, and are listed apart.
    try:
        for path in (arguments.design, arguments.settings):
            if not path.is_file():
                raise Unreadable(f"{path}: missing")
        cells = hold_cells(arguments.settings)
        by_cell = Counter()
        resized = Counter()
        for name, master in components(arguments.design):
            if name.startswith("hold"):
                by_cell[master] += 1
            elif master in cells:
                resized[master] += 1
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(error)
        print(f"check_hold_buffers: FAIL, can't run on {arguments.design}")
        sys.exit(2)

    total = sum(by_cell.values())
    mix = ", ".join(f"{master} {count}" for master, count in sorted(by_cell.items())) or "none"
    verdict = "PASS" if total <= arguments.max else "FAIL"
    print(f"hold buffers: {mix}")
    print(f"other cells resized to delay cells: {sum(resized.values())}")
    print(f"check_hold_buffers: {verdict}, {total} hold buffers, limit {arguments.max}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
