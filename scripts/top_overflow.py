#!/usr/bin/env python3
"""Global route overflow of the top by region and layer, and as a picture, from a database after
global route. Run under openroad -python. Reads the gcell grid's capacity and usage, so it is not
capped as the congestion report is."""
import argparse
import json
import math
import struct
import sys
import zlib

import odb

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def partition_boxes(block, units):
    boxes = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            boxes[inst.getName()] = (box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)
    return boxes


def region_of(x, y, boxes):
    for name, (x0, y0, x1, y1) in boxes.items():
        if x0 <= x < x1 and y0 <= y < y1:
            return name.removeprefix("u_")
    tracker, bank0, bank1, bank2 = boxes["u_tracker"], boxes["u_bank0"], boxes["u_bank1"], boxes["u_bank2"]
    if y >= bank0[3]:
        if x < bank0[0]:
            return "host strip, west"
        if x < bank0[2]:
            return "host strip, over bank0"
        if x < bank1[0]:
            return "host strip, over the tracker"
        return "host strip, over bank1"
    if y < bank2[1]:
        return "engine strip"
    if x < bank0[0]:
        return "west column"
    if y >= bank0[1]:
        if x < tracker[0]:
            return "channel west of the tracker"
        if x >= tracker[2]:
            return "channel east of the tracker"
        return "beside the tracker"
    if y >= bank2[3]:
        return "row channel"
    return "centre"


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="top overflow by region and layer, red horizontal, blue vertical, partitions in green")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--step", type=float, default=2.0, help="um a bin")
    parser.add_argument("--scale", type=int, default=2, help="pixels a bin")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    xs, ys = list(grid.getGridX()), list(grid.getGridY())
    if not xs or not ys:
        sys.exit(f"{args.odb}: no gcell grid, so no global route")
    die = block.getDieArea()
    boxes = partition_boxes(block, units)
    if "u_tracker" not in boxes:
        sys.exit(f"{args.odb}: no u_tracker")

    # overflow per gcell
    by_region = {}
    totals = {}
    horizontal = {}
    vertical = {}
    for name in LAYERS:
        layer = db.getTech().findLayer(name)
        across = layer.getDirection() == "HORIZONTAL"
        for ix, gx in enumerate(xs):
            x = (gx + (xs[ix + 1] if ix + 1 < len(xs) else die.xMax())) / 2 / units
            for iy, gy in enumerate(ys):
                over = grid.getUsage(layer, ix, iy) - grid.getCapacity(layer, ix, iy)
                if over <= 0:
                    continue
                y = (gy + (ys[iy + 1] if iy + 1 < len(ys) else die.yMax())) / 2 / units
                region = region_of(x, y, boxes)
                by_region.setdefault(region, {}).setdefault(name, 0)
                by_region[region][name] += over
                totals[name] = totals.get(name, 0) + over
                target = horizontal if across else vertical
                key = (int(y / args.step), int(x / args.step))
                target[key] = target.get(key, 0) + over

    print("%-30s" % "region" + "".join("%9s" % name for name in LAYERS) + "%10s" % "total")
    for region in sorted(by_region, key=lambda r: -sum(by_region[r].values())):
        counts = by_region[region]
        print("%-30s" % region + "".join("%9d" % counts.get(name, 0) for name in LAYERS) + "%10d" % sum(counts.values()))
    print("%-30s" % "total" + "".join("%9d" % totals.get(name, 0) for name in LAYERS) + "%10d" % sum(totals.values()))
    with open(args.png + ".json", "w") as out:
        json.dump({"totals": totals, "regions": by_region, "partitions": boxes}, out, indent=1)

    # picture, north up
    columns = math.ceil(die.xMax() / units / args.step)
    rows = math.ceil(die.yMax() / units / args.step)
    worst = max(list(horizontal.values()) + list(vertical.values()) + [1])

    def shade(value):
        return round(60 + 195 * math.sqrt(value / worst)) if value else 20

    pixels = []
    for py in range(rows * args.scale):
        row_index = rows - 1 - py // args.scale
        row = bytearray()
        for px in range(columns * args.scale):
            column = px // args.scale
            x = (column + 0.5) * args.step
            y = (row_index + 0.5) * args.step
            green = 20
            for x0, y0, x1, y1 in boxes.values():
                on_side = (abs(x - x0) < args.step / 2 or abs(x - x1) < args.step / 2) and y0 <= y <= y1
                on_edge = (abs(y - y0) < args.step / 2 or abs(y - y1) < args.step / 2) and x0 <= x <= x1
                if on_side or on_edge:
                    green = 200
            row += bytes([shade(horizontal.get((row_index, column), 0)), green, shade(vertical.get((row_index, column), 0))])
        pixels.append(row)
    write_png(args.png, pixels, columns * args.scale, rows * args.scale)


if __name__ == "__main__":
    main()
