#!/usr/bin/env python3
"""Static IR-drop map of both rails, drawn from the sign-off run's voltage files.

    python3 scripts/ir_map.py IR_FOLDER --out MAP.png [--width 600] [--tile 10] [--die X0 Y0 X1 Y1]
        [--config signoff/vse.toml] [--max-kb 200]
"""
import argparse
import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUPPLY = 1.2
RAILS = ["VDD", "VSS"]
FEEDS = 10
DBU_PER_UM = 1000
FEED_TOLERANCE_UM = 5.0
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# 3x5 glyphs, rows from the top
FONT = {
    "0": "111 101 101 101 111", "1": "010 110 010 010 111", "2": "111 001 111 100 111",
    "3": "111 001 111 001 111", "4": "101 101 111 001 001", "5": "111 100 111 001 111",
    "6": "111 100 111 101 111", "7": "111 001 010 010 010", "8": "111 101 111 101 111",
    "9": "111 101 111 001 111", ".": "0 0 0 0 1", " ": "00 00 00 00 00",
    "%": "101 001 010 100 101", "m": "00000 11110 10101 10101 10101",
    "V": "101 101 101 101 010", "D": "110 101 101 101 110", "S": "011 100 010 001 110",
    "W": "10001 10001 10101 10101 01010", "O": "010 101 101 101 010", "R": "110 101 110 101 101",
    "T": "111 010 010 010 010", "E": "111 100 110 100 111", "F": "111 100 110 100 100",
    "A": "010 101 111 101 101", "X": "101 101 010 101 101", "Y": "101 101 010 010 010",
    "U": "101 101 101 101 111", "M": "10001 11011 10101 10001 10001", ",": "0 0 0 1 1",
}

# Drop ramp from none to the top of the scale
RAMP = [(40, 60, 190), (40, 180, 220), (90, 200, 80), (250, 220, 40), (220, 40, 30)]
EMPTY = (225, 225, 225)
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)


def fail(message):
    sys.exit("ir_map.py: " + message)


def read_rail(folder, rail):
    path = os.path.join(folder, rail + ".voltage.csv")
    if not os.path.isfile(path):
        fail("missing file %s" % path)
    points = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            fail("%s: missing column %s" % (path, ", ".join(missing)))
        index = [header.index(name) for name in COLUMNS]
        for row in reader:
            try:
                if len(row) != len(header):
                    raise ValueError("%d fields, expected %d" % (len(row), len(header)))
                x, y, voltage = (float(row[i]) for i in index[3:])
                if not all(map(math.isfinite, (x, y, voltage))):
                    raise ValueError("value not finite")
            except ValueError as error:
                fail("%s line %d: unparsable row (%s)" % (path, reader.line_num, error))
            drop = SUPPLY - voltage if rail == "VDD" else voltage
            points.append((x, y, drop, "%s pin %s" % (row[index[0]], row[index[1]])))
    if not points:
        fail("%s: no rows for rail %s" % (path, rail))
    return points


def read_sources(config):
    try:
        with open(config, "rb") as handle:
            sources = tomllib.load(handle)["power"]["sources"]
        feeds = {rail: [(float(x), float(y)) for _, x, y in sources[rail]] for rail in RAILS}
    except (OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError) as error:
        fail("%s: no feed points under [power] sources (%s: %s)" % (config, type(error).__name__, error))
    for rail, points in feeds.items():
        if len(points) != FEEDS:
            fail("%s: %d feed points for %s, expected %d" % (config, len(points), rail, FEEDS))
    return feeds


def run_sources(folder, rail):
    """Feed points that the signoff run itself used, as box centres in its script for the rail."""
    path = os.path.join(folder, rail + ".tcl")
    try:
        with open(path) as handle:
            line = next(text for text in handle if text.startswith("set ::so::sources"))
    except (OSError, StopIteration):
        fail("%s: no feed points of the run" % path)
    boxes = re.findall(r'"(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"', line)
    if not boxes:
        fail("%s: unparsed feed points" % path)
    return [((int(a) + int(c)) / 2 / DBU_PER_UM, (int(b) + int(d)) / 2 / DBU_PER_UM) for a, b, c, d in boxes]


