#!/usr/bin/env python3
"""Put the routes of the ECO's nets into the edited DEF, leaving every other line as it was."""

import argparse
import re
import sys
from pathlib import Path

ROUTING_WORDS = re.compile(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)")
VIA_WORDS = re.compile(r"\)\s+([A-Za-z_]\w*)")
NOT_VIAS = {"RECT", "MASK", "VIRTUAL", "NEW"}


def net_name(line):
    return line.split()[1].replace("\\", "")


def net_entries(path):
    """Each net of the NETS section as its name and its lines, in file order."""
    entries = {}
    current = None
    inside = False
    for line in path.open():
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if current is None:
            current = [line]
        else:
            current.append(line)
        if line.rstrip().endswith(";"):
            entries[net_name(current[0])] = "".join(current)
            current = None
    return entries


def pins(entry):
    head = entry.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def layers(entry):
    return set(ROUTING_WORDS.findall(entry)) | (set(VIA_WORDS.findall(entry)) - NOT_VIAS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edited", type=Path, help="DEF of the edited layout, the routed nets' wires removed")
    parser.add_argument("routed", type=Path, help="DEF of the routing step")
    parser.add_argument("nets", type=Path, help="the routed nets, one a line")
    parser.add_argument("output", type=Path)
    parser.add_argument("--layers", default="M1,M2,M3,M4,M5,VIA12,VIA23,VIA34,VIA45",
                        help="metals and vias that the routes may use")
    args = parser.parse_args()

    names = [line.strip() for line in args.nets.open() if line.strip()]
    allowed = set(args.layers.split(","))
    edited = net_entries(args.edited)
    routed = net_entries(args.routed)
    faults = []
    for name in names:
        if name not in edited or name not in routed:
            faults.append(f"{name}: not in both DEFs")
            continue
        if pins(edited[name]) != pins(routed[name]):
            faults.append(f"{name}: its pins differ between the two DEFs")
        outside = layers(routed[name]) - allowed
        if outside:
            faults.append(f"{name}: routed on {', '.join(sorted(outside))}")
    if faults:
        print("\n".join(f"splice_nets: {fault}" for fault in faults), file=sys.stderr)
        return 1

    wanted = set(names)
    spliced = 0
    current = None
    inside = False
    with args.edited.open() as source, args.output.open("w") as out:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            elif inside:
                current = [line] if current is None else current + [line]
                if line.rstrip().endswith(";"):
                    name = net_name(current[0])
                    if name in wanted:
                        out.write(routed[name])
                        spliced += 1
                    else:
                        out.write("".join(current))
                    current = None
                continue
            out.write(line)
    print(f"splice_nets: {spliced} nets routed anew, every other line as in {args.edited.name}")
    return 0 if spliced == len(wanted) else 1


if __name__ == "__main__":
    sys.exit(main())
