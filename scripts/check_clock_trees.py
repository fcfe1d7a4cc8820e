#!/usr/bin/env python3
"""Clock arrival at the registers and skew of the clk and cfg_clk trees of a routed layout, at each corner."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

MAX_MEAN_DIFFERENCE_PS = 30.0
MAX_SKEW_PS = 100.0
CLOCKS = ("clk", "cfg_clk")
TREE_SCRIPT = Path(__file__).resolve().parent / "clock_trees.tcl"


def fail(message, log=None):
    if log:
        print(f"log: {log}")
    print(f"check_clock_trees: FAIL, {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--settings", type=Path, required=True, help="the flow's settings, for the library lists")
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--spef", type=Path, help="without it, wires are estimated from the placement")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--unbuffer", metavar="CLOCK", help="take this clock's tree out first (the failing case)")
    parser.add_argument("--max-mean-difference", type=float, default=MAX_MEAN_DIFFERENCE_PS)
    parser.add_argument("--max-skew", type=float, default=MAX_SKEW_PS)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--log", type=Path, default=Path("build/own/clocks/clock_trees.log"))
    arguments = parser.parse_args()

    inputs = [arguments.platform, arguments.settings, arguments.layout, arguments.sdc, TREE_SCRIPT]
    if arguments.spef:
        inputs.append(arguments.spef)
    for path in inputs:
        if not path.exists():
            fail(f"{path} is missing")

    # TIMING SESSION
    environment = dict(os.environ, PLATFORM_DIR=str(arguments.platform), FLOW_BUILD=str(arguments.log.parent),
                       CLOCK_SETTINGS=str(arguments.settings), CLOCK_DEF=str(arguments.layout),
                       CLOCK_SDC=str(arguments.sdc))
    if arguments.spef:
        environment["CLOCK_SPEF"] = str(arguments.spef)
    if arguments.unbuffer:
        environment["CLOCK_UNBUFFER"] = arguments.unbuffer
    arguments.log.parent.mkdir(parents=True, exist_ok=True)
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(TREE_SCRIPT)]
    try:
        with open(arguments.log, "w") as log:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the timing session ran past {arguments.timeout} s", arguments.log)
    except OSError as error:
        fail(f"openroad did not start ({error})")
    text = arguments.log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
    if result.returncode != 0 or errors:
        for line in errors[:5]:
            print(line)
        fail(f"the timing session ended with code {result.returncode}", arguments.log)

    # FIGURES
    trees = {}
    pattern = re.compile(r"^tree (\S+) (\S+) registers (\d+) min (\S+) mean (\S+) max (\S+)$", re.M)
    for clock, corner, registers, low, mean, high in pattern.findall(text):
        trees[clock, corner] = (int(registers), float(low), float(mean), float(high))
    corners = sorted({corner for _, corner in trees}, key=lambda corner: corner != "ss")
    if not corners or any((clock, corner) not in trees for clock in CLOCKS for corner in corners):
        fail(f"the session gave figures for {sorted(trees)} only", arguments.log)
    for line in text.splitlines():
        if line.startswith("clock trees: "):
            print(line)

    print(f"{'clock':<8} {'corner':<6} {'registers':>9} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8}")
    problems = []
    worst_skew = (0.0, "")
    for corner in corners:
        for clock in CLOCKS:
            registers, low, mean, high = trees[clock, corner]
            skew = high - low
            print(f"{clock:<8} {corner:<6} {registers:>9} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {skew:>8.1f}")
            worst_skew = max(worst_skew, (skew, f"{clock} at {corner}"))
            if skew > arguments.max_skew:
                problems.append(f"{clock} skew {skew:.1f} ps at {corner}")
    worst_difference = (0.0, "")
    for corner in corners:
        difference = abs(trees["clk", corner][2] - trees["cfg_clk", corner][2])
        print(f"mean register arrival at {corner}: clk {trees['clk', corner][2]:.1f} ps, "
              f"cfg_clk {trees['cfg_clk', corner][2]:.1f} ps, {difference:.1f} ps apart")
        worst_difference = max(worst_difference, (difference, corner))
        if difference > arguments.max_mean_difference:
            problems.append(f"means {difference:.1f} ps apart at {corner}")

    summary = (f"mean register arrivals {worst_difference[0]:.1f} ps apart at worst ({worst_difference[1]}, limit "
               f"{arguments.max_mean_difference:g}), skew {worst_skew[0]:.1f} ps at worst ({worst_skew[1]}, limit "
               f"{arguments.max_skew:g})")
    if problems:
        print(f"check_clock_trees: FAIL, {summary}")
        sys.exit(1)
    print(f"check_clock_trees: PASS, {summary}")


if __name__ == "__main__":
    main()