def color(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    part = position - low
    return tuple(round(a + (b - a) * part) for a, b in zip(RAMP[low], RAMP[low + 1]))


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def box(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(x0, 0), min(x1, self.width)
        for y in range(max(y0, 0), min(y1, self.height)):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + 3 * max(x1 - x0, 0)] = bytes(rgb) * max(x1 - x0, 0)

    def ring(self, cx, cy, inner, outer, rgb):
        for y in range(cy - outer, cy + outer + 1):
            for x in range(cx - outer, cx + outer + 1):
                if inner ** 2 <= (x - cx) ** 2 + (y - cy) ** 2 <= outer ** 2:
                    self.box(x, y, x + 1, y + 1, rgb)

    def text(self, x, y, string, scale=2, align="left"):
        length = sum(len(FONT[c].split()[0]) + 1 for c in string) * scale
        x -= {"left": 0, "center": length // 2, "right": length}[align]
        for c in string:
            rows = FONT[c].split()
            for row_number, row in enumerate(rows):
                for column, bit in enumerate(row):
                    if bit == "1":
                        left, top = x + column * scale, y + row_number * scale
                        self.box(left, top, left + scale, top + scale, BLACK)
            x += (len(rows[0]) + 1) * scale

    def write(self, path, source):
        rows = b"".join(b"\0" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                        for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"tEXt", b"Source\0" + source.encode("latin-1", "replace")))
            handle.write(chunk(b"tEXt", b"Software\0scripts/ir_map.py"))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Static IR-drop map of VDD and VSS.")
    parser.add_argument("folder", help="ir/ folder of a signoff run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--tile", type=float, default=10.0, help="tile edge in um")
    parser.add_argument("--die", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff/vse.toml"))
    parser.add_argument("--max-kb", type=float, default=200.0, help="largest picture allowed")
    options = parser.parse_args()

    rails = {rail: read_rail(options.folder, rail) for rail in RAILS}
    sources = read_sources(options.config)

    # The configuration's feed points must be the ones that the run used, or the
    # marks would stand where the run had no feed (an older outline, for example)
    for rail in RAILS:
        used = run_sources(options.folder, rail)
        unmatched = [point for point in sources[rail]
                     if min(math.hypot(point[0] - x, point[1] - y) for x, y in used) > FEED_TOLERANCE_UM]
        if len(used) != len(sources[rail]) or unmatched:
            fail("%s feed points of %s are not those of the run in %s (%d there; unmatched %s)"
                 % (rail, options.config, options.folder, len(used), unmatched))
    worst = {rail: max(points, key=lambda point: point[2]) for rail, points in rails.items()}

    # Die from the data and the feed points unless given
    if options.die:
        x0, y0, x1, y1 = options.die
    else:
        xs = [p[0] for points in rails.values() for p in points] + [s[0] for r in RAILS for s in sources[r]]
        ys = [p[1] for points in rails.values() for p in points] + [s[1] for r in RAILS for s in sources[r]]
        x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
    if x1 <= x0 or y1 <= y0:
        fail("empty die outline %g %g %g %g" % (x0, y0, x1, y1))
    outside = [(rail, x, y) for rail in RAILS for x, y in sources[rail] if not (x0 <= x <= x1 and y0 <= y <= y1)]
    if outside:
        fail("feed points outside the die %g %g %g %g: %s" % (x0, y0, x1, y1, outside))

    # Scale to the next whole millivolt above the worse rail
    top = math.ceil(max(point[2] for point in worst.values()) * 1000 + 1e-9) / 1000

    # Page layout
    margin, gap, scale = 8, 12, 2
    panel_width = (options.width - 2 * margin - gap) // 2
    panel_height = round(panel_width * (y1 - y0) / (x1 - x0))
    pixels_per_um = panel_width / (x1 - x0)
    panel_top = margin + 2 * 7 * scale + 4
    bar_top = panel_top + panel_height + 12
    picture = Picture(options.width, bar_top + 12 + 3 * (7 * scale) + 8 + margin)

    for number, rail in enumerate(RAILS):
        left = margin + number * (panel_width + gap)

        def pixel(x, y):
            return (left + int((x - x0) * pixels_per_um),
                    panel_top + panel_height - 1 - int((y - y0) * pixels_per_um))

        # Worst drop per tile
        columns = int((x1 - x0) / options.tile) + 1
        tiles = {}
        for x, y, drop, _ in rails[rail]:
            key = int((y - y0) / options.tile) * columns + int((x - x0) / options.tile)
            if drop > tiles.get(key, -math.inf):
                tiles[key] = drop

        # Worse tiles are drawn last, so a tile thinner than a pixel never hides one
        picture.box(left, panel_top, left + panel_width, panel_top + panel_height, EMPTY)
        for key, drop in sorted(tiles.items(), key=lambda item: item[1]):
            row, column = divmod(key, columns)
            xa, yb = pixel(x0 + column * options.tile, y0 + row * options.tile)
            xb, ya = pixel(x0 + (column + 1) * options.tile, y0 + (row + 1) * options.tile)
            picture.box(xa, ya, max(xb, xa + 1), max(yb, ya + 1), color(drop / top))

        for x, y in sources[rail]:
            cx, cy = pixel(x, y)
            picture.box(cx - 4, cy - 4, cx + 5, cy + 5, WHITE)
            picture.box(cx - 3, cy - 3, cx + 4, cy + 4, BLACK)
        cx, cy = pixel(worst[rail][0], worst[rail][1])
        picture.ring(cx, cy, 4, 8, WHITE)
        picture.ring(cx, cy, 5, 7, BLACK)

        drop = worst[rail][2]
        picture.text(left, margin, "%s  WORST %.2f mV  %.2f%%" % (rail, drop * 1000, drop / SUPPLY * 100))
        picture.text(left, margin + 7 * scale, "AT X %.0f, Y %.0f UM" % worst[rail][:2])

    # Color scale and key
    bar_width = options.width - 2 * margin
    for x in range(bar_width):
        picture.box(margin + x, bar_top, margin + x + 1, bar_top + 12, color(x / (bar_width - 1)))
    for step, align in ((0, "left"), (1, "center"), (2, "right")):
        value = top * step / 2
        x = margin + bar_width * step // 2
        picture.text(x, bar_top + 12 + 4, "%.1f mV" % (value * 1000), scale, align)
        picture.text(x, bar_top + 12 + 4 + 7 * scale, "%.2f%%" % (value / SUPPLY * 100), scale, align)
    key_top = bar_top + 12 + 4 + 14 * scale + 4
    picture.box(margin, key_top + 1, margin + 7, key_top + 8, BLACK)
    picture.text(margin + 12, key_top, "FEED")
    picture.ring(margin + 70, key_top + 4, 4, 6, BLACK)
    picture.text(margin + 80, key_top, "WORST")

    picture.write(options.out, os.path.abspath(options.folder))
    size_kb = os.path.getsize(options.out) / 1024
    print("IR map %s, %d x %d pixels, %.0f kB, from %s" % (options.out, picture.width, picture.height, size_kb,
                                                        os.path.abspath(options.folder)))
    for rail, (x, y, drop, where) in worst.items():
        feed = min(sources[rail], key=lambda point: math.hypot(point[0] - x, point[1] - y))
        print("FIGURE %s_worst_drop_mv %.2f  (%.3f%% of %.2f V) at (%.2f, %.2f) um, %s, %.0f um from the "
              "nearest feed point (%.2f, %.2f)" % (rail, drop * 1000, drop / SUPPLY * 100, SUPPLY, x, y, where,
                                                   math.hypot(feed[0] - x, feed[1] - y), feed[0], feed[1]))
    print("feed points: %s" % ", ".join("%d on %s" % (len(sources[rail]), rail) for rail in RAILS))
    if size_kb > options.max_kb:
        fail("%s is %.0f kB, over %.0f kB" % (options.out, size_kb, options.max_kb))


if __name__ == "__main__":
    main()
