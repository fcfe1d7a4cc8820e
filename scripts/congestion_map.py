#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

COPY_NAMES = {"data0": "fwd0 copy", "data1": "fwd1 copy", "drain_data_copy": "drain copy"}


def read_grid(path):
    """Capacity and usage by layer, each an array over the gcells."""
    cells = []
    with open(path) as handle:
        header = handle.readline().strip().split(",")
        if header[:4] != ["x0", "y0", "x1", "y1"] or len(header) < 6 or len(header) % 2:
            raise ValueError("%s: unexpected header %r" % (path, ",".join(header)))
        layers = [name.split("_", 1)[1] for name in header[4::2]]
        if header[4:] != [word for layer in layers for word in ("capacity_" + layer, "usage_" + layer)]:
            raise ValueError("%s: unexpected columns %r" % (path, ",".join(header[4:])))
        for line in handle:
            values = [float(value) for value in line.split(",")]
            if len(values) != len(header):
                raise ValueError("%s: short line %r" % (path, line))
            cells.append(values)
    xs = sorted({cell[0] for cell in cells})
    ys = sorted({cell[1] for cell in cells})
    index_x = {x: i for i, x in enumerate(xs)}
    index_y = {y: j for j, y in enumerate(ys)}
    capacity = {layer: [[0.0] * len(ys) for _ in xs] for layer in layers}
    usage = {layer: [[0.0] * len(ys) for _ in xs] for layer in layers}
    boxes = [[None] * len(ys) for _ in xs]
    for values in cells:
        i, j = index_x[values[0]], index_y[values[1]]
        boxes[i][j] = tuple(values[:4])
        for number, layer in enumerate(layers):
            capacity[layer][i][j] = values[4 + 2 * number]
            usage[layer][i][j] = values[5 + 2 * number]
    return capacity, usage, boxes, len(xs), len(ys)


def window_sums(grid, nx, ny, w):
    """Sum of each w x w window, keyed by its lower-left gcell."""
    columns = [[sum(grid[i][j:j + w]) for j in range(ny - w + 1)] for i in range(nx)]
    return [[sum(columns[a][j] for a in range(i, i + w)) for j in range(ny - w + 1)] for i in range(nx - w + 1)]


def read_def(path):
    """Die, macros (name, master, box) and each net's terminals."""
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sizes = {"fakeregfile_32x46": (6.08, 16.8), "fakeram_256x64": (16.72, 42.0)}
    macros = []
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) (fakeregfile_32x46|fakeram_256x64) \+ \w+ \( (\d+) (\d+) \) (\w+)", components):
        name, master, x, y, orient = match.groups()
        width, height = sizes[master]
        x, y = float(x) / dbu, float(y) / dbu
        macros.append((name, master, (x, y, x + width, y + height)))
    nets = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        terminals = re.findall(r"\( (\S+) (\S+) \)", statement.split("+ ROUTED")[0])
        nets[words[1]] = [(owner, pin) for owner, pin in terminals if not owner.lstrip("-").isdigit()]
    return die, macros, nets


def read_guides(path, wanted_boxes):
    """Nets whose guides on a signal layer enter any of the wanted boxes (um)."""
    found = defaultdict(set)
    with open(path) as handle:
        net = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0]
                continue
            if len(words) != 5 or words[4] == "M1":
                continue
            x0, y0, x1, y1 = (float(value) / 1000.0 for value in words[:4])
            for key, (bx0, by0, bx1, by1) in wanted_boxes.items():
                if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
                    found[key].add(net)
    return found


def net_class(terminals, macro_names):
    """What a net joins: macros of a copy, port groups, named units."""
    parts = set()
    for owner, pin in terminals:
        if owner == "PIN":
            match = re.match(r"([a-z]+[0-9]?_?[a-z]*)", pin)
            parts.add("port " + (pin.split("[")[0] if "[" in pin else pin).rstrip("_0123456789")[:18])
        elif owner in macro_names:
            unit = owner.split(".")[0]
            parts.add("%s macro %s" % (COPY_NAMES.get(unit, unit), pin.split("[")[0]))
        elif not owner.startswith("_") and "." in owner:
            parts.add("unit " + owner.split(".")[0])
    return " + ".join(sorted(parts)) if parts else "unnamed logic only"


