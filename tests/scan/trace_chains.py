#!/usr/bin/env python3
"""Trace the scan chains of a netlist and check their ends, lengths and clocks."""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
CHAIN_CLOCKS = ["clk"] * 15 + ["cfg_clk"]
MAX_SPREAD_PCT = 1.0
MAX_HOPS = 64


class Unreadable(Exception):
    pass


# CELL LIBRARY

def read_lef_pins(paths):
    directions = defaultdict(dict)
    for path in paths:
        master = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                directions[master].pop(pin, None)
                pin = None
            elif words[0] == "DIRECTION" and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and words[1] == pin:
                pin = None
    return directions


def read_liberty_functions(paths):
    """Output functions of every cell, {cell: {pin: function}}."""
    token = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)|\bpin\s*\(\s*"?(\w+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"')
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in token.finditer(text):
            if match.group(1):
                cell, pin = match.group(1), None
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                functions[cell][pin] = match.group(3).replace(" ", "")
    return functions


class Library:
    def __init__(self, directions, functions):
        self.directions = directions
        self.functions = functions
        self.kinds = {}

    def kind(self, master):
        """buffer, inverter, scan, scan_inverting, flop, gate or other."""
        if master in self.kinds:
            return self.kinds[master]
        pins = self.directions.get(master)
        if pins is None:
            raise Unreadable(f"cell {master} is in no LEF")
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        function = self.functions.get(master, {})
        kind = "other"
        if "SI" in inputs and "SE" in inputs and "CLK" in inputs:
            kind = "scan_inverting" if "QN" in outputs else "scan"
        elif "CLK" in inputs and "GCLK" in outputs:
            kind = "gate"
        elif "CLK" in inputs and set(outputs) & {"Q", "QN"}:
            kind = "flop"
        elif len(inputs) == 1 and len(outputs) == 1:
            expression = function.get(outputs[0], "").strip("()")
            if expression == inputs[0]:
                kind = "buffer"
            elif expression in (f"!{inputs[0]}", f"{inputs[0]}'"):
                kind = "inverter"
        self.kinds[master] = kind
        return kind

    def output(self, master):
        outputs = [pin for pin, direction in self.directions[master].items() if direction == "OUTPUT"]
        return outputs[0] if len(outputs) == 1 else None

    def is_output(self, master, pin):
        return self.directions.get(master, {}).get(pin) == "OUTPUT"


# NETLIST

class Netlist:
    def __init__(self):
        self.masters = {}
        self.pins = {}                     # instance: {pin: net}
        self.loads = defaultdict(list)     # net: [(instance, pin)]
        self.drivers = {}                  # net: (instance, pin)
        self.output_ports = {}
        self.input_ports = set()
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def split_statements(text):
    """Statements of the module body, with escaped names kept whole."""
    statements = []
    current = []
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character == "\\":
            end = position
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[position:end] + " ")
            position = end
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
        position += 1
    return statements


