#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGE_PREFIXES = {
    "west": ("ld", "fwd"),
    "north": ("sta_", "std_", "disp_"),
    "east": ("ret_", "flush_", "drain_"),
    "south": ("axi_", "scan_", "clk", "cfg_clk", "rst_n", "cfg_rst_n"),
}
COPY_PORTS = {"fwd0": "north-west", "fwd1": "south-west", "drain": "east"}
REGFILE = "fakeregfile_32x46"
PREDICTOR = "fakeram_256x64"
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")

# The plan's floorplan targets by level: utilization at the floorplan in
# percent, and the core in sites and rows. The 800 MHz level and the
# 900 MHz grade share the release's outline at 46%; the compact derivative
# is 80% of its die at 58.0%.
LEVEL_TARGETS = {
    "ancona_lsq": (46.0, (3474, 428)),
    "ancona_lsq_g900": (46.0, (3474, 428)),
    "ancona_lsq_compact": (58.0, (3096, 381)),
}


# SETTINGS

def read_settings(path):
    settings = {}
    text = path.read_text()
    position = 0
    pattern = re.compile(r"^set (\w+) ", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            return settings
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].split(";")[0].split("#")[0].strip()
            position = end
        settings[match.group(1)] = value


def tcl_words(text):
    """Split a Tcl list into its words, braces keeping their content whole."""
    words = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return words
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            else:
                raise ValueError("settings: unbalanced braces in a level's table")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end


def level_settings(settings, level):
    """The settings of one level: the unindented values, overlaid with the
    level's own entries of the level_settings table."""
    if "level_settings" not in settings:
        raise KeyError("level_settings")
    table = tcl_words(settings["level_settings"])
    if len(table) % 2:
        raise ValueError("settings: the level table has an odd number of words")
    levels = dict(zip(table[0::2], table[1::2]))
    if level not in levels:
        raise KeyError(f"level {level} is not in the settings' level table")
    entries = tcl_words(levels[level])
    if len(entries) % 2:
        raise ValueError(f"settings: level {level} has an odd number of words")
    merged = dict(settings)
    merged.update(zip(entries[0::2], entries[1::2]))
    return merged


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


# LEF

def read_lefs(paths):
    masters = {}
    layers = {}
    for path in paths:
        master = None
        master_name = None
        pin = None
        pin_name = None
        layer = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master_name = words[1]
                master = {"class": "", "size": (0.0, 0.0), "pins": {}}
                masters[master_name] = master
            elif master is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif words[0] == "DIRECTION" and layer:
                    layers[layer] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin_name:
                pin = pin_name = None
            elif words[0] == "END" and len(words) == 2 and words[1] == master_name:
                master = master_name = None
            elif words[0] == "PIN":
                pin_name = words[1]
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                master["pins"][pin_name] = pin
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif pin is None and words[0] == "CLASS":
                master["class"] = words[1]
            elif pin is None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
    return masters, layers


# DEF

