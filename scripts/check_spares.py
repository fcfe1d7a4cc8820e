#!/usr/bin/env python3
"""Hold the spare islands of a placed DEF to the spare-cell rules and list them, or the spares of the
release database to those of the base and to the patch."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import Netlist, read_def, read_lefs

MAX_REACH_UM = 20.0
MIN_FLOPS = 2
MIN_GATES = 12
SAMPLE_STEP_UM = 0.5
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)(\d+)$")

# The kit has no two-input multiplexer, so AO22 with an inverter on its
# select pair stands in for one.
GATE_FUNCTIONS = {
    "NAND2": "NAND2", "NOR2": "NOR2", "INV": "inverter", "BUF": "buffer", "AOI22": "AOI22",
    "OAI22": "OAI22", "XOR2": "XOR2", "AO22": "mux (AO22)",
}
MASTER_KIND = re.compile(r"^(SDFH|TIELO|TIEHI|NAND2|NOR2|INV|BUF|AOI22|OAI22|XOR2|AO22)x(\d+)_ASAP7_75t_(\w+)$")
PLACEMENT_STATUSES = {"NONE", "UNPLACED", "SUGGESTED", "PLACED", "LOCKED", "FIRM", "COVER"}
FIXED = {"LOCKED", "FIRM"}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}


class Unreadable(Exception):
    pass


def read_used(path):
    if path is None:
        return set()
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    used = set()
    for line in path.read_text().splitlines():
        name = line.split("#")[0].strip()
        if name:
            used.add(name.split()[0])
    return used


def read_listing(path):
    """Spares of a database as the layout tool lists them, by name."""
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    spares = {}
    spare = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if line.startswith(" "):
            if spare is None or len(fields) < 3 or fields[0] in spare["pins"] or fields[1] not in DIRECTIONS:
                raise Unreadable(f"{path}: line {number} not understood: {line.strip()}")
            net = None if fields[2] == "-" else fields[2]
            spare["pins"][fields[0]] = (fields[1], net, frozenset(fields[3:]))
            continue
        if (len(fields) != 7 or not SPARE_NAME.match(fields[0]) or fields[0] in spares
                or fields[2] not in PLACEMENT_STATUSES or fields[3] not in ("0", "1")
                or not fields[4].lstrip("-").isdigit() or not fields[5].lstrip("-").isdigit()):
            raise Unreadable(f"{path}: line {number} not understood: {line.strip()}")
        spare = {"master": fields[1], "placement": fields[2], "marked": fields[3] == "1",
                 "origin": (int(fields[4]), int(fields[5])), "orient": fields[6], "pins": {}}
        spares[fields[0]] = spare
    if not spares:
        raise Unreadable(f"{path}: no spare listed")
    return spares


def read_status(path):
    if path is None:
        return None
    return {name: (spare["master"], spare["placement"], spare["marked"])
            for name, spare in read_listing(path).items()}


def cell_centre(design, masters, name):
    component = design["components"][name]
    if not component["place"]:
        raise Unreadable(f"{name} is not placed")
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / design["dbu"] + width / 2, y / design["dbu"] + height / 2


def driver(netlist, net):
    for owner, pin in netlist.design["nets"][net]["terminals"]:
        if owner != "PIN" and netlist.direction(owner, pin) == "OUTPUT":
            return owner
    return None


def is_tie(netlist, net):
    owner = driver(netlist, net)
    return owner is not None and netlist.design["components"][owner]["master"].startswith("TIE")


def trace_chains(netlist):
    """Chain number of every scan flop that a scan input reaches."""
    chain_of = {}
    for chain in range(16):
        net = netlist.port_net.get(f"scan_in[{chain}]")
        while net is not None:
            cells, _ = netlist.reached(net)
            following = [inst for inst, pin in cells if pin == "SI" and inst not in chain_of]
            if len(following) != 1:
                break
            chain_of[following[0]] = chain
            net = netlist.pin_net[following[0]].get("QN")
    return chain_of


def sample_points(design):
    dbu = design["dbu"]
    heights = sorted({y for _, y, _ in design["rows"]})
    row_height = (heights[1] - heights[0]) / dbu if len(heights) > 1 else 0.27
    for x, y, length in design["rows"]:
        x0, x1, centre = x / dbu, (x + length) / dbu, y / dbu + row_height / 2
        count = max(1, math.ceil((x1 - x0) / SAMPLE_STEP_UM))
        for index in range(count + 1):
            yield x0 + (x1 - x0) * index / count, centre


# RELEASE DATABASE
# The edit's patch table names the spare taken for each element and the
# base pins moved onto a patch net. The patch's pins, with the net that the
# edit gives each, are written from the ECO script by scripts/patch_pins.tcl.
PATCH_ROW = re.compile(r"^(\w+)\s+(\w+)\s+(spare_\d+_\d+_[a-z]+\d+)\s+spare_\d+_\d+\s+(\S+)(\s+-?[\d.]+){3}$")
PATCH_MOVE = re.compile(r"^\s+(\S+)/(\w+) -> (\S+)$")


def read_patch_pins(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    pins = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            raise Unreadable(f"{path}: line {number} not understood: {line.strip()}")
        pins.append(tuple(fields))
    if not pins:
        raise Unreadable(f"{path}: no pin listed")
    return pins


def read_patch_table(path):
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["element", "kind", "spare"]:
        raise Unreadable(f"{path}: no patch table")
    taken = {}
    moves = []
    for number, line in enumerate(lines[1:], 2):
        row = PATCH_ROW.match(line)
        move = PATCH_MOVE.match(line)
        if row and row.group(1) not in taken:
            taken[row.group(1)] = (row.group(2), row.group(3), row.group(4))
        elif move:
            moves.append(move.groups())
        elif line.strip() not in ("", "moved pins"):
            raise Unreadable(f"{path}: line {number} not understood: {line.strip()}")
    if not taken:
        raise Unreadable(f"{path}: no spare taken")
    return taken, moves


def shown(net):
    return net if net is not None else "no net"


def unconnected_faults(name, spare):
    """How a spare differs from the way the islands leave it: gate inputs and
    flop D on the island's tie net, the tie driving it, gate outputs open. A
    flop's clock leaf, scan enable and chain nets are held by comparison
    with the base."""
    kind = MASTER_KIND.match(spare["master"])
    if not kind:
        return [f"{spare['master']} is no spare kind"]
    kind = kind.group(1)
    tie_net = SPARE_NAME.sub(r"spare_\1_\2_tie", name)
    faults = []
    for pin, (direction, net, loads) in sorted(spare["pins"].items()):
        if kind.startswith("TIE"):
            if direction == "OUTPUT" and net != tie_net:
                faults.append(f"{pin} drives {shown(net)}, not {tie_net}")
        elif direction == "INPUT" and (kind != "SDFH" or pin == "D"):
            if net != tie_net:
                faults.append(f"input {pin} on {shown(net)}, not tied ({tie_net})")
        elif direction == "OUTPUT" and kind != "SDFH" and loads:
            faults.append(f"output {pin} drives {net} with {len(loads)} other pin{'s' if len(loads) > 1 else ''}, "
                          f"not left open")
    return faults


def check_release(base, release, used, patch_pins, taken, moves):
    """Failures of the release database against the base and the patch, and the counts to report."""
    failures = []
    misplaced = set()
    moved = set()
    misconnected = set()
    spares = sorted(set(base) & set(release))
    for name in sorted(set(base) - set(release)):
        failures.append(f"{name}: in the base, missing from the release database")
    for name in sorted(set(release) - set(base)):
        failures.append(f"{name}: in the release database, not in the base")

    # Patch elements and their spares
    kinds = {label: kind for label, kind, *_ in patch_pins}
    spare_of = {label: spare for label, (_, spare, _) in taken.items()}
    taken_spares = set(spare_of.values())
    for label in sorted(set(kinds) - set(taken)):
        failures.append(f"patch table: no spare taken for {label}")
    for label, (kind, spare, master) in sorted(taken.items()):
        if label not in kinds:
            failures.append(f"patch table: {label} is no element of the patch")
        elif kind != kinds[label]:
            failures.append(f"patch table: {label} is {kind}, the patch makes it {kinds[label]}")
        if spare not in release:
            failures.append(f"{spare}: taken for {label}, but not in the release database")
        elif master != release[spare]["master"]:
            failures.append(f"{spare}: {master} in the patch table, {release[spare]['master']} "
                            f"in the release database")
    for name in sorted(used - taken_spares):
        failures.append(f"{name}: in the list of spares used, not in the patch table")
    for name in sorted(taken_spares - used):
        failures.append(f"{name}: in the patch table, not in the list of spares used")

    # PLACEMENT
    for name in spares:
        before, after = base[name], release[name]
        faults = []
        if after["master"] != before["master"]:
            faults.append(f"{after['master']} in the release database, {before['master']} in the base")
        if after["placement"] not in FIXED:
            faults.append(f"{after['placement']} in the release database, not fixed (FIRM or LOCKED)")
        if not after["marked"]:
            faults.append("not dont_touch in the release database")
        if (after["origin"], after["orient"]) != (before["origin"], before["orient"]):
            faults.append(f"at {after['origin']} {after['orient']} in the release database, "
                          f"at {before['origin']} {before['orient']} in the base (database units)")
            moved.add(name)
        failures += [f"{name}: {fault}" for fault in faults]
        if faults:
            misplaced.add(name)

    # EXPECTED NETS
    # A used spare's pin that the patch names goes to the patch's net, every
    # other pin of every spare stays on its base net. A LABEL/QN net is the
    # scan net that the register's spare drives in the base.
    def base_net(name, pin):
        return base[name]["pins"].get(pin, (None, None, frozenset()))[1] if name in base else None

    expected = {}
    for label, kind, pin, signal, net in patch_pins:
        if label not in spare_of:
            continue
        if "/" in net:
            owner, _, owner_pin = net.partition("/")
            net = base_net(spare_of.get(owner), owner_pin)
        expected[(spare_of[label], pin)] = (net, label, signal)

    # An output keeps the loads of the base, less the used spares' pins that
    # the patch takes off its net, and gains those that the patch puts on it
    # and the base pins that the edit moves there.
    taken_off = defaultdict(set)
    put_on = defaultdict(set)
    for (name, pin), (net, _, _) in expected.items():
        before = base_net(name, pin)
        if before != net:
            if before is not None:
                taken_off[before].add(f"{name}/{pin}")
            if net is not None:
                put_on[net].add(f"{name}/{pin}")
    for inst, pin, net in moves:
        put_on[net].add(f"{inst}/{pin}")

    # CONNECTIONS
    matched = 0
    for name in spares:
        before, after = base[name]["pins"], release[name]["pins"]
        faults = [f"pin {pin} missing from the release database" for pin in sorted(set(before) - set(after))]
        faults += [f"pin {pin} not in the base" for pin in sorted(set(after) - set(before))]
        for pin in sorted(set(after) & set(before)):
            direction, net, loads = after[pin]
            _, net_before, loads_before = before[pin]
            if (name, pin) in expected:
                want, label, signal = expected[(name, pin)]
                if net != want:
                    faults.append(f"{pin} on {shown(net)}, the patch puts it on {shown(want)} ({label}, {signal})")
                    continue
                matched += 1
            elif net != net_before:
                faults.append(f"{pin} on {shown(net)} in the release database, on {shown(net_before)} in the base")
                continue
            if direction != "OUTPUT" or net is None:
                continue
            want_loads = ((loads_before if net == net_before else set()) - taken_off[net]) | put_on[net]
            want_loads -= {f"{name}/{pin}"}
            faults += [f"{pin} drives {load} on {net}, which neither the base nor the patch connects"
                       for load in sorted(loads - want_loads)]
            faults += [f"{pin} does not drive {load} on {net}" for load in sorted(want_loads - loads)]

        if name in taken_spares:
            faults += [f"{fault} in the base, so it was not free" for fault in unconnected_faults(name, base[name])]
        else:
            faults += unconnected_faults(name, release[name])
        failures += [f"{name}: {fault}" for fault in faults]
        if faults:
            misconnected.add(name)

    unused = [name for name in spares if name not in taken_spares]
    counts = {
        "listed": len(release),
        "fixed": sum(1 for spare in release.values() if spare["placement"] in FIXED),
        "marked": sum(1 for spare in release.values() if spare["marked"]),
        "in place": len(set(spares) - moved),
        "used": len(taken_spares & set(spares)),
        "used as patched": len(taken_spares & set(spares) - misconnected),
        "patch pins": len(expected),
        "matched": matched,
        "unused": len(unused),
        "unused in place": len(set(unused) - misplaced),
        "unused as base": len(set(unused) - misconnected),
    }
    return failures, counts


def check_release_database(arguments):
    try:
        base = read_listing(arguments.status)
        release = read_listing(arguments.release_status)
        used = read_used(arguments.used)
        patch_pins = read_patch_pins(arguments.patch_pins)
        taken, moves = read_patch_table(arguments.patch_table)
    except (Unreadable, OSError, UnicodeDecodeError, ValueError) as error:
        print(error)
        print(f"check_spares: FAIL, can't run on {arguments.release_status}")
        sys.exit(2)

    failures, counts = check_release(base, release, used, patch_pins, taken, moves)
    print(f"base database: {len(base)} spares listed")
    print(f"release database: {counts['listed']} spares listed, {counts['fixed']} fixed, "
          f"{counts['marked']} dont_touch, {counts['in place']} of {len(base)} at their base location and orientation")
    print(f"used: {counts['used']} of {len(taken)} taken by the patch, {counts['used as patched']} connected as "
          f"patched, {counts['matched']} of {counts['patch pins']} patch pins on their patch nets")
    print(f"unused: {counts['unused']}, {counts['unused in place']} fixed, dont_touch and in place, "
          f"{counts['unused as base']} connected as in the base")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"check_spares: {verdict}, release database, {counts['listed']} spares, {counts['used']} used, "
          f"{len(failures)} broken rules")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, nargs="?", help="a placed or routed DEF")
    parser.add_argument("--lef", type=Path, nargs="+", help="cell and macro LEFs")
    parser.add_argument("--used", type=Path, help="spares taken by an ECO, one name a line")
    parser.add_argument("--status", type=Path,
                        help="the spares of the base database as scripts/spare_status.tcl lists them")
    parser.add_argument("--release-status", type=Path,
                        help="the spares of the release database, to be held to the base's and the patch's "
                             "(with --status, --used, --patch-pins and --patch-table, and without a DEF)")
    parser.add_argument("--patch-pins", type=Path, help="the patch's pins as scripts/patch_pins.tcl lists them")
    parser.add_argument("--patch-table", type=Path, help="the patch table that the metal-only ECO writes")
    parser.add_argument("--max-reach", type=float, default=MAX_REACH_UM, help="um")
    arguments = parser.parse_args()

    if arguments.release_status:
        if arguments.design or None in (arguments.status, arguments.used, arguments.patch_pins,
                                         arguments.patch_table):
            parser.error("--release-status takes --status, --used, --patch-pins and --patch-table, and no DEF")
        check_release_database(arguments)
    if not arguments.design or not arguments.lef:
        parser.error("a DEF and --lef are needed")

    try:
        for path in [arguments.design] + arguments.lef:
            if not path.is_file():
                raise Unreadable(f"{path}: missing")
        masters, _ = read_lefs(arguments.lef)
        design = read_def(arguments.design)
        if not design["rows"] or "dbu" not in design:
            raise Unreadable(f"{arguments.design}: no rows")
        # A routed net's points that repeat a coordinate ("( * y )") read
        # as terminals, and are dropped.
        for record in design["nets"].values():
            record["terminals"] = [terminal for terminal in record["terminals"] if terminal[0] != "*"]
        netlist = Netlist(design, masters)
        used = read_used(arguments.used)
        status = read_status(arguments.status)
    except (Unreadable, OSError, UnicodeDecodeError, KeyError, ValueError, IndexError) as error:
        print(error)
        print(f"check_spares: FAIL, can't run on {arguments.design}")
        sys.exit(2)

    failures = []

    # INVENTORY
    islands = defaultdict(list)
    kinds = {}
    spare_names = set()
    for name, component in design["components"].items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        spare_names.add(name)
        master = component["master"]
        kind = MASTER_KIND.match(master)
        if master not in masters:
            failures.append(f"{name}: master {master} is in no LEF")
            continue
        if not kind:
            failures.append(f"{name}: {master} is no spare kind")
            continue
        if kind.group(3) != "L":
            failures.append(f"{name}: {master} is not LVT")
        islands[f"spare_{match.group(1)}_{match.group(2)}"].append(name)
        kinds[name] = kind.group(1)
    if not islands:
        print(f"check_spares: FAIL, no spare cells in {arguments.design}")
        sys.exit(1)
    for name in sorted(used - set(kinds)):
        failures.append(f"used list: {name} is not a spare cell of this layout")

    # FLOPS
    chain_of = trace_chains(netlist)
    clock_of = {}
    for name, kind in kinds.items():
        if kind != "SDFH":
            continue
        pins = netlist.pin_net[name]
        clock = netlist.source(pins["CLK"]) if "CLK" in pins else None
        clock_of[name] = clock
        if clock not in ("clk", "cfg_clk"):
            failures.append(f"{name}: clocked from {clock}, not from the clk or cfg_clk tree")
            continue
        expected = range(15) if clock == "clk" else (15,)
        if chain_of.get(name) not in expected:
            where = "no chain" if name not in chain_of else f"chain {chain_of[name]}"
            failures.append(f"{name}: on {where}, not on a {clock} chain")
        if "SE" not in pins or netlist.source(pins["SE"]) != "scan_en":
            failures.append(f"{name}: SE is not on scan_en")
        if name not in used and ("D" not in pins or not is_tie(netlist, pins["D"])):
            failures.append(f"{name}: D is not tied")

    # GATES
    for name, kind in kinds.items():
        if kind == "SDFH" or name in used:
            continue
        pins = netlist.pin_net[name]
        for pin, properties in netlist.master(name)["pins"].items():
            if properties["use"] in ("POWER", "GROUND"):
                continue
            net = pins.get(pin)
            if properties["direction"] == "OUTPUT":
                if kind.startswith("TIE"):
                    continue
                if net is not None and len(design["nets"][net]["terminals"]) > 1:
                    failures.append(f"{name}: output {pin} is loaded ({net})")
            elif net is None or not is_tie(netlist, net):
                failures.append(f"{name}: input {pin} is not tied")

    # BASE DATABASE
    # DEF carries no dont_touch mark, so both marks come from the list that
    # was read out of the base database. These failures are printed in full,
    # so that every spare at fault is named.
    database_failures = []
    if status is not None:
        for name in sorted(spare_names - set(status)):
            database_failures.append(f"{name}: missing from the status list")
        for name, (master, placement, marked) in sorted(status.items()):
            if name not in spare_names:
                database_failures.append(f"status list: {name} is not a spare cell of this layout")
                continue
            if master != design["components"][name]["master"]:
                database_failures.append(f"{name}: {master} in the base database, "
                                         f"{design['components'][name]['master']} in the layout")
            if placement not in FIXED:
                database_failures.append(f"{name}: {placement} in the base database, not fixed (FIRM or LOCKED)")
            if not marked:
                database_failures.append(f"{name}: not dont_touch in the base database")

    # ISLANDS
    places = {}
    island_counts = {}
    for island, members in sorted(islands.items()):
        centres = [cell_centre(design, masters, name) for name in members]
        places[island] = (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres))
        count = Counter(kinds[name] for name in members)
        flops = sum(1 for name in members if clock_of.get(name) == "clk")
        gates = sum(number for kind, number in count.items() if kind in GATE_FUNCTIONS)
        if flops < MIN_FLOPS:
            failures.append(f"{island}: {flops} clk flops, at least {MIN_FLOPS} needed")
        if gates < MIN_GATES:
            failures.append(f"{island}: {gates} gates, at least {MIN_GATES} needed")
        missing = [label for kind, label in GATE_FUNCTIONS.items() if not count[kind]]
        if missing:
            failures.append(f"{island}: no {', '.join(missing)}")
        if not (count["TIELO"] or count["TIEHI"]):
            failures.append(f"{island}: no tie cell")
        island_counts[island] = count

    # REACH
    worst, worst_point = 0.0, None
    centres = list(places.values())
    for x, y in sample_points(design):
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if distance > worst:
            worst, worst_point = distance, (x, y)
    if worst > arguments.max_reach:
        failures.append(f"reach: ({worst_point[0]:.1f}, {worst_point[1]:.1f}) is {worst:.1f} um from the "
                        f"nearest island, limit {arguments.max_reach:g} um")

    # CONFIGURATION ISLANDS
    # The island nearest each cfg_clk register must carry cfg_clk spare
    # flops on chain 15.
    config_islands = set()
    for name, component in design["components"].items():
        if name in kinds or not component["master"].startswith("SDFH"):
            continue
        pins = netlist.pin_net[name]
        if "CLK" in pins and netlist.source(pins["CLK"]) == "cfg_clk":
            x, y = cell_centre(design, masters, name)
            config_islands.add(min(places, key=lambda island: math.hypot(places[island][0] - x, places[island][1] - y)))
    if not config_islands:
        failures.append("configuration: no cfg_clk register found")
    for island in sorted(config_islands):
        carried = [name for name in islands[island] if clock_of.get(name) == "cfg_clk" and chain_of.get(name) == 15]
        if len(carried) < MIN_FLOPS:
            failures.append(f"{island}: nearest island of cfg_clk registers with {len(carried)} cfg_clk flops "
                            f"on chain 15, at least {MIN_FLOPS} needed")

    # REPORT
    spares = len(kinds)
    cells = sum(1 for component in design["components"].values()
                if masters.get(component["master"], {}).get("class") != "BLOCK"
                and not component["master"].startswith(("FILLER", "TAPCELL")))
    by_master = Counter(design["components"][name]["master"] for name in kinds)
    used_by_master = Counter(design["components"][name]["master"] for name in kinds if name in used)
    print("spare cells by type:")
    for master, count in sorted(by_master.items()):
        print(f"  {master:24s} {count:4d}  used {used_by_master[master]}")
    print(f"{'island':12s} {'x um':>7s} {'y um':>7s} {'clk':>4s} {'cfg':>4s} {'gates':>6s} {'tie':>4s} {'used':>5s}")
    for island in sorted(islands, key=lambda name: tuple(int(part) for part in name.split("_")[1:])):
        members = islands[island]
        count = island_counts[island]
        print(f"{island:12s} {places[island][0]:7.2f} {places[island][1]:7.2f} "
              f"{sum(1 for name in members if clock_of.get(name) == 'clk'):4d} "
              f"{sum(1 for name in members if clock_of.get(name) == 'cfg_clk'):4d} "
              f"{sum(number for kind, number in count.items() if kind in GATE_FUNCTIONS):6d} "
              f"{count['TIELO'] + count['TIEHI']:4d} {sum(1 for name in members if name in used):5d}")
    print(f"islands {len(islands)}, spare cells {spares} of {cells} ({100.0 * spares / cells:.2f} %), "
          f"used {len(used & set(kinds))}")
    print(f"largest distance from the rows to an island {worst:.1f} um at ({worst_point[0]:.1f}, "
          f"{worst_point[1]:.1f}), limit {arguments.max_reach:g} um")
    print(f"islands next to the cfg_clk registers: {', '.join(sorted(config_islands)) or 'none'}")
    if status is not None:
        print(f"base database: {len(status)} spares listed, "
              f"{sum(1 for _, placement, _ in status.values() if placement in FIXED)} fixed, "
              f"{sum(1 for _, _, marked in status.values() if marked)} dont_touch")
    for failure in database_failures + failures[:60]:
        print(f"FAIL {failure}")
    if len(failures) > 60:
        print(f"FAIL and {len(failures) - 60} more")
    failures += database_failures
    verdict = "FAIL" if failures else "PASS"
    print(f"check_spares: {verdict}, {len(islands)} islands, {spares} spare cells, {len(failures)} broken rules")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        # Exit 2, not 1, so that a broken input is never taken for a verdict.
        print(f"check_spares: FAIL, can't read the layout: {error!r}")
        sys.exit(2)
