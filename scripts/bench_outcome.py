#!/usr/bin/env python3
"""Judge one bench run of a checker simulation from its log."""
import argparse
import sys


def known_misses(path):
    misses = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            run, error = line.split(None, 1)
            misses.setdefault(run, []).append(error)
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('log')
    parser.add_argument('--run', required=True)
    parser.add_argument('--status', type=int, required=True, help="the simulator's exit status")
    parser.add_argument('--checker', help='the checker pass line, such as "CLOCK GATE CHECK PASS"')
    parser.add_argument('--known', required=True)
    args = parser.parse_args()

    misses = known_misses(args.known)
    with open(args.log, errors='replace') as handle:
        lines = handle.read().splitlines()
    # The bench prints 'ERROR edge N: ...', a checker's assertion 'ERROR: FILE:LINE: ...'.
    errors = [line for line in lines if line.startswith('ERROR ')]
    checker_errors = [line for line in lines if line.startswith('ERROR:')]
    bench_pass = 'BENCH PASS' in lines
    bench_fail = any(line.startswith('BENCH FAIL') for line in lines)

    # BENCH
    name = args.run.split('.')[0]
    if bench_pass:
        bench = 'pass'
    elif name in misses and bench_fail and errors == misses[name]:
        bench = 'known miss (%d errors)' % len(errors)
    else:
        bench = None

    # CHECKER
    checker = args.checker is None or args.checker in lines
    # A checker's failure also ends the simulation with an error status.
    status_known = args.status == 0 or (bench and bench != 'pass')
    verdict = 'pass' if bench and checker and status_known else 'FAIL'
    print('%-22s %-4s bench %s%s, exit %d' % (args.run, verdict, bench or 'FAIL',
                                              '' if args.checker is None else ', checker ' + ('pass' if checker else 'FAIL'),
                                              args.status))
    if verdict != 'pass':
        for line in (errors + checker_errors)[:5]:
            print('    ' + line)
    return 0 if verdict == 'pass' else 1


if __name__ == '__main__':
    sys.exit(main())
