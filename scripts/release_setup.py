#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = ["fakeregfile_64x64"]
VIEW_SUFFIXES = [".lib.gz", ".lib", ".lef", ".sv", ".v", ".gds.gz", ".gds"]


def view_stem(path):
    for suffix in VIEW_SUFFIXES:
        if path.name.endswith(suffix):
            return path.name[: -len(suffix)]
    return None


def read_bytes(path):
    data = path.read_bytes()
    if path.name.endswith(".gz"):
        data = gzip.decompress(data)
    return data


def write_bytes(path, data):
    if path.name.endswith(".gz"):
        # A fixed header time keeps the copy the same from one build to the next.
        data = gzip.compress(data, mtime=0)
    path.write_bytes(data)


def names_in(data, names):
    return [name for name in names if name.encode() in data]


def closing_brace(text, start):
    depth = 0
    index = start
    while index < len(text):
        if text[index] == '"':
            index = text.index('"', index + 1)
        elif text.startswith("/*", index):
            index = text.index("*/", index) + 1
        elif text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


# VIEW EDITS

def drop_liberty_cell(text, name):
    pattern = re.compile(r"^[ \t]*cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), re.M)
    while True:
        found = pattern.search(text)
        if not found:
            return text
        end = closing_brace(text, found.end() - 1)
        text = text[: found.start()] + text[end:].lstrip("\n")


def drop_lef_macro(text, name):
    pattern = re.compile(r"^[ \t]*MACRO\s+%s\b.*?^[ \t]*END\s+%s\b[^\n]*\n?" % ((re.escape(name),) * 2), re.M | re.S)
    return pattern.sub("", text)


def drop_verilog_module(text, name):
    pattern = re.compile(r"^[ \t]*module\s+%s\b.*?^[ \t]*endmodule\b[^\n]*\n?" % re.escape(name), re.M | re.S)
    return pattern.sub("", text)


def drop_lines(text, name):
    return "".join(line for line in text.splitlines(keepends=True) if name not in line)


def drop_gds_cell(source, target, names):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(source))
    for name in names:
        cell = layout.cell(name)
        if cell is not None:
            layout.delete_cell(cell.cell_index())
    layout.write(str(target))


def edit_text(path, text, name):
    suffix = path.name.removesuffix(".gz")
    if suffix.endswith(".lib"):
        text = drop_liberty_cell(text, name)
    elif suffix.endswith(".lef"):
        text = drop_lef_macro(text, name)
    elif suffix.endswith((".v", ".sv")):
        text = drop_verilog_module(text, name)
    # Lists, configuration and whatever the view edits above leave over lose every line that names the macro.
    return drop_lines(text, name)


# COPY

def build(source, destination, names):
    record = []
    staging = destination.with_name(destination.name + ".new")
    if staging.exists():
        shutil.rmtree(staging)

    for folder, subfolders, files in os.walk(source):
        subfolders.sort()
        relative_folder = Path(folder).relative_to(source)
        (staging / relative_folder).mkdir(parents=True, exist_ok=True)
        for file_name in sorted(files):
            original = Path(folder) / file_name
            relative = relative_folder / file_name
            target = staging / relative

            if view_stem(original) in names:
                record.append(f"removed  {relative}")
                continue

            if original.is_symlink():
                link = os.readlink(original)
                resolved = (original.parent / link).resolve()
                if view_stem(resolved) in names:
                    record.append(f"removed  {relative}")
                    continue
                if not os.path.isabs(link) and resolved.is_relative_to(source):
                    os.symlink(link, target)
                    continue
                original = resolved

            data = read_bytes(original)
            found = names_in(data, names)
            if not found:
                shutil.copy2(original, target)
                continue

            if original.name.endswith((".gds", ".gds.gz")):
                drop_gds_cell(original, target, found)
            else:
                text = data.decode("utf-8", errors="surrogateescape")
                for name in found:
                    text = edit_text(original, text, name)
                write_bytes(target, text.encode("utf-8", errors="surrogateescape"))
            shutil.copystat(original, target)
            record.append(f"edited   {relative} ({', '.join(found)})")

    # Any trace left in the copy stops the build, so a new kind of view is seen at once.
    left = []
    for path in sorted(staging.rglob("*")):
        if path.is_file() and not path.is_symlink() and names_in(read_bytes(path), names):
            left.append(str(path.relative_to(staging)))
    if left:
        shutil.rmtree(staging)
        raise SystemExit("release_setup: withdrawn macro still named in " + ", ".join(left))

    # Swap by renames, so that a running tool loses the platform for as short a time as possible.
    retired = destination.with_name(destination.name + ".old")
    if retired.exists():
        shutil.rmtree(retired)
    if destination.exists():
        destination.rename(retired)
    staging.rename(destination)
    if retired.exists():
        shutil.rmtree(retired)
    return record


def main():
    parser = argparse.ArgumentParser(description="Build the project's copy of the ASAP7 platform for the current memory release.")
    flow_home = os.environ.get("FLOW_HOME")
    parser.add_argument("--source", type=Path,
                        default=Path(flow_home) / "platforms" / "asap7" if flow_home else None,
                        help="installed platform (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--dest", type=Path, default=Path("build/platform/asap7"),
                        help="the copy to build")
    parser.add_argument("--withdrawn", nargs="+", default=WITHDRAWN, help="macros taken out of every view")
    arguments = parser.parse_args()

    if arguments.source is None or not arguments.source.is_dir():
        sys.exit("release_setup: no platform at %s (set FLOW_HOME or --source)" % arguments.source)
    source = arguments.source.resolve()
    destination = arguments.dest.absolute()
    if destination.resolve().is_relative_to(source):
        sys.exit("release_setup: the copy must lie outside the installed platform")
    destination.parent.mkdir(parents=True, exist_ok=True)

    record = build(source, destination, arguments.withdrawn)
    log = destination.with_name(destination.name + ".release.txt")
    log.write_text(f"source   {source}\n" + "".join(line + "\n" for line in record))
    print(f"release_setup: {destination} built from {source}")
    for line in record:
        print("  " + line)


if __name__ == "__main__":
    main()