def colour(ratio):
    stops = [(0.0, (10, 20, 90)), (0.5, (20, 160, 60)), (0.8, (240, 220, 30)), (1.0, (220, 30, 30)),
             (1.2, (255, 255, 255))]
    if ratio <= 0.0:
        return stops[0][1]
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--window", type=int, default=4, help="gcells a side of a window")
    parser.add_argument("--spots", type=int, default=8)
    parser.add_argument("--explain", type=int, default=3, help="hot spots whose nets are classed")
    parser.add_argument("--scale", type=int, default=4, help="pixels a gcell")
    args = parser.parse_args()
    try:
        capacity, usage, boxes, nx, ny = read_grid(args.grid)
        die, macros, nets = read_def(args.def_file)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        print("congestion_map: cannot read: %s" % error)
        return 2

    # WINDOWS
    # A window reads the usage over capacity of its fuller direction, the
    # horizontal layers summed or the vertical ones. The router's own
    # tightest-spot figure is another measure and is quoted from its log.
    w = args.window
    windows = {}
    fullest = {}
    directions = defaultdict(list)
    for layer in capacity:
        directions["horizontal" if int(layer[1:]) % 2 == 0 else "vertical"].append(layer)
    for direction, layers in directions.items():
        caps = window_sums([[sum(capacity[layer][i][j] for layer in layers) for j in range(ny)] for i in range(nx)],
                           nx, ny, w)
        uses = window_sums([[sum(usage[layer][i][j] for layer in layers) for j in range(ny)] for i in range(nx)],
                           nx, ny, w)
        for i in range(nx - w + 1):
            for j in range(ny - w + 1):
                if caps[i][j] > 0:
                    ratio = uses[i][j] / caps[i][j]
                elif uses[i][j] > 0:
                    ratio = 9.99
                else:
                    continue
                if ratio > windows.get((i, j), -1.0):
                    windows[(i, j)] = ratio
                    fullest[(i, j)] = direction
    shares = {limit: 100.0 * sum(1 for ratio in windows.values() if ratio > limit) / len(windows)
              for limit in (0.8, 0.9, 1.0)}

    spots = []
    for (i, j), ratio in sorted(windows.items(), key=lambda item: -item[1]):
        if all(abs(i - a) >= w or abs(j - b) >= w for (a, b), _ in spots):
            spots.append(((i, j), ratio))
        if len(spots) >= args.spots:
            break

    def window_box(i, j):
        return (boxes[i][j][0], boxes[i][j][1], boxes[i + w - 1][j + w - 1][2], boxes[i + w - 1][j + w - 1][3])

    wanted = {key: window_box(*key) for key, _ in spots[:args.explain]}
    through = read_guides(args.guides, wanted)
    macro_names = {name for name, _, _ in macros}

    lines = []
    lines.append("congestion map %s: %d x %d gcells, windows of %d x %d gcells" % (args.title, nx, ny, w, w))
    lines.append("usage over capacity of the fuller direction; windows above 80%%: %.2f%%, above 90%%: %.2f%%, "
                 "above 100%%: %.2f%%" % (shares[0.8], shares[0.9], shares[1.0]))
    lines.append("hottest windows (um):")
    for rank, ((i, j), ratio) in enumerate(spots, 1):
        x0, y0, x1, y1 = window_box(i, j)
        near = [name for name, _, (mx0, my0, mx1, my1) in macros
                if mx0 - 3 < x1 and mx1 + 3 > x0 and my0 - 3 < y1 and my1 + 3 > y0]
        lines.append("  %d. (%.1f, %.1f) (%.1f, %.1f) %.0f%% %s%s" % (
            rank, x0, y0, x1, y1, 100 * ratio, fullest[(i, j)], ("  beside " + ", ".join(near)) if near else ""))
    for rank, (key, ratio) in enumerate(spots[:args.explain], 1):
        names = through.get(key, set())
        classes = Counter(net_class(nets.get(name, []), macro_names) for name in names)
        lines.append("nets through spot %d: %d" % (rank, len(names)))
        for text, count in classes.most_common(8):
            lines.append("  %4d  %s" % (count, text))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # MAP
    scale = args.scale
    width, height = nx * scale, ny * scale
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    half = w // 2
    for i in range(nx):
        for j in range(ny):
            key = (min(max(i - half, 0), nx - w), min(max(j - half, 0), ny - w))
            rgb = colour(windows.get(key, 0.0))
            for dy in range(scale):
                row = pixels[height - 1 - (j * scale + dy)]
                for dx in range(scale):
                    row[i * scale + dx] = rgb
    um_to_px = width / (die[2] - die[0])

    def outline(x0, y0, x1, y1, rgb):
        px0, px1 = int(x0 * um_to_px), min(int(x1 * um_to_px), width - 1)
        py0, py1 = height - 1 - min(int(y1 * um_to_px), height - 1), height - 1 - int(y0 * um_to_px)
        for x in range(px0, px1 + 1):
            pixels[py0][x] = rgb
            pixels[py1][x] = rgb
        for y in range(py0, py1 + 1):
            pixels[y][px0] = rgb
            pixels[y][px1] = rgb

    for _, _, box in macros:
        outline(*box, (200, 200, 200))
    for key, _ in spots[:args.explain]:
        outline(*window_box(*key), (255, 0, 255))
    write_png(args.png, pixels, width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
