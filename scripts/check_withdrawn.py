#!/usr/bin/env python3

import argparse
import gzip
import sys
from pathlib import Path

WITHDRAWN = ["fakeregfile_64x64"]


def read_bytes(path):
    data = path.read_bytes()
    if path.name.endswith(".gz"):
        data = gzip.decompress(data)
    return data


def hits(path, names):
    data = read_bytes(path)
    found = []
    for name in names:
        key = name.encode()
        if key not in data:
            continue
        if path.name.endswith((".gds", ".gds.gz")):
            found.append(f"{path}: {name} in the stream")
            continue
        for number, line in enumerate(data.splitlines(), start=1):
            if key in line:
                found.append(f"{path}:{number}: {line.decode(errors='replace').strip()[:100]}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Show that no withdrawn macro is left in the platform copy or in a built view.")
    parser.add_argument("views", nargs="*", type=Path, help="netlists, DEF and GDS files")
    parser.add_argument("--platform", type=Path, help="the platform copy, searched whole")
    parser.add_argument("--withdrawn", nargs="+", default=WITHDRAWN)
    arguments = parser.parse_args()

    if not arguments.views and arguments.platform is None:
        parser.error("nothing to check")

    # A view that is missing counts as a failure, not as a pass.
    failures = []
    checked = 0
    if arguments.platform is not None:
        if not arguments.platform.is_dir():
            failures.append(f"{arguments.platform}: no platform copy")
        else:
            for path in sorted(arguments.platform.rglob("*")):
                stem = path.name.split(".")[0]
                if stem in arguments.withdrawn:
                    failures.append(f"{path}: view of a withdrawn macro")
                if path.is_file():
                    failures += hits(path, arguments.withdrawn)
                    checked += 1
    for view in arguments.views:
        if not view.is_file():
            failures.append(f"{view}: missing")
            continue
        failures += hits(view, arguments.withdrawn)
        checked += 1

    for line in failures:
        print(line)
    names = ", ".join(arguments.withdrawn)
    if failures:
        print(f"check_withdrawn: FAIL, {len(failures)} line(s) above, on {names}")
        sys.exit(1)
    print(f"check_withdrawn: PASS, {checked} file(s) hold no {names}")


if __name__ == "__main__":
    main()
