#!/usr/bin/env python3
"""Small placement picture with the cells coloured by unit, from the box list that
flow/picture.tcl writes with UNITS set."""

import argparse
import struct
import zlib

# unit colours, in the order of the README's legend
COLOURS = {
    "macro": (150, 150, 150),
    "bank": (245, 130, 20),
    "clusters": (60, 110, 220),
    "muons": (160, 70, 200),
    "nearest": (0, 170, 170),
    "update": (220, 40, 40),
    "candidates": (40, 160, 40),
    "registers": (225, 200, 0),
    "bridge": (225, 200, 0),
    "events": (225, 200, 0),
    "spare": (0, 0, 0),
}
OTHER = (110, 110, 110)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("image")
    parser.add_argument("--die", nargs=2, type=float, required=True, help="die width and height in um")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--scale", type=float, default=5.0, help="pixels per um")
    args = parser.parse_args()

    margin = 2
    width = int(args.die[0] * args.scale) + 2 * margin
    height = int(args.die[1] * args.scale) + 2 * margin
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x1, y1, x2, y2, colour):
        for y in range(max(y1, 0), min(y2, height)):
            row = y * width * 3
            for x in range(max(x1, 0), min(x2, width)):
                pixels[row + 3 * x:row + 3 * x + 3] = bytes(colour)

    def to_pixels(x, y):
        # image rows run from the north edge down
        return (margin + int(round(x / args.dbu * args.scale)),
                height - margin - int(round(y / args.dbu * args.scale)))

    boxes = []
    with open(args.boxes) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) < 4:
                raise SystemExit(f"units_picture: unreadable line: {line.strip()}")
            unit = fields[4] if len(fields) > 4 else ""
            boxes.append((list(map(int, fields[:4])), unit))
    if not boxes:
        raise SystemExit("units_picture: no cells in the box list")

    # macros first, so that nothing hides them
    for (x1, y1, x2, y2), unit in sorted(boxes, key=lambda entry: entry[1] != "macro"):
        left, top = to_pixels(x1, y2)
        right, bottom = to_pixels(x2, y1)
        fill(left, top, max(right, left + 1), max(bottom, top + 1), COLOURS.get(unit, OTHER))

    fill(0, 0, width, 1, OUTLINE)
    fill(0, height - 1, width, height, OUTLINE)
    fill(0, 0, 1, height, OUTLINE)
    fill(width - 1, 0, width, height, OUTLINE)
    write_png(args.image, width, height, pixels)
    print(f"units_picture: {len(boxes)} cells, {width} x {height} pixels")


if __name__ == "__main__":
    main()
