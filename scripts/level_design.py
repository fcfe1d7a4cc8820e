#!/usr/bin/env python3
"""Write the sign-off design of a speed grade from the block's.

The grade reads the same RTL, bench and constraints as the block. Only the
clock periods differ, and they are given here as PORT=NS pairs.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design')
    parser.add_argument('--clock', action='append', required=True, metavar='PORT=NS',
                        help='a clock port and its period in ns; every clock of the design must be given')
    args = parser.parse_args()

    periods = {}
    for word in args.clock:
        port, _, period = word.partition('=')
        try:
            periods[port] = float(period)
        except ValueError:
            sys.exit('level_design: no period in ' + word)

    with open(args.design) as handle:
        design = json.load(handle)
    ports = [clock['port'] for clock in design['clocks']]
    if sorted(ports) != sorted(periods):
        sys.exit('level_design: the design has clocks %s, given %s' % (' '.join(ports), ' '.join(periods)))
    for clock in design['clocks']:
        clock['period_ns'] = periods[clock['port']]
        clock['target_ns'] = periods[clock['port']]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write('\n')


if __name__ == '__main__':
    main()
