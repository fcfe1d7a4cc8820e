#!/usr/bin/env python3

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff_manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off set.")
    parser.add_argument("--out", type=Path, required=True, help="manifest to write, in the folder of the set")
    parser.add_argument("files", type=Path, nargs="+")
    arguments = parser.parse_args()

    folder = arguments.out.parent.resolve()
    rows = []
    for path in arguments.files:
        if not path.is_file():
            sys.exit(f"handoff_manifest: no file {path}")
        if path.resolve().parent != folder:
            sys.exit(f"handoff_manifest: {path} lies outside {folder}")
        rows.append((path.name, path.stat().st_size, sha256(path)))

    # WORK TREE
    # Untracked files count as a change, since the build may have read them.
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=normal").splitlines()]
    if changed:
        shown = ", ".join(changed[:8]) + (f" and {len(changed) - 8} more" if len(changed) > 8 else "")
        state = f"modified ({len(changed)} paths: {shown})"
    else:
        state = "clean"

    width = max(len(name) for name, _, _ in rows)
    lines = [f"commit     {commit}", f"work tree  {state}", "",
             f"{'file':<{width}}  {'bytes':>11}  sha256"]
    lines += [f"{name:<{width}}  {size:>11}  {digest}" for name, size, digest in sorted(rows)]
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(rows)} files at {commit[:7]}, work tree {'clean' if not changed else 'modified'}")


if __name__ == "__main__":
    main()