def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set)}
    section = None
    for statement in path.read_text().split(";"):
        words = statement.split()
        if not words:
            continue
        # A section's END carries no semicolon, so it opens the next statement.
        if words[0] == "END" and len(words) > 1:
            section = None
            words = words[2:]
            if not words:
                continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(float(words[i]) for i in (2, 3, 6, 7))
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, count * step))
            continue
        if words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            placed = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
            location = (float(words[placed + 2]), float(words[placed + 3]), words[placed + 5]) if placed else None
            design["components"][name] = {"master": words[2], "place": location}
        elif section == "PINS":
            pin = {"layers": [], "place": None, "direction": "", "use": "SIGNAL"}
            for i, word in enumerate(words):
                if word == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif word == "USE":
                    pin["use"] = words[i + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[i + 1])
                elif word in ("PLACED", "FIXED") and pin["place"] is None:
                    pin["place"] = (float(words[i + 2]), float(words[i + 3]))
            design["pins"][name] = pin
        elif section == "NETS":
            terminals = []
            layers = set()
            i = 2
            while i < len(words):
                if words[i] == "(" and i + 3 < len(words) and words[i + 3] == ")" and not words[i + 1].lstrip("-").isdigit():
                    terminals.append((words[i + 1], words[i + 2]))
                    i += 4
                    continue
                if words[i] in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layers.add(words[i + 1])
                i += 1
            design["nets"][name] = {"terminals": terminals, "layers": layers}
        elif section == "SPECIALNETS":
            for i, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                    design["special_layers"][name].add(words[i + 1])
    return design


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = defaultdict(dict)
        self.port_net = {}
        for net, record in design["nets"].items():
            for owner, pin in record["terminals"]:
                if owner == "PIN":
                    self.port_net[pin] = net
                else:
                    self.pin_net[owner][pin] = net

    def master(self, inst):
        return self.masters.get(self.design["components"][inst]["master"], {"pins": {}, "class": ""})

    def direction(self, inst, pin):
        return self.master(inst)["pins"].get(pin, {}).get("direction", "INPUT")

    def is_buffer(self, inst):
        master_name = self.design["components"][inst]["master"]
        pins = self.master(inst)["pins"].values()
        signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
        return (not SEQUENTIAL.match(master_name) and len(signals) == 2
                and sorted(pin["direction"] for pin in signals) == ["INPUT", "OUTPUT"])

    def inputs_of(self, inst):
        return [pin for pin, net in self.pin_net[inst].items() if self.direction(inst, pin) == "INPUT"]

    def outputs_of(self, inst):
        return [net for pin, net in self.pin_net[inst].items() if self.direction(inst, pin) == "OUTPUT"]

    def source(self, net):
        """The port or cell behind a net, looking through buffers and clock gates."""
        for _ in range(64):
            driver = None
            for owner, pin in self.design["nets"][net]["terminals"]:
                if owner == "PIN" and self.design["pins"][pin]["direction"] == "INPUT":
                    return pin
                if owner != "PIN" and self.direction(owner, pin) == "OUTPUT":
                    driver = (owner, pin)
            if driver is None:
                return None
            inst, pin = driver
            master_name = self.design["components"][inst]["master"]
            if master_name.startswith("ICG") and "CLK" in self.pin_net[inst]:
                net = self.pin_net[inst]["CLK"]
            elif self.is_buffer(inst):
                net = self.pin_net[inst][self.inputs_of(inst)[0]]
            else:
                return master_name
        return None

    def reached(self, net):
        """Cell pins and ports that a net reaches through buffers."""
        cells, ports, frontier, seen = [], [], [net], set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.design["nets"][net]["terminals"]:
                if owner == "PIN":
                    if self.design["pins"][pin]["direction"] == "OUTPUT":
                        ports.append(pin)
                elif self.direction(owner, pin) == "INPUT":
                    if self.is_buffer(owner):
                        frontier.extend(self.outputs_of(owner))
                    else:
                        cells.append((owner, pin))
        return cells, ports

    def ports_downstream(self, inst, depth):
        frontier = self.outputs_of(inst)
        seen_nets, seen_insts, ports = set(), set(), []
        for _ in range(depth):
            following = []
            for net in frontier:
                terminals = self.design["nets"][net]["terminals"]
                if net in seen_nets or len(terminals) > 65:
                    continue
                seen_nets.add(net)
                for owner, pin in terminals:
                    if owner == "PIN":
                        ports.append(pin)
                    elif (owner not in seen_insts and self.direction(owner, pin) == "INPUT"
                          and self.master(owner)["class"] != "BLOCK"):
                        seen_insts.add(owner)
                        following.extend(self.outputs_of(owner))
            frontier = following
        return ports


# CHECKS

def check_settings(settings, target):
    failures = []
    utilization, core = target
    if abs(float(settings.get("core_utilization", 0)) - utilization / 100.0) > 1e-9:
        failures.append(f"settings: core_utilization is not {utilization / 100.0:g}")
    frozen = tuple(int(word) for word in settings.get("frozen_core", "").split())
    if frozen != core:
        failures.append(f"settings: frozen_core is {' '.join(map(str, frozen)) or 'empty'}, not {core[0]} {core[1]}")
    if float(settings.get("die_aspect", 0)) != 1.6:
        failures.append("settings: die_aspect is not 1.6")
    for name in ("signal_layers", "clock_layers"):
        top = settings.get(name, "M99").split("-")[-1]
        if layer_number(top) > 7:
            failures.append(f"settings: {name} reach {top}, above M7")
    if settings.get("supply_pin_layer") != "M9":
        failures.append("settings: block supply pins are not on M9")
    if settings.get("scan_clock_chains", "").split() != ["clk", "15", "cfg_clk", "1"]:
        failures.append("settings: scan chains are not 15 on clk and 1 on cfg_clk")
    if float(settings.get("min_row_width", 0)) < 14.0:
        failures.append("settings: min_row_width under 14 um")
    if settings.get("predictor_orient") not in ("R0", "MY"):
        failures.append("settings: predictor orientation is not R0 or MY")
    return failures


