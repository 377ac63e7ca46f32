#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from canvas import Canvas, draw_blocks, draw_length_scale, draw_titles, extent

# overflow of a bin in tracks: lower bound of each colour step
STEPS = [(1, 0xfd8d3c), (2, 0xe31a1c), (3, 0xa50026), (5, 0x7a0177), (9, 0x3f007d), (17, 0x000000)]
PANEL_GAP = 0.06


class Unparsed(Exception):
    pass


# The report holds four lines for each overflowing gcell, and any other line is refused.
def read_report(path):
    if not Path(path).is_file():
        raise Unparsed(f"no report {path}")
    entries = []
    kind = None
    overflow = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("violation type: "):
                words = line.split()
                if words[2:] == ["Horizontal", "congestion"]:
                    kind = "H"
                elif words[2:] == ["Vertical", "congestion"]:
                    kind = "V"
                else:
                    raise Unparsed(f"{path}:{number}: unknown violation type: {line.strip()}")
                overflow = None
                continue
            if line.startswith("\tsrcs:") or not line.strip():
                continue
            match = re.fullmatch(r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\s*", line)
            if match:
                overflow = int(match.group(3))
                continue
            match = re.fullmatch(r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer \S+\s*", line)
            if match:
                if kind is None or overflow is None:
                    raise Unparsed(f"{path}:{number}: bbox without a violation and its overflow: {line.strip()}")
                entries.append((kind, *map(float, match.groups()), overflow))
                kind = None
                overflow = None
                continue
            raise Unparsed(f"{path}:{number}: unparsed line: {line.strip()}")
    if kind is not None:
        raise Unparsed(f"{path}: ends inside a violation")
    if not entries:
        raise Unparsed(f"no overflow entries in {path}")
    return entries


def report_panels(path):
    entries = read_report(path)
    size = entries[0][3] - entries[0][1]
    panels = []
    for kind, name in (("H", "horizontal"), ("V", "vertical")):
        panels.append((f"{name} layers", [(x0, y0, x1, y1, overflow) for entry_kind, x0, y0, x1, y1, overflow in entries
                                           if entry_kind == kind]))
    return panels, size


def colour_step(value):
    chosen = None
    for lower, colour in STEPS:
        if value >= lower:
            chosen = lower
    return chosen


def step_name(index):
    lower = STEPS[index][0]
    if index + 1 == len(STEPS):
        return f"{lower}+"
    upper = STEPS[index + 1][0] - 1
    return f"{lower}" if upper == lower else f"{lower}-{upper}"


# Gcells smaller than a few pixels are summed into square bins, so that a lone overflow still shows.
def binned(overflow, gcell, bin_size, origin):
    bins = {}
    for x0, y0, x1, y1, value in overflow:
        key = (math.floor((x0 - origin[0] + gcell / 2) / bin_size), math.floor((y0 - origin[1] + gcell / 2) / bin_size))
        bins[key] = bins.get(key, 0) + value
    return bins


def shifted(area, x, y):
    return (area[0] + x, area[1] + y, area[2] + x, area[3] + y)


# one panel a layer or direction, in rows of two or three
def overflow_picture(panels, gcell, die, core, blocks, title, out, panel_width, bin_size=None):
    columns = min(len(panels), 2 if len(panels) <= 4 else 3)
    rows = math.ceil(len(panels) / columns)
    across = die[2] - die[0]
    gap = across * PANEL_GAP
    micron = across / panel_width
    pitch_x = across + gap
    pitch_y = die[3] - die[1] + gap + 40 * micron
    places = [((index % columns) * pitch_x, -(index // columns) * pitch_y) for index in range(len(panels))]
    right = die[0] + columns * pitch_x - gap
    area = extent(die[0] - gap / 2, die[1] - (rows - 1) * pitch_y - 110 * micron, right + gap / 2, die[3] + 135 * micron)
    canvas = Canvas(area, round(area.width() / micron))
    if bin_size is None:
        bin_size = gcell * max(1, round(canvas.pixels(4) / gcell))

    # plain white blocks on a grey core, so that the lightest step stands out on either, and names
    # without backing under the overflow
    core_layer = canvas.layer(0xe8e8e8)
    fill = canvas.layer(0xffffff)
    for x, y in places:
        canvas.box(core_layer, *shifted(core, x, y))
        for block in blocks:
            canvas.box(fill, *shifted(block[0], x, y))
    draw_blocks(canvas, [(shifted(die, x, y), shifted(core, x, y), [(shifted(block[0], x, y), *block[1:]) for block in blocks])
                         for x, y in places], 16, background=False)

    # A bin is drawn at least six pixels wide, centred on its place, so that a lone one shows.
    heat = {lower: canvas.layer(colour) for lower, colour in STEPS}
    text = canvas.text_layer()
    mark = max(bin_size, canvas.pixels(6))
    worst = 0
    for (name, overflow), (x, y) in zip(panels, places):
        for (column, row), value in binned(overflow, gcell, bin_size, die).items():
            middle_x = die[0] + (column + 0.5) * bin_size + x
            middle_y = die[1] + (row + 0.5) * bin_size + y
            canvas.box(heat[colour_step(value)], middle_x - mark / 2, middle_y - mark / 2, middle_x + mark / 2, middle_y + mark / 2)
            worst = max(worst, value)
        total = sum(item[4] for item in overflow)
        canvas.text(text, name, die[0] + x, die[3] + y + canvas.pixels(10), 24)
        canvas.text(text, f"overflow {total:,} in {len(overflow):,} gcells",
                    die[0] + x + canvas.text_width(name, 24) + canvas.pixels(20), die[3] + y + canvas.pixels(10), 18)

    # length and colour scales under the last row
    bottom = shifted(die, 0, places[-1][1])
    y = bottom[1] - canvas.pixels(45)
    x = draw_length_scale(canvas, bottom, y)
    label = f"tracks over capacity in a {bin_size:g} x {bin_size:g} um bin:"
    canvas.text(text, label, x, y, 18, valign="center")
    x += canvas.text_width(label, 18) + canvas.pixels(16)
    for index, (lower, colour) in enumerate(STEPS):
        swatch = max(canvas.pixels(40), canvas.text_width(step_name(index), 16) + canvas.pixels(10))
        canvas.box(heat[lower], x, y - canvas.pixels(11), x + swatch, y + canvas.pixels(11))
        canvas.text(text, step_name(index), x + swatch / 2, y - canvas.pixels(16), 16, "center", "top")
        x += swatch + canvas.pixels(10)
    canvas.text(text, f"worst bin {worst}", x + canvas.pixels(14), y, 18, valign="center")

    draw_titles(canvas, die, title, canvas.extent.top)
    canvas.save(out)
    counts = ", ".join(f"{name} {sum(item[4] for item in overflow)}" for name, overflow in panels)
    print(f"{out}: {canvas.width} x {canvas.height} pixels, overflow {counts}, worst bin {worst}")


def main():
    parser = argparse.ArgumentParser(description="global route overflow of a congestion report, horizontal and vertical "
                                     "layers side by side, north up")
    parser.add_argument("report")
    parser.add_argument("width", type=float, help="die width in microns")
    parser.add_argument("height", type=float, help="die height in microns")
    parser.add_argument("out")
    parser.add_argument("--step", type=float, help="bin size in microns, by default the gcells or a few of them")
    parser.add_argument("--pixels", type=int, default=1000, help="width of each panel")
    parser.add_argument("--title", default="", help="first title line, such as the level and run")
    args = parser.parse_args()

    try:
        panels, gcell = report_panels(args.report)
    except Unparsed as problem:
        print(f"FAIL {problem}")
        sys.exit(1)
    die = (0.0, 0.0, args.width, args.height)
    title = (args.title or Path(args.report).name, f"die {args.width:g} x {args.height:g} um, report {args.report}")
    overflow_picture(panels, gcell, die, die, [], title, args.out, args.pixels, args.step)


if __name__ == "__main__":
    main()
