#!/usr/bin/env python3
import argparse
import csv
import hashlib
import sys
from pathlib import Path


def refuse(problems, what):
    for problem in problems:
        print(f"handoff: {what}: {problem}", file=sys.stderr)
    sys.exit(1)


# the routed database and what the flow wrote from it, none older than the database
def inputs(args):
    source = Path(args.source)
    what = f"{args.revision} {args.level}"
    if not source.is_dir():
        refuse([f"no build folder {source}"], what)
    problems = []
    database = source / "6_final.odb"
    for name in ("6_final.odb", "6_final.gds", "6_final.spef"):
        path = source / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"{path} is missing or empty")
        elif database.is_file() and path.stat().st_mtime < database.stat().st_mtime:
            problems.append(f"{path} is older than {database}, so it may not be of this layout")

    # The top's GDS merges the partitions' layouts, so it must be newer than each of theirs.
    gds = source / "6_final.gds"
    for partition in args.partition_gds:
        path = Path(partition)
        if not path.is_file():
            problems.append(f"no partition layout {path}")
        elif gds.is_file() and gds.stat().st_mtime < path.stat().st_mtime:
            problems.append(f"{gds} is older than {path}, so it may hold an earlier layout of that partition")
    for view in args.needs:
        if not Path(view).is_file():
            problems.append(f"no partition view {view}; hand off the partitions of this revision first")
    if problems:
        refuse(problems, what)
    print(f"handoff: {what} from {source}")


def views(level, corners, modes):
    expected = [(f"{level}.gds", "GDS"), (f"{level}.lef", "LEF abstract")]
    expected += [(f"{level}_{corner}.lib", f"Liberty, {corner}") for corner in corners]
    expected += [(f"{level}.v", "netlist"), (f"{level}.pg.v", "netlist with supply pins")]
    expected += [(f"{level}_{corner}.spef", f"SPEF, {corner}") for corner in corners]
    expected += [(f"{level}_{mode}.sdc", f"SDC, {mode}") for mode in modes]
    return expected


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# every view present and not empty, listed with its size and checksum
def manifest(args):
    folder = Path(args.dir)
    expected = views(args.level, args.corners, args.modes)
    problems = [f"{folder / name} is missing or empty" for name, _ in expected
                if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    if problems:
        refuse(problems, f"{args.revision} {args.level}")
    with open(folder / "MANIFEST.csv", "w", newline="") as out:
        out.write(f"# hand-off views of {args.level}, revision {args.revision}, written by make handoff "
                  f"(scripts/handoff.py) from {args.source}\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["file", "view", "bytes", "sha256"])
        for name, view in expected:
            size = (folder / name).stat().st_size
            writer.writerow([name, view, size, digest(folder / name)])
            print(f"{args.revision:5} {name:32} {size:>12,}  {view}")


def main():
    parser = argparse.ArgumentParser(description="inputs and contents of a level's hand-off folder")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("inputs")
    check.add_argument("--revision", required=True)
    check.add_argument("--level", required=True)
    check.add_argument("--source", required=True)
    check.add_argument("--partition-gds", nargs="*", default=[])
    check.add_argument("--needs", nargs="*", default=[])
    listing = commands.add_parser("manifest")
    listing.add_argument("--revision", required=True)
    listing.add_argument("--level", required=True)
    listing.add_argument("--source", required=True)
    listing.add_argument("--dir", required=True)
    listing.add_argument("--corners", nargs="+", required=True)
    listing.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()
    if args.command == "inputs":
        inputs(args)
    else:
        manifest(args)


if __name__ == "__main__":
    main()