def check_outline(design):
    x0, y0, x1, y1 = (value / design["dbu"] for value in design["die"])
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    failures = []
    if abs(ratio - 1.6) > 0.016:
        failures.append(f"outline: die {width:.2f} x {height:.2f} um is {ratio:.3f} to 1, not 1.6")
    return failures, (width, height)


def check_utilization(design, masters, target):
    dbu = design["dbu"]
    rows = design["rows"]
    core_x0 = min(row[0] for row in rows) / dbu
    core_x1 = max(row[0] + row[2] for row in rows) / dbu
    core_y0 = min(row[1] for row in rows) / dbu
    heights = sorted({row[1] for row in rows})
    row_height = (heights[1] - heights[0]) / dbu if len(heights) > 1 else 0.27
    core_y1 = max(heights) / dbu + row_height
    area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    utilization = 100.0 * area / ((core_x1 - core_x0) * (core_y1 - core_y0))
    failures = []
    percent, (sites, rows) = target
    if abs(utilization - percent) > 0.5:
        failures.append(f"utilization: {utilization:.1f} % at the floorplan, not {percent:g} %")
    site_width = 0.054
    core_sites = round((core_x1 - core_x0) / site_width)
    core_rows = len(heights)
    if (core_sites, core_rows) != (sites, rows):
        failures.append(f"utilization: core of {core_sites} sites by {core_rows} rows, not {sites} by {rows}")
    return failures, utilization, (core_x0, core_y0, core_x1, core_y1)


