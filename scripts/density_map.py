#!/usr/bin/env python3
"""Density map picture"""

import argparse
import struct
import zlib


def colour(share):
    # Draw empty bins white, 80% and over red, 100% and over dark red
    if share >= 1.0:
        return (120, 0, 0)
    if share >= 0.8:
        return (230, 30, 30)
    level = int(255 - 200 * min(share, 0.8) / 0.8)
    return (level, level, 255)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bins")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=8)
    args = parser.parse_args()

    shares = {}
    with open(args.bins) as bins:
        for line in bins:
            x, y, share = line.split()
            shares[(int(x), int(y))] = float(share)
    columns = max(x for x, _ in shares) + 1
    rows_count = max(y for _, y in shares) + 1

    rows = []
    for y in reversed(range(rows_count)):
        row = []
        for x in range(columns):
            row.extend(colour(shares.get((x, y), 0.0)) * args.scale)
        rows.extend([row] * args.scale)
    write_png(args.png, columns * args.scale, rows_count * args.scale, rows)
    hot = sum(1 for share in shares.values() if share >= 0.8)
    print(f"Density map: {len(shares)} bins, {hot} at 80% or more, written to {args.png}")


if __name__ == "__main__":
    main()
