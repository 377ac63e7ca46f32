#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import congestion_map
from canvas import CELL, CELL_EDGE, CORE, MACRO, METAL, PARTITION, Canvas, draw_blocks, draw_legend, draw_titles, extent

PARTITIONS = ("csp_bank", "csp_tracker")

# fill, decap and tap cells, by their LEF class
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP"}

# title band above the die, in pixels
TITLE = 90


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def load(path):
    if not Path(path).is_file():
        raise Unreadable(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{path} holds no block")
    return database, chip.getBlock()


def shown(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(Path.cwd()))
    except ValueError:
        return str(path)


# A macro deep in the hierarchy is named by its path without the wrapper and generate prefixes
# (g_data[0].u_sram_data.u_macro is data 0), a partition by its own instance name.
def short_name(name):
    parts = re.split(r"[./]", plain(name))
    if len(parts) == 1:
        return parts[0]
    if parts[-1] == "u_macro":
        parts = parts[:-1]
    words = []
    for part in parts:
        match = re.fullmatch(r"(?:g_|u_sram_|u_)?(.+?)(?:\[(\d+)\])?", part)
        words += [word for word in match.groups() if word is not None]
    seen = []
    for word in words:
        if word not in seen:
            seen.append(word)
    return " ".join(seen)


def box(rect, scale):
    return (rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def outline(block):
    scale = block.getDbUnitsPerMicron()
    return box(block.getDieArea(), scale), box(block.getCoreArea(), scale)


def blocks(block):
    scale = block.getDbUnitsPerMicron()
    found = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if not master.isBlock():
            continue
        kind = "partition" if master.getName() in PARTITIONS else "macro"
        detail = f"{master.getName()} {instance.getOrient()}"
        found.append((box(instance.getBBox(), scale), short_name(instance.getName()), detail, kind))
    return sorted(found, key=lambda item: item[1])


def title_lines(block, path, run, extra):
    die, _ = outline(block)
    first = f"{block.getName()}   {shown(path)}" + (f"   run {run}" if run else "")
    second = f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um" + (f", {extra}" if extra else "")
    return first, second


def layout_picture(path, out, run, width):
    _, block = load(path)
    scale = block.getDbUnitsPerMicron()
    die, core = outline(block)
    found = blocks(block)

    cells = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL or not instance.isPlaced():
            continue
        cells.append(box(instance.getBBox(), scale))

    # detailed routing only, without vias and the supply grid
    wires = {}
    path_iterator = odb.dbWirePathItr()
    route = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        path_iterator.begin(wire)
        while path_iterator.getNextPath(route):
            while path_iterator.getNextShape(segment):
                shape = segment.shape
                if shape.isVia() or shape.getTechLayer() is None:
                    continue
                wires.setdefault(shape.getTechLayer().getName(), []).append(
                    (shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale))

    macros = sum(1 for item in found if item[3] == "macro")
    partitions = len(found) - macros
    counts = [f"{len(cells):,} placed cells"]
    if partitions:
        counts.append(f"{partitions} partitions")
    if macros:
        counts.append(f"{macros} macros")
    if wires:
        counts.append("routed " + ", ".join(name for name in METAL if name in wires))
    else:
        counts.append("not routed")
    title = title_lines(block, path, run, ", ".join(counts))

    canvas = frame(die, width)
    core_layer = canvas.layer(CORE)
    fills = {kind: canvas.layer(colour[0]) for kind, colour in (("macro", MACRO), ("partition", PARTITION))}
    metal_layers = {name: canvas.layer(colour) for name, colour in METAL.items() if name in wires}
    cell_layer = canvas.layer(CELL, CELL_EDGE)
    canvas.box(core_layer, *core)
    for item in found:
        canvas.box(fills[item[3]], *item[0])
    for name, layer in metal_layers.items():
        for shape in wires[name]:
            canvas.box(layer, *shape)
    for cell in cells:
        canvas.box(cell_layer, *cell)
    draw_blocks(canvas, [(die, core, found)], 20)

    keys = [("cells", CELL, CELL_EDGE)]
    if macros:
        keys.append(("macro", MACRO[0], MACRO[1]))
    if partitions:
        keys.append(("partition", PARTITION[0], PARTITION[1]))
    keys += [(name, colour, None) for name, colour in METAL.items() if name in wires]
    draw_legend(canvas, die, keys)
    draw_titles(canvas, die, title, canvas.extent.top)
    canvas.save(out)
    print(f"{out}: {canvas.width} x {canvas.height} pixels, {block.getName()} from {shown(path)}, "
          f"{len(cells)} cells, {len(found)} macros and partitions, {sum(map(len, wires.values()))} wire shapes")


# image extent: title above the die, legend and length scale below it
def frame(die, width):
    margin = (die[2] - die[0]) * 0.03
    micron = (die[2] - die[0] + 2 * margin) / width
    top = die[3] + margin + TITLE * micron
    bottom = die[1] - margin - 60 * micron
    return Canvas(extent(die[0] - margin, bottom, die[2] + margin, top), width)


def congestion_picture(path, out, run, width, report):
    _, block = load(path)
    die, core = outline(block)
    found = blocks(block)
    if report:
        panels, size = congestion_map.report_panels(report)
        source = f"report {shown(report)}"
    else:
        panels, size = grid_panels(block, path)
        source = "global route usage per layer"
    title = title_lines(block, path, run, source)
    congestion_map.overflow_picture(panels, size, die, core, found, title, out, width)


def grid_panels(block, path):
    grid = block.getGCellGrid()
    if grid is None:
        raise Unreadable(f"{path} has no global route (no gcell grid)")
    scale = block.getDbUnitsPerMicron()
    xs = list(grid.getGridX())
    ys = list(grid.getGridY())
    die = block.getDieArea()
    xs.append(die.xMax())
    ys.append(die.yMax())
    panels = []
    for layer in block.getDataBase().getTech().getLayers():
        if layer.getType() != "ROUTING":
            continue
        capacity = 0
        overflow = []
        for column in range(len(xs) - 1):
            for row in range(len(ys) - 1):
                limit = grid.getCapacity(layer, column, row)
                used = grid.getUsage(layer, column, row)
                capacity += limit
                if used > limit:
                    overflow.append((xs[column] / scale, ys[row] / scale, xs[column + 1] / scale, ys[row + 1] / scale,
                                     math.ceil(used - limit)))
        if capacity:
            direction = "horizontal" if layer.getDirection() == "HORIZONTAL" else "vertical"
            panels.append((f"{layer.getName()} {direction}", overflow))
    if not panels:
        raise Unreadable(f"{path} holds no global route usage")
    return panels, (xs[1] - xs[0]) / scale


def main():
    parser = argparse.ArgumentParser(description="layout and congestion pictures of a database")
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout")
    congestion = commands.add_parser("congestion")
    for command in (layout, congestion):
        command.add_argument("--odb", required=True)
        command.add_argument("--out", required=True)
        command.add_argument("--run", default="")
    layout.add_argument("--width", type=int, default=1400, help="image width in pixels")
    congestion.add_argument("--width", type=int, default=1000, help="width of each layer's panel in pixels")
    congestion.add_argument("--report", help="a global route congestion report, drawn as horizontal and vertical overflow")
    args = parser.parse_args()

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    try:
        if args.command == "layout":
            layout_picture(args.odb, args.out, args.run, args.width)
        else:
            congestion_picture(args.odb, args.out, args.run, args.width, args.report)
    except (Unreadable, congestion_map.Unparsed) as problem:
        print(f"FAIL {problem}")
        sys.exit(1)


main()
