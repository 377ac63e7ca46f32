import argparse
import csv
import math
import sys
from pathlib import Path

SUPPLY = 0.7
# lower bound of each colour step in % of the supply
STEPS = [(0.0, 0x313695), (0.25, 0x4575b4), (0.5, 0x74add1), (0.75, 0xabd9e9), (1.0, 0xe0f3f8), (1.25, 0xfee090),
         (1.5, 0xfdae61), (1.75, 0xf46d43), (2.0, 0xd73027), (2.5, 0xa50026), (3.0, 0x000000)]


def read_blocks(path):
    die = None
    blocks = {}
    with open(path) as table:
        for line in table:
            name, *box = line.split()
            box = tuple(int(value) / 1000 for value in box)
            if name == "die":
                die = box
            else:
                blocks[name] = box
    if die is None or not blocks:
        raise SystemExit(f"no die or blocks in {path}")
    return die, blocks


# drop in % of the supply at every node of the net that the solver reports
def read_drop(path, net):
    nodes = []
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise SystemExit(f"unexpected header in {path}: {header}")
        for instance, terminal, layer, x, y, volts in rows:
            drop = SUPPLY - float(volts) if net == "VDD" else float(volts)
            nodes.append((instance, float(x), float(y), 100 * drop / SUPPLY))
    if not nodes:
        raise SystemExit(f"no nodes in {path}")
    return nodes


def region(x, y, blocks):
    banks = [box for name, box in blocks.items() if name.startswith("u_bank")]
    tracker = blocks["u_tracker"]
    if y < min(box[1] for box in banks):
        return "engine strip"
    if y < max(box[3] for box in banks):
        return "beside the banks"
    if y < tracker[1]:
        return "spine"
    if y < tracker[3]:
        return "beside the tracker"
    return "host strip"


def summary(nets, blocks):
    names = sorted(blocks) + ["engine strip", "beside the banks", "spine", "beside the tracker", "host strip"]
    worst = {net: {} for net in nets}
    for net, nodes in nets.items():
        for instance, x, y, drop in nodes:
            key = instance if instance in blocks else region(x, y, blocks)
            if drop > worst[net].get(key, (-1,))[0]:
                worst[net][key] = (drop, instance, x, y)
    lines = [f"   {'region':<22}" + "".join(f"{net:>8}" for net in nets) + "   worst point"]
    for name in names:
        if not all(name in worst[net] for net in nets):
            continue
        figures = "".join(f"{worst[net][name][0]:8.2f}" for net in nets)
        top = max(nets, key=lambda net: worst[net][name][0])
        drop, instance, x, y = worst[top][name]
        lines.append(f"   {name:<22}{figures}   {top} {instance} ({x:.2f}, {y:.2f})")
    return lines


def colour(drop):
    chosen = STEPS[0][1]
    for lower, value in STEPS:
        if drop >= lower:
            chosen = value
    return chosen


# worst drop in square bins a few pixels wide, one panel a net, with the blocks outlined
def picture(nets, die, blocks, title, out, width):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from canvas import Canvas, draw_length_scale, draw_titles, extent

    across = die[2] - die[0]
    gap = across * 0.06
    micron = (2 * across + gap) / width
    bin_size = max(1.0, round(3 * micron, 1))
    area = extent(die[0] - gap / 2, die[1] - 120 * micron, die[2] + across + 1.5 * gap, die[3] + 150 * micron)
    canvas = Canvas(area, round(area.width() / micron))
    heat = {value: canvas.layer(value) for _, value in STEPS}
    backing = canvas.layer(0xffffff)
    frame = canvas.layer(0x000000)
    text = canvas.text_layer()
    for index, (net, nodes) in enumerate(nets.items()):
        shift = index * (across + gap)
        # a partition reports one node, so its outline is filled with that node's colour
        bins = {}
        for instance, x, y, drop in nodes:
            if instance in blocks:
                box = blocks[instance]
                canvas.box(heat[colour(drop)], box[0] + shift, box[1], box[2] + shift, box[3])
                continue
            key = (math.floor((x - die[0]) / bin_size), math.floor((y - die[1]) / bin_size))
            bins[key] = max(bins.get(key, 0.0), drop)
        for (column, row), drop in bins.items():
            x0 = die[0] + column * bin_size + shift
            y0 = die[1] + row * bin_size
            canvas.box(heat[colour(drop)], x0, y0, x0 + bin_size, y0 + bin_size)
        canvas.outline(frame, die[0] + shift, die[1], die[2] + shift, die[3], 2)
        for name, box in blocks.items():
            canvas.outline(frame, box[0] + shift, box[1], box[2] + shift, box[3], 2)
            drop = max(node[3] for node in nodes if node[0] == name)
            label = f"{name} {drop:.2f}%"
            x0 = box[0] + shift + canvas.pixels(4)
            y1 = box[3] - canvas.pixels(4)
            canvas.box(backing, x0, y1 - canvas.pixels(20), x0 + canvas.text_width(label, 14) + canvas.pixels(8), y1)
            canvas.text(text, label, x0 + canvas.pixels(4), y1 - canvas.pixels(3), 14, valign="top")
        worst = max(node[3] for node in nodes)
        canvas.text(text, f"{net}, worst {worst:.2f}%", die[0] + shift, die[3] + canvas.pixels(10), 22)
    draw_titles(canvas, die, title, area.top)
    y = die[1] - canvas.pixels(45)
    x = draw_length_scale(canvas, die, y)
    label = f"worst drop in a {bin_size:g} um bin, % of {SUPPLY} V:"
    canvas.text(text, label, x, y, 16, valign="center")
    x += canvas.text_width(label, 16) + canvas.pixels(12)
    swatch = canvas.pixels(16)
    for index, (lower, value) in enumerate(STEPS):
        name = f"{lower:g}+" if index + 1 == len(STEPS) else f"{lower:g}"
        canvas.box(heat[value], x, y - swatch / 2, x + swatch, y + swatch / 2)
        canvas.text(text, name, x + swatch + canvas.pixels(4), y, 14, valign="center")
        x += swatch + canvas.text_width(name, 14) + canvas.pixels(14)
    canvas.save(out)


def main():
    parser = argparse.ArgumentParser(description="worst static drop by partition and region of the top")
    parser.add_argument("folder", help="output folder of scripts/grid_drop.tcl")
    parser.add_argument("--picture")
    parser.add_argument("--title", nargs=2, default=["static drop", ""])
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    folder = Path(args.folder)
    die, blocks = read_blocks(folder / "blocks.txt")
    nets = {}
    for net in ("VDD", "VSS"):
        path = folder / f"{net}.voltage.csv"
        if not path.is_file():
            raise SystemExit(f"no {path}")
        nets[net] = read_drop(path, net)
    print("\n".join(summary(nets, blocks)))
    if args.picture:
        picture(nets, die, blocks, args.title, args.picture, args.width)


if __name__ == "__main__":
    main()
