#!/usr/bin/env python3
# ============================================================================
# congestion_picture.py - global-route overflow over the cell places
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

COLOURS = {
    "cell":             (90, 90, 90),
    "register":         (120, 120, 190),
    "adder":            (255, 140, 0),
    "table_register":   (0, 200, 220),
    "operand_register": (0, 220, 0),
    "operand_fanin":    (240, 220, 0),
}

VIOLATION = re.compile(
    r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3])
                    for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="congestion report of global routing")
    parser.add_argument("--cells", required=True, help="cell places, x,y,class")
    parser.add_argument("--die", required=True, nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width = int(args.die[0] * args.scale) + 1
    height = int(args.die[1] * args.scale) + 1
    pixels = bytearray(width * height * 3)

    def paint(x, y, colour):
        col = int(x * args.scale)
        row = height - 1 - int(y * args.scale)
        if 0 <= col < width and 0 <= row < height:
            pixels[(row * width + col) * 3:(row * width + col) * 3 + 3] = bytes(colour)

    # Cells, the highlighted classes last
    counts = {}
    with open(args.cells) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != "x,y,class":
        sys.exit("congestion picture: %s has no x,y,class header" % args.cells)
    places = []
    for line in lines[1:]:
        x, y, kind = line.split(",")
        if kind not in COLOURS:
            sys.exit("congestion picture: unknown class %s" % kind)
        places.append((float(x), float(y), kind))
        counts[kind] = counts.get(kind, 0) + 1
    for kind in COLOURS:
        for x, y, place_kind in places:
            if place_kind == kind:
                paint(x, y, COLOURS[kind])

    # Edges over the adjusted capacity, as red rings of at least 3 um
    with open(args.report) as handle:
        violations = VIOLATION.findall(handle.read())
    overflow = 0
    step = 1.0 / args.scale
    for capacity, usage, congestion, x1, y1, x2, y2 in violations:
        overflow += int(congestion)
        middle_x = (float(x1) + float(x2)) / 2
        middle_y = (float(y1) + float(y2)) / 2
        half = max(1.5, (float(x2) - float(x1)) / 2)
        for ring in (half, half - step):
            offset = -ring
            while offset <= ring:
                for x, y in ((middle_x + offset, middle_y - ring), (middle_x + offset, middle_y + ring),
                             (middle_x - ring, middle_y + offset), (middle_x + ring, middle_y + offset)):
                    paint(x, y, (255, 30, 30))
                offset += step

    write_png(args.out, width, height, pixels)
    print("congestion picture: %d edges over the adjusted capacity by %d tracks, %s"
          % (len(violations), overflow,
             ", ".join("%s %d" % (kind, counts.get(kind, 0)) for kind in COLOURS)))


if __name__ == "__main__":
    main()
