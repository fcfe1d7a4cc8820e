#!/usr/bin/env python3
"""Write the sign-off design of the base layers from the block's."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('design')
    parser.add_argument('--rtl', required=True, help='folder of the base RTL')
    parser.add_argument('--cases', required=True, help='folder of the base cases, as NAME.hex')
    parser.add_argument('--case-names', nargs='+', required=True, help='runs that play a base case')
    parser.add_argument('--scoreboard', required=True, help='the base bench scoreboard')
    parser.add_argument('--runs', nargs='+', required=True, help='bench runs as NAME or NAME.SEED')
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    design['files'] = [args.rtl + name[len('rtl'):] if name.startswith('rtl/') else name for name in design['files']]
    if any(name.startswith('rtl/') for name in design['files']):
        sys.exit('base_design: a file is still read from rtl/')

    # The base carries the release 1.1 register map, so it takes the twelve
    # runs of release 1.1, its cases written for that map.
    plusargs = []
    for run in args.runs:
        name, _, seed = run.partition('.')
        plus = '+test=' + name
        if seed:
            plus += ' +seed=' + seed
        if name in args.case_names:
            plus += ' +case=%s/%s.hex' % (args.cases, name)
        plusargs.append(plus)
    design['bench']['plusargs'] = plusargs
    design['bench']['data'] = design['bench']['data'] + [args.cases]
    scoreboard = 'tb/lsq_scoreboard_pkg.sv'
    if scoreboard not in design['bench']['files']:
        sys.exit('base_design: the bench reads no ' + scoreboard)
    design['bench']['files'] = [args.scoreboard if name == scoreboard else name for name in design['bench']['files']]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write('\n')


if __name__ == '__main__':
    main()
