import argparse
import os

import odb


def main():
    parser = argparse.ArgumentParser(description="instance powers for a grid trial on a placed top")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv of an earlier top")
    parser.add_argument("--total", type=float, required=True, help="mW of the top's own cells")
    parser.add_argument("--partition", nargs=2, action="append", default=[], metavar=("MASTER", "MW"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.odb, args.instances):
        if not os.path.isfile(path):
            raise SystemExit(f"no file {path}")
    earlier = {}
    masters = {}
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise SystemExit(f"unexpected header in {args.instances}: {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            name = fields[0].replace("\\", "")
            watts = float(fields[-1])
            earlier[name] = watts
            masters.setdefault(fields[1], []).append(watts)
    mean = {master: sum(values) / len(values) for master, values in masters.items()}
    # a master that the earlier run lacks takes the mean of its cell in the other threshold flavours
    flavours = {}
    for master, values in masters.items():
        flavours.setdefault(master.rsplit("_", 1)[0], []).extend(values)
    for cell, values in flavours.items():
        flavours[cell] = sum(values) / len(values)

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    partitions = {master: float(mw) * 1e-3 for master, mw in args.partition}

    # Cells of the same name take the earlier run's power, others their master's mean there, and the
    # sum is then scaled to the given total, which stands for the tree and repair still to come.
    own = {}
    fixed = {}
    counts = {"name": 0, "master": 0, "flavour": 0, "none": 0}
    for inst in block.getInsts():
        name = inst.getName()
        plain = name.replace("\\", "")
        master = inst.getMaster().getName()
        if master in partitions:
            fixed[name] = partitions[master]
        elif plain in earlier:
            own[name] = earlier[plain]
            counts["name"] += 1
        elif master in mean:
            own[name] = mean[master]
            counts["master"] += 1
        elif master.rsplit("_", 1)[0] in flavours:
            own[name] = flavours[master.rsplit("_", 1)[0]]
            counts["flavour"] += 1
        else:
            counts["none"] += 1
    scale = args.total * 1e-3 / sum(own.values())
    with open(args.out, "w") as out:
        for name, watts in fixed.items():
            out.write(f"{name}\t{watts:.6e}\n")
        for name, watts in own.items():
            if watts > 0:
                out.write(f"{name}\t{watts * scale:.6e}\n")
    print(f"{counts['name']} cells by name, {counts['master']} by master, {counts['flavour']} by another flavour,"
          f" {counts['none']} without power;"
          f" scaled by {scale:.3f} to {args.total:g} mW; partitions {sum(fixed.values()) * 1e3:.2f} mW")


if __name__ == "__main__":
    main()