def read_netlist(path, library):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = list(re.finditer(r"^\s*module\s", text, re.M))
    ends = list(re.finditer(r"\bendmodule\b", text))
    if len(modules) != 1 or len(ends) != 1:
        raise Unreadable(f"{path}: expected one module, found {len(modules)}")
    header_end = text.index(";", modules[0].end())
    body = text[header_end + 1:ends[0].start()]

    netlist = Netlist()
    bus = {}
    declaration = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
    instance = re.compile(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
    assignment = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$")
    for statement in split_statements(body):
        if not statement:
            continue
        match = declaration.match(statement)
        if match:
            for name in (word.strip() for word in match.group(5).split(",")):
                if match.group(2):
                    bus[name] = (int(match.group(3)), int(match.group(4)))
                if match.group(1) == "output":
                    netlist.output_ports[name] = []
                elif match.group(1) == "input":
                    netlist.input_ports.add(name)
            continue
        match = assignment.match(statement)
        if match:
            left, right = match.group(1).strip(), match.group(2).strip()
            if not right.startswith(("1'b", "1'h")):
                netlist.alias[left] = right
            continue
        match = instance.match(statement)
        if not match:
            raise Unreadable(f"{path}: can't read '{statement[:80]}'")
        master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        pins = {}
        if connection.sub("", connections).replace(",", "").strip():
            raise Unreadable(f"{path}: can't read the pins of {name}")
        for pin, net in connection.findall(connections):
            net = net.strip()
            if net and not net.startswith(("{", "1'b", "1'h")):
                pins[pin] = net
        netlist.masters[name] = master
        netlist.pins[name] = pins

    # PORTS, LOADS AND DRIVERS
    for port, (high, low) in bus.items():
        bits = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        if port in netlist.output_ports:
            del netlist.output_ports[port]
            netlist.output_ports.update(dict.fromkeys(bits))
        elif port in netlist.input_ports:
            netlist.input_ports.discard(port)
            netlist.input_ports.update(bits)
    for name, pins in netlist.pins.items():
        master = netlist.masters[name]
        known = master in library.directions
        for pin, net in pins.items():
            net = netlist.net(net)
            pins[pin] = net
            if known and library.is_output(master, pin):
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    for port in netlist.output_ports:
        netlist.loads[netlist.net(port)].append((None, port))
    return netlist


# TRACING

def next_stops(netlist, library, net):
    """Scan inputs and scan outputs reached from a net through buffers and inverters,
    each with the number of inverters passed."""
    stops = []
    frontier = [(net, 0, 0)]
    seen = {net}
    while frontier:
        net, inversions, hops = frontier.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                if pin.startswith("scan_out["):
                    stops.append((None, pin, inversions))
                continue
            kind = library.kind(netlist.masters[instance])
            if kind in ("scan", "scan_inverting") and pin == "SI":
                stops.append((instance, pin, inversions))
            elif kind in ("buffer", "inverter") and hops < MAX_HOPS:
                output = netlist.pins[instance].get(library.output(netlist.masters[instance]))
                if output and output not in seen:
                    seen.add(output)
                    frontier.append((output, inversions + (kind == "inverter"), hops + 1))
    return stops


def clock_source(netlist, library, net, cache):
    """The input port that a clock net comes from, through buffers, inverters and clock gates."""
    path = []
    source = None
    while net is not None and len(path) < MAX_HOPS:
        if net in cache:
            source = cache[net]
            break
        path.append(net)
        if net in netlist.input_ports:
            source = net
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        instance, output = driver
        kind = library.kind(netlist.masters[instance])
        inputs = [pin for pin in netlist.pins[instance] if pin != output]
        if kind == "gate":
            net = netlist.pins[instance].get("CLK")
        elif kind in ("buffer", "inverter") and len(inputs) == 1:
            net = netlist.pins[instance][inputs[0]]
        else:
            net = None
    for step in path:
        cache[step] = source
    return source


def trace(netlist, library, input_ports):
    chains = []
    on_chain = {}
    problems = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        end = None
        if port not in input_ports:
            problems.append(f"chain {chain}: no port {port}")
            chains.append({"flops": [], "inversions": 0, "end": None})
            continue
        net = netlist.net(port)
        while True:
            stops = next_stops(netlist, library, net)
            if len(stops) != 1:
                where = flops[-1] if flops else port
                reached = ", ".join(f"{stop[0] or ''}{'/' if stop[0] else ''}{stop[1]}" for stop in stops[:3])
                problems.append(f"chain {chain}: after {len(flops)} flops ({where}) the chain reaches "
                                f"{len(stops)} scan inputs or ports{': ' + reached if reached else ''}")
                break
            instance, pin, passed = stops[0]
            inversions += passed
            if instance is None:
                end = pin
                break
            if instance in on_chain:
                problems.append(f"chain {chain}: {instance} is already on chain {on_chain[instance]}")
                break
            on_chain[instance] = chain
            flops.append(instance)
            if library.kind(netlist.masters[instance]) == "scan_inverting":
                inversions += 1
            output = "QN" if "QN" in netlist.pins[instance] else "Q"
            net = netlist.pins[instance].get(output)
            if net is None:
                problems.append(f"chain {chain}: {instance} has no {output} net")
                break
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: scan_in[{chain}] reaches {end}")
        if end is not None and not flops:
            problems.append(f"chain {chain}: scan_in[{chain}] reaches {end} through no flop")
        chains.append({"flops": flops, "inversions": inversions, "end": end})
    return chains, on_chain, problems


def write_header(path, chains):
    """A chain that ends at the wrong port keeps its length, so that the
    simulation shows the crossing too. A broken one gets length 0."""
    lengths = ", ".join(str(len(chain["flops"]) if chain["end"] else 0) for chain in chains)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n"
                    f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{inverts}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--header", type=Path, help="chain lengths and polarities for the testbench")
    arguments = parser.parse_args()

    try:
        for path in [arguments.netlist, *arguments.lef, *arguments.liberty]:
            if not path.is_file():
                raise Unreadable(f"{path}: missing")
        library = Library(read_lef_pins(arguments.lef), read_liberty_functions(arguments.liberty))
        netlist = read_netlist(arguments.netlist, library)
        chains, on_chain, problems = trace(netlist, library, netlist.input_ports)

        # Every flop is a scan flop on one chain, clocked as its chain is.
        cache = {}
        unchained = []
        plain = []
        for instance, master in sorted(netlist.masters.items()):
            kind = library.kind(master)
            if kind == "flop":
                plain.append(instance)
            elif kind in ("scan", "scan_inverting") and instance not in on_chain:
                unchained.append(instance)
        if plain:
            problems.append(f"{len(plain)} flops are not scan flops ({plain[0]})")
        if unchained:
            problems.append(f"{len(unchained)} scan flops are on no chain ({unchained[0]})")
        for number, chain in enumerate(chains):
            sources = defaultdict(int)
            for instance in chain["flops"]:
                clock_net = netlist.pins[instance].get("CLK")
                sources[clock_source(netlist, library, clock_net, cache) if clock_net else None] += 1
            chain["clocks"] = dict(sources)
            if chain["flops"] and set(sources) != {CHAIN_CLOCKS[number]}:
                found = ", ".join(f"{count} on {source}" for source, count in sorted(sources.items(), key=str))
                problems.append(f"chain {number}: clocked {found}, not all on {CHAIN_CLOCKS[number]}")
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(error)
        print(f"scan chains: FAIL, can't run on {arguments.netlist}")
        sys.exit(2)

    # Chains 0 to 14 are balanced against the longest of them.
    lengths = [len(chain["flops"]) for chain in chains]
    core = lengths[:15]
    spread = 100.0 * (max(core) - min(core)) / max(core) if max(core) else 100.0
    if spread > MAX_SPREAD_PCT:
        problems.append(f"chains 0 to 14 hold {min(core)} to {max(core)} flops, {spread:.2f}% apart")

    print(f"{'chain':>5} {'flops':>6} {'clock':>8} {'inverts':>7}  end")
    for number, chain in enumerate(chains):
        clock = ",".join(str(source) for source in chain["clocks"]) or "-"
        print(f"{number:>5} {len(chain['flops']):>6} {clock:>8} {chain['inversions'] % 2:>7}  {chain['end'] or '-'}")
    for line in problems:
        print(line)
    if arguments.header:
        write_header(arguments.header, chains)

    summary = (f"{sum(lengths)} flops, chains 0 to 14 of {min(core)} to {max(core)} "
               f"({spread:.2f}% apart, limit {MAX_SPREAD_PCT:g}%), chain 15 of {lengths[15]} on cfg_clk")
    if problems:
        print(f"scan chains: FAIL, {len(problems)} problem(s), {summary}")
        sys.exit(1)
    print(f"scan chains: PASS, {summary}")


if __name__ == "__main__":
    main()