def macro_boxes(design, masters):
    dbu = design["dbu"]
    boxes = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" and component["place"]:
            x, y, orient = component["place"]
            width, height = master["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x / dbu, y / dbu, x / dbu + width, y / dbu + height, orient, component["master"])
    return boxes


def check_keepouts(design, masters, settings, boxes):
    dbu = design["dbu"]
    halo_x, halo_y = (float(value) for value in settings["macro_halo"].split())
    min_row = float(settings["min_row_width"])
    failures = []
    for x, y, length in design["rows"]:
        x, y, length = x / dbu, y / dbu, length / dbu
        if length < min_row - 1e-6:
            failures.append(f"rows: row at ({x:.2f}, {y:.2f}) is {length:.2f} um long, under {min_row} um")
        for name, (bx0, by0, bx1, by1, _, _) in boxes.items():
            if x < bx1 + halo_x - 1e-6 and x + length > bx0 - halo_x + 1e-6 and by0 - halo_y + 1e-6 < y + 0.27 and y < by1 + halo_y - 1e-6:
                failures.append(f"rows: row at ({x:.2f}, {y:.2f}) enters the halo of {name}")
    # Before legalization cells stand off the rows and may overlap a halo,
    # which the rows alone then keep.
    row_heights = {y for _, y, _ in design["rows"]}
    legal = all(component["place"][1] in row_heights for component in design["components"].values()
                if component["place"] and masters[component["master"]]["class"] != "BLOCK")
    if not legal:
        return failures
    intruders = defaultdict(int)
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or not component["place"]:
            continue
        width, height = master["size"]
        cx = component["place"][0] / dbu + width / 2
        cy = component["place"][1] / dbu + height / 2
        for macro, (bx0, by0, bx1, by1, _, _) in boxes.items():
            if bx0 - halo_x < cx < bx1 + halo_x and by0 - halo_y < cy < by1 + halo_y:
                intruders[macro] += 1
    for macro, count in intruders.items():
        failures.append(f"keep-out: {count} cells inside the halo of {macro}")
    return failures


def check_pins(design, layers, size):
    dbu = design["dbu"]
    width, height = size
    failures = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if any(layer_number(layer) < 8 for layer in pin["layers"]):
                failures.append(f"pins: supply pin {name} below M8")
            continue
        if pin["place"] is None:
            failures.append(f"pins: {name} is not placed")
            continue
        x, y = pin["place"][0] / dbu, pin["place"][1] / dbu
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        expected = [side for side, prefixes in EDGE_PREFIXES.items() if name.startswith(prefixes)]
        if edge not in expected:
            failures.append(f"pins: {name} is on the {edge} edge, not {' or '.join(expected) or 'any'}")
        direction = "HORIZONTAL" if edge in ("west", "east") else "VERTICAL"
        for layer in pin["layers"]:
            if layer_number(layer) > 7 or layers.get(layer) != direction:
                failures.append(f"pins: {name} on {layer}, not a {direction.lower()} layer up to M7")
    return failures


def check_macros(design, settings, boxes, netlist, core):
    failures = []
    for name, box in boxes.items():
        if box[4] not in ("N", "FN"):
            failures.append(f"macros: {name} is turned {box[4]}, not R0 or MY")

    # Copies: grouped by hierarchy, named by the ports their read data reaches.
    copies = defaultdict(list)
    for name, box in boxes.items():
        if box[5] == REGFILE:
            parent = re.split(r"\\?[./]", name)
            copies["/".join(parent[:-2])].append(name)
    if len(copies) != 3 or any(len(members) != 4 for members in copies.values()):
        return failures + [f"macros: register files do not form three copies of four ({dict(copies)})"]

    halo_x = float(settings["macro_halo"].split()[0])
    channel = float(settings["min_row_width"]) + 2 * halo_x
    core_x0, core_y0, core_x1, core_y1 = core
    for parent, members in copies.items():
        counts = defaultdict(int)
        for member in members:
            for port in netlist.ports_downstream(member, 24):
                counts[port.split("_")[0]] += 1
        role = max(counts, key=counts.get) if counts else "none"
        columns = defaultdict(list)
        for member in members:
            columns[round(boxes[member][0], 3)].append(member)
        if len(columns) != 2 or any(len(column) != 2 for column in columns.values()):
            failures.append(f"macros: copy {parent} is not two columns of two")
            continue
        left, right = (columns[x] for x in sorted(columns))
        if any(boxes[member][4] != "FN" for member in left) or any(boxes[member][4] != "N" for member in right):
            failures.append(f"macros: copy {parent} does not have MY on the left and R0 on the right")
        gap = boxes[right[0]][0] - boxes[left[0]][2]
        if gap < channel - 1e-3:
            failures.append(f"macros: channel of copy {parent} is {gap:.2f} um, under {channel:.2f}")
        for column in (left, right):
            lower, upper = sorted(column, key=lambda member: boxes[member][1])
            if boxes[upper][1] - boxes[lower][3] > float(settings["copy_column_gap"]) + 1e-3:
                failures.append(f"macros: banks of copy {parent} are not stacked")
        x0 = min(boxes[member][0] for member in members)
        x1 = max(boxes[member][2] for member in members)
        y0 = min(boxes[member][1] for member in members)
        y1 = max(boxes[member][3] for member in members)
        third = (core_x1 - core_x0) / 3
        middle = (core_y0 + core_y1) / 2
        places = {
            "fwd0": x1 < core_x0 + third and y0 > middle,
            "fwd1": x1 < core_x0 + third and y1 < middle,
            "drain": x0 > core_x1 - third,
        }
        if role not in places:
            failures.append(f"macros: copy {parent} feeds no forward or drain port")
        elif not places[role]:
            failures.append(f"macros: copy {parent} feeds {role}_ but is not at the {COPY_PORTS[role]}")

    predictors = [box for box in boxes.values() if box[5] == PREDICTOR]
    if len(predictors) != 1:
        failures.append(f"macros: {len(predictors)} predictor macros")
    else:
        x0, _, x1, y1, _, _ = predictors[0]
        dispatch = [pin["place"][0] / design["dbu"] for name, pin in design["pins"].items()
                    if name.startswith("disp") and pin["place"]]
        if core_y1 - y1 > 0.27:
            failures.append("macros: the predictor is not at the north edge")
        if dispatch and (x1 < min(dispatch) or x0 > max(dispatch)):
            failures.append("macros: the predictor is not under the dispatch pins")
    return failures


def check_scan(design, netlist):
    failures = []
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    plain = [name for name, component in design["components"].items() if re.match(r"DFF", component["master"])]
    if plain:
        failures.append(f"scan: {len(plain)} flops are not scan flops ({plain[0]})")
    chained = set()
    lengths = {}
    clocks = {}
    for chain in range(16):
        net = netlist.port_net.get(f"scan_in[{chain}]")
        if net is None:
            failures.append(f"scan: chain {chain} has no scan_in[{chain}] net")
            continue
        order = []
        while net is not None:
            cells, ports = netlist.reached(net)
            following = [inst for inst, pin in cells if pin == "SI"]
            if f"scan_out[{chain}]" in ports and not following:
                break
            if len(following) != 1 or following[0] in chained:
                failures.append(f"scan: chain {chain} breaks or branches after {len(order)} flops")
                order = None
                break
            inst = following[0]
            chained.add(inst)
            order.append(inst)
            net = netlist.pin_net[inst].get("QN")
        if order is None:
            continue
        if net is None:
            failures.append(f"scan: chain {chain} does not reach scan_out[{chain}]")
        lengths[chain] = len(order)
        clocks[chain] = {netlist.source(netlist.pin_net[inst]["CLK"]) for inst in order}
    missing = flops - chained
    if missing:
        failures.append(f"scan: {len(missing)} scan flops are on no chain ({sorted(missing)[0]})")
    core_lengths = [lengths[chain] for chain in range(15) if chain in lengths]
    if core_lengths and (max(core_lengths) - min(core_lengths)) > 0.01 * max(core_lengths):
        failures.append(f"scan: chains 0 to 14 range from {min(core_lengths)} to {max(core_lengths)} flops")
    for chain, sources in clocks.items():
        expected = "cfg_clk" if chain == 15 else "clk"
        if sources != {expected}:
            failures.append(f"scan: chain {chain} is clocked by {sorted(map(str, sources))}, not {expected}")
    off_enable = 0
    for name, component in design["components"].items():
        if component["master"].startswith(("SDFH", "ICG")):
            net = netlist.pin_net[name].get("SE")
            if net is None or netlist.source(net) != "scan_en":
                off_enable += 1
    if off_enable:
        failures.append(f"scan: {off_enable} scan flops or clock gates have SE off scan_en")
    return failures, lengths


def check_layers(design):
    failures = []
    for name, record in design["nets"].items():
        high = [layer for layer in record["layers"] if layer_number(layer) > 7]
        if high:
            failures.append(f"layers: signal net {name} uses {sorted(high)}")
    for name, layers in design["special_layers"].items():
        if name not in ("VDD", "VSS") and any(layer_number(layer) > 7 for layer in layers):
            failures.append(f"layers: special net {name} uses M8 or M9")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Hold a layout to the floorplan and scan targets.")
    parser.add_argument("--settings", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--floorplan", type=Path, required=True, help="DEF at the floorplan")
    parser.add_argument("--placed", type=Path, required=True, help="DEF after placement")
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_TARGETS),
                        help="the level whose settings and targets are held")
    arguments = parser.parse_args()

    target = LEVEL_TARGETS[arguments.level]
    settings = level_settings(read_settings(arguments.settings), arguments.level)
    lef_dir = arguments.platform / "lef"
    lefs = [lef_dir / "asap7_tech_1x_201209.lef"]
    lefs += [lef_dir / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in settings["threshold_flavours"].split()]
    lefs += [lef_dir / f"{master}.lef" for master in settings["sram_masters"].split()]
    masters, layers = read_lefs(lefs)

    floorplan = read_def(arguments.floorplan)
    placed = read_def(arguments.placed)
    netlist = Netlist(placed, masters)
    boxes = macro_boxes(placed, masters)

    failures = check_settings(settings, target)
    outline_failures, size = check_outline(placed)
    failures += outline_failures
    utilization_failures, utilization, core = check_utilization(floorplan, masters, target)
    failures += utilization_failures
    failures += check_keepouts(placed, masters, settings, boxes)
    failures += check_pins(placed, layers, size)
    failures += check_macros(placed, settings, boxes, netlist, core)
    scan_failures, lengths = check_scan(placed, netlist)
    failures += scan_failures
    failures += check_layers(placed)

    print(f"level {arguments.level}: outline {size[0]:.3f} x {size[1]:.3f} um ({size[0] * size[1]:.1f} um2), "
          f"utilization at the floorplan {utilization:.1f} % (target {target[0]:g} %)")
    print("scan chains " + " ".join(str(lengths.get(chain, "-")) for chain in range(16)))
    for failure in failures[:60]:
        print(f"FAIL {failure}")
    if len(failures) > 60:
        print(f"FAIL and {len(failures) - 60} more")
    if failures:
        return 1
    print("floorplan and scan targets hold")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, ValueError, IndexError, OSError) as error:
        # Exit 2, not 1, so that a broken input is never taken for a verdict.
        print(f"check_floorplan: cannot read the layout: {error!r}", file=sys.stderr)
        sys.exit(2)
