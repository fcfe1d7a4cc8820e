#!/usr/bin/env python3
"""Write a copy of a netlist with faults in its scan chains, for the failing case of the shift check."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import trace_chains  # noqa: E402


def rewire(text, instance, pin, net):
    """Connect one pin of one instance to another net, in the netlist text."""
    escaped = re.escape(instance + " " if instance.startswith("\\") else instance)
    if net.startswith("\\"):
        net += " "
    statement = re.compile(rf"(\s{escaped}\s*\()(.*?)(\);)", re.S)
    match = statement.search(text)
    if not match:
        sys.exit(f"break_chains: {instance} not found")
    connections, count = re.subn(rf"\.{pin}\s*\(\s*(?:\\\S+\s|[^()\\])*?\s*\)", f".{pin}({net})", match.group(2))
    if count != 1:
        sys.exit(f"break_chains: {instance} has no pin {pin}")
    return text[:match.start(2)] + connections + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--swap", type=int, nargs=2, default=[2, 3], help="chains whose middle links are swapped")
    parser.add_argument("--stuck", type=int, default=7, help="chain with one scan enable tied low")
    arguments = parser.parse_args()

    library = trace_chains.Library(trace_chains.read_lef_pins(arguments.lef),
                                   trace_chains.read_liberty_functions(arguments.liberty))
    netlist = trace_chains.read_netlist(arguments.netlist, library)
    chains, _, problems = trace_chains.trace(netlist, library, netlist.input_ports)
    if problems:
        sys.exit(f"break_chains: the netlist is already broken ({problems[0]})")
    text = arguments.netlist.read_text()

    # Two links swapped: the middle flops of two chains take each other's scan input.
    first, second = (chains[chain]["flops"][len(chains[chain]["flops"]) // 2] for chain in arguments.swap)
    first_net = netlist.pins[first]["SI"]
    second_net = netlist.pins[second]["SI"]
    text = rewire(text, first, "SI", second_net)
    text = rewire(text, second, "SI", first_net)

    # A scan enable tied low, which leaves the chain whole for the trace.
    stuck = chains[arguments.stuck]["flops"][len(chains[arguments.stuck]["flops"]) // 2]
    text = rewire(text, stuck, "SE", "1'b0")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)
    print(f"break_chains: {first}/SI and {second}/SI swapped (chains {arguments.swap[0]} and {arguments.swap[1]}), "
          f"{stuck}/SE tied low (chain {arguments.stuck})")


if __name__ == "__main__":
    main()
