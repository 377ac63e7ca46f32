import argparse

import odb


def straps(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        raise SystemExit(f"no net {net_name}")
    found = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not found:
        raise SystemExit(f"no {layer_name} strap on {net_name}")
    return found


# the strap of the net nearest a bump, and the point on its centre line level with the bump
def nearest_point(boxes, x, y):
    best = None
    for x_min, y_min, x_max, y_max in boxes:
        centre = (x_min + x_max) // 2
        along = min(max(y, y_min), y_max)
        distance = abs(centre - x) + abs(along - y)
        if best is None or distance < best[0]:
            best = (distance, centre, along)
    return [(best[1], best[2])]


# points one strap width apart on each strap of the net wholly under the pad
def pad_points(boxes, x, y, half):
    points = []
    for x_min, y_min, x_max, y_max in boxes:
        if x_min < x - half or x_max > x + half:
            continue
        width = x_max - x_min
        low = max(y - half, y_min) + width // 2
        high = min(y + half, y_max) - width // 2
        if high < low:
            continue
        along = low
        while along < high:
            points.append(((x_min + x_max) // 2, along))
            along += width
        points.append(((x_min + x_max) // 2, high))
    return points


def main():
    parser = argparse.ArgumentParser(description="modelled bumps of the top as sign-off's power sources")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pitch", type=float, default=50.0, help="um between neighbouring bumps")
    parser.add_argument("--origin", type=float, nargs=2, default=(20.0, 32.5), help="first bump, um from the die's south-west corner")
    parser.add_argument("--pad", type=float, default=20.0, help="side of a bump's square pad in um, 0 for one point a bump")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pitch = round(args.pitch * unit)
    half = round(args.pad * unit / 2)

    if args.pad:
        feed = f"fed on every {args.layer} strap of its net under a {args.pad:g} um square pad, at points one strap width apart"
    else:
        feed = f"fed at the nearest {args.layer} strap of its net"
    lines = [
        "# modelled bumps of csp_top, as sign-off's feed points",
        f"# written by scripts/bumps.py from {args.odb.split('build/')[-1]}: bumps on a {args.pitch:g} um grid from",
        f"# ({args.origin[0]:g}, {args.origin[1]:g}) um, VDD where column plus row is even and VSS where it is odd, each",
        f"# {feed}",
        "[power]",
    ]
    sites = {"VDD": [], "VSS": []}
    row = 0
    y = die.yMin() + round(args.origin[1] * unit)
    while y < die.yMax():
        column = 0
        x = die.xMin() + round(args.origin[0] * unit)
        while x < die.xMax():
            sites["VDD" if (row + column) % 2 == 0 else "VSS"].append((x, y))
            x += pitch
            column += 1
        y += pitch
        row += 1
    for net_name, bumps in sites.items():
        boxes = straps(block, net_name, args.layer)
        points = []
        for x, y in bumps:
            found = pad_points(boxes, x, y, half) if half else []
            for point in found or nearest_point(boxes, x, y):
                if point not in points:
                    points.append(point)
        text = ", ".join(f'["{args.layer}", {px / unit:.3f}, {py / unit:.3f}]' for px, py in points)
        lines.append(f"sources.{net_name} = [{text}]")
        print(f"{net_name}: {len(bumps)} bumps, {len(points)} feed points on {args.layer}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
