#!/usr/bin/env python3
"""Layout picture from an instance dump (scripts/dump_layout.tcl), as a PNG."""

import struct
import sys
import zlib

WIDTH = 800
COLOURS = {
    "outside": (255, 255, 255),
    "core": (236, 236, 236),
    "cell": (70, 120, 200),
    "flop": (220, 120, 40),
    "macro": (90, 160, 90),
    "edge": (30, 30, 30),
}


def read_dump(path):
    die, vertices, boxes = None, [], []
    with open(path) as dump:
        for line in dump:
            kind, *values = line.split()
            numbers = [float(value) for value in values]
            if kind == "die":
                die = numbers
            elif kind == "vertex":
                vertices.append(numbers)
            else:
                boxes.append((kind, numbers))
    if die is None:
        raise SystemExit("plot_layout: no die line in " + path)
    return die, vertices, boxes


def inside(polygon, x, y):
    # even-odd rule
    result = False
    for index, (x1, y1) in enumerate(polygon):
        x2, y2 = polygon[index - 1]
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            result = not result
    return result


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(name, data):
        body = name + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: plot_layout.py DUMP PNG")
    die, vertices, boxes = read_dump(sys.argv[1])
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    polygon = vertices or [(die[0], die[1]), (die[2], die[1]), (die[2], die[3]), (die[0], die[3])]

    # paint the outline
    print(f"plot_layout: {len(boxes)} boxes on a {WIDTH} x {height} picture")
    pixels = [[COLOURS["outside"]] * WIDTH for _ in range(height)]
    for row in range(height):
        y = die[3] - (row + 0.5) / scale
        for column in range(WIDTH):
            if inside(polygon, die[0] + (column + 0.5) / scale, y):
                pixels[row][column] = COLOURS["core"]

    # paint cells, then flops, then macros on top
    for layer in ("cell", "flop", "macro"):
        for kind, (x1, y1, x2, y2) in boxes:
            if kind != layer:
                continue
            left, right = int((x1 - die[0]) * scale), max(int((x2 - die[0]) * scale), int((x1 - die[0]) * scale) + 1)
            top, bottom = int((die[3] - y2) * scale), max(int((die[3] - y1) * scale), int((die[3] - y2) * scale) + 1)
            for row in range(max(top, 0), min(bottom, height)):
                for column in range(max(left, 0), min(right, WIDTH)):
                    pixels[row][column] = COLOURS[layer]
            if layer == "macro":
                for column in range(max(left, 0), min(right, WIDTH)):
                    pixels[max(top, 0)][column] = COLOURS["edge"]
                    pixels[min(bottom, height) - 1][column] = COLOURS["edge"]
    write_png(sys.argv[2], pixels, WIDTH, height)
    print(f"plot_layout: wrote {sys.argv[2]}")


main()
