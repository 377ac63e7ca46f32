#!/usr/bin/env python3
import argparse
import math
import re
import struct
import sys
import zlib


def read_report(path):
    entries = []
    kind = None
    overflow = 0
    with open(path) as report:
        for line in report:
            if line.startswith("violation type"):
                kind = "H" if "Horizontal" in line else "V"
                continue
            match = re.search(r"overflow:(\d+)", line)
            if match:
                overflow = int(match.group(1))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\)", line)
            if match:
                if kind is None:
                    raise ValueError(f"bbox without a violation type: {line.strip()}")
                entries.append((kind, float(match.group(1)), float(match.group(2)), overflow))
    return entries


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# brightness follows the square root of the overflow, so that light overflow still shows
def shade(value, worst):
    return round(60 + 195 * math.sqrt(value / worst)) if value else 24


def main():
    parser = argparse.ArgumentParser(description="global route overflow as a PNG: horizontal in red, vertical in blue, north up")
    parser.add_argument("report")
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    parser.add_argument("out")
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--scale", type=int, default=2, help="pixels a bin")
    args = parser.parse_args()

    entries = read_report(args.report)
    if not entries:
        sys.exit(f"no overflow entries in {args.report}")
    columns = int(args.width / args.step) + 1
    rows = int(args.height / args.step) + 1
    bins = {kind: [[0] * columns for _ in range(rows)] for kind in "HV"}
    for kind, x, y, overflow in entries:
        column = min(columns - 1, int(x / args.step))
        row = min(rows - 1, int(y / args.step))
        bins[kind][row][column] += overflow
    worst = max(max(max(row) for row in bins[kind]) for kind in "HV") or 1

    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            red = shade(bins["H"][row][column], worst)
            blue = shade(bins["V"][row][column], worst)
            line += [red, 24, blue] * args.scale
        for _ in range(args.scale):
            pixels.append(line)
    write_png(args.out, columns * args.scale, rows * args.scale, pixels)
    total = {kind: sum(map(sum, bins[kind])) for kind in "HV"}
    print(f"{len(entries)} overflowing cells, horizontal {total['H']}, vertical {total['V']}, worst bin {worst}")


if __name__ == "__main__":
    main()
