#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# the specification's layout limits
# Utilisation is counted over the placeable core, the core less the macros and their keep-out halos,
# and the final layout must reach its target and stay within a point and a half above it.
UTILISATION = {"csp_bank": 52.0, "csp_tracker": 54.0}
UTILISATION_BAND = 1.5
HALO_X = 2.16
HALO_Y = 1.08
PLAIN_CHANNEL = 12.0
SLVT_SHARE = 35.0
PARTITIONS = ("csp_bank", "csp_tracker")

# Open areas of the top that hold its own cells: strips along the core edges, and the spine between the
# bank row and the tracker. Every other gap at the top is a plain channel.
STRIP_EDGES = {"west", "north", "south", "east"}
OPEN_PAIRS = {frozenset((f"u_bank{index}", "u_tracker")) for index in range(4)}

# fill, decap and tap cells, by their LEF class
FILL = {"CORE_SPACER"}
TAP = {"CORE_WELLTAP"}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def load(path, level):
    if not Path(path).is_file():
        raise Unreadable(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{path} holds no block")
    block = chip.getBlock()
    if block.getName() != level:
        raise Unreadable(f"{path} holds {block.getName()}, not {level}")
    return db, block


# a test case edits the loaded design: moves instances, swaps cells to SLVT and adds cells
def apply_case(db, block, case):
    edits = json.loads(Path(case).read_text())
    dbu = block.getDbUnitsPerMicron()
    for name, (dx, dy) in edits.get("move", {}).items():
        inst = block.findInst(name)
        if inst is None:
            raise Unreadable(f"{case} moves {name}, which {block.getName()} lacks")
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + round(dx * dbu), y + round(dy * dbu))
        inst.setPlacementStatus(status)
    if "slvt_share" in edits:
        cells = sorted((inst for inst in block.getInsts() if counted(inst) and not is_slvt(inst)),
                       key=lambda inst: inst.getName())
        wanted = round(edits["slvt_share"] * len(cells))
        for inst in cells:
            if wanted == 0:
                break
            twin = db.findMaster(re.sub(r"_[A-Z]+$", "_SL", inst.getMaster().getName()))
            if twin is not None:
                inst.swapMaster(twin)
                wanted -= 1
    if "slvt_registers" in edits:
        flops = sorted((inst for inst in block.getInsts() if counted(inst) and inst.getMaster().isSequential()
                        and not is_slvt(inst)), key=lambda inst: inst.getName())
        for inst in flops[:edits["slvt_registers"]]:
            twin = db.findMaster(re.sub(r"_[A-Z]+$", "_SL", inst.getMaster().getName()))
            if twin is None:
                raise Unreadable(f"{inst.getMaster().getName()} has no SLVT twin")
            inst.swapMaster(twin)
    if "remove_share" in edits:
        cells = sorted((inst for inst in block.getInsts() if counted(inst)), key=lambda inst: inst.getName())
        for inst in cells[:round(edits["remove_share"] * len(cells))]:
            odb.dbInst.destroy(inst)
    for master_name, count in edits.get("add", {}).items():
        master = db.findMaster(master_name)
        if master is None:
            raise Unreadable(f"{case} adds {master_name}, which no library holds")
        core = block.getCoreArea()
        for index in range(count):
            inst = odb.dbInst.create(block, master, f"case_added_{index}")
            inst.setLocation(core.xMin(), core.yMin())
            inst.setPlacementStatus("PLACED")


def counted(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in FILL | TAP


def is_slvt(inst):
    return inst.getMaster().getName().endswith("_SL")


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


# macros with their halos, clipped to the core
# A wider halo counts only to HALO_X beside a vertical edge and HALO_Y beside a horizontal one.
def blocked_area(block):
    core = block.getCoreArea()
    left, bottom = microns(block, core.xMin()), microns(block, core.yMin())
    right, top = microns(block, core.xMax()), microns(block, core.yMax())
    boxes = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        boxes.append((max(left, microns(block, box.xMin()) - HALO_X),
                      max(bottom, microns(block, box.yMin()) - HALO_Y),
                      min(right, microns(block, box.xMax()) + HALO_X),
                      min(top, microns(block, box.yMax()) + HALO_Y)))
    return union_area([box for box in boxes if box[0] < box[2] and box[1] < box[3]])


def check_utilisation(level, block):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = 0.0
    tap_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        elif master.getType() in TAP:
            tap_area += area(block, master)
        elif master.getType() not in FILL:
            cell_area += area(block, master)
    blocked = blocked_area(block)
    free = core_area - blocked
    utilisation = 100.0 * cell_area / free
    with_taps = 100.0 * (cell_area + tap_area) / free
    low = UTILISATION[level]
    high = low + UTILISATION_BAND
    passed = low <= utilisation <= high
    verdict = "PASS" if passed else "FAIL, " + ("below" if utilisation < low else "above") + " the band"
    print(f"{level} utilisation {utilisation:.1f}% against {low:.1f}% to {high:.1f}% "
          f"({with_taps:.1f}% with taps; {cell_area:.0f} of {free:.0f} um2 placeable, "
          f"{blocked:.0f} um2 of macros and halos): {verdict}")
    return passed


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def inside(box, left, bottom, right, top):
    return box.xMin() < right and left < box.xMax() and box.yMin() < top and bottom < box.yMax()


# the gap between two partitions that face each other with nothing between them, or None
def facing_gap(first, second, others):
    across_y = overlap(first.yMin(), first.yMax(), second.yMin(), second.yMax())
    across_x = overlap(first.xMin(), first.xMax(), second.xMin(), second.xMax())
    if across_x > 0 and across_y > 0:
        return -min(across_x, across_y)
    if across_y > 0:
        left, right = sorted((first, second), key=lambda box: box.xMin())
        region = (left.xMax(), max(left.yMin(), right.yMin()), right.xMin(), min(left.yMax(), right.yMax()))
        gap = right.xMin() - left.xMax()
    elif across_x > 0:
        low, high = sorted((first, second), key=lambda box: box.yMin())
        region = (max(low.xMin(), high.xMin()), low.yMax(), min(low.xMax(), high.xMax()), high.yMin())
        gap = high.yMin() - low.yMax()
    else:
        return None
    if any(inside(box, *region) for box in others):
        return None
    return gap


# the gap from a partition to a core edge when no other partition stands between them
def edge_gaps(box, others, core):
    sides = {
        "west": (box.xMin() - core.xMin(), lambda other: other.xMax() <= box.xMin(), "y"),
        "east": (core.xMax() - box.xMax(), lambda other: other.xMin() >= box.xMax(), "y"),
        "south": (box.yMin() - core.yMin(), lambda other: other.yMax() <= box.yMin(), "x"),
        "north": (core.yMax() - box.yMax(), lambda other: other.yMin() >= box.yMax(), "x"),
    }
    for side, (gap, beyond, axis) in sides.items():
        projected = [other for other in others if beyond(other) and (
            overlap(box.yMin(), box.yMax(), other.yMin(), other.yMax()) > 0 if axis == "y"
            else overlap(box.xMin(), box.xMax(), other.xMin(), other.xMax()) > 0)]
        if not projected:
            yield side, gap


def check_channels(level, block):
    partitions = {plain(inst.getName()): inst.getBBox() for inst in block.getInsts()
                  if inst.getMaster().isBlock() and inst.getMaster().getName() in PARTITIONS}
    if not partitions:
        raise Unreadable(f"{level} holds no partition instance")
    core = block.getCoreArea()
    plain_gaps = []
    overlaps = []
    names = sorted(partitions)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            others = [box for name, box in partitions.items() if name not in (first, second)]
            gap = facing_gap(partitions[first], partitions[second], others)
            if gap is None:
                continue
            width = microns(block, gap)
            if gap < 0:
                overlaps.append(f"{first} overlaps {second}")
            elif frozenset((first, second)) in OPEN_PAIRS:
                print(f"  {first} to {second}: {width:.3f} um, open region")
            else:
                print(f"  {first} to {second}: {width:.3f} um")
                plain_gaps.append((width, f"{first} to {second}"))
    for name in names:
        others = [box for other, box in partitions.items() if other != name]
        for side, gap in edge_gaps(partitions[name], others, core):
            width = microns(block, gap)
            if side in STRIP_EDGES:
                print(f"  {name} to the {side} core edge: {width:.3f} um, strip")
            elif gap < 0:
                print(f"  {name} to the {side} core edge: stands {-width:.3f} um past it")
            else:
                print(f"  {name} to the {side} core edge: {width:.3f} um")
                plain_gaps.append((width, f"{name} to the {side} core edge"))
    for fault in overlaps:
        print(f"  {fault}")
    if not plain_gaps:
        raise Unreadable(f"{level} has no plain channel to measure")
    width, where = max(plain_gaps)
    passed = width <= PLAIN_CHANNEL and not overlaps
    print(f"{level} widest plain channel {width:.3f} um ({where}) against at most {PLAIN_CHANNEL:.0f} um"
          f"{', with overlapping partitions' if overlaps else ''}: {'PASS' if passed else 'FAIL'}")
    return passed


def slvt_count(block):
    cells = [inst for inst in block.getInsts() if counted(inst)]
    return sum(1 for inst in cells if is_slvt(inst)), len(cells)


def slvt_line(label, slvt, cells):
    share = 100.0 * slvt / cells
    passed = share <= SLVT_SHARE
    print(f"{label} SLVT {share:.1f}% ({slvt} of {cells} cells) against at most {SLVT_SHARE:.0f}%: "
          f"{'PASS' if passed else 'FAIL'}")
    return passed


# Flops, clock gates and the buffers that drive clock nets stay RVT or LVT.
def clock_cell(inst):
    master = inst.getMaster()
    if master.isSequential() or master.getName().startswith("ICG"):
        return True
    return any(iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
               for iterm in inst.getITerms())


def check_clock_cells(level, block):
    found = sorted(inst.getName() for inst in block.getInsts() if counted(inst) and is_slvt(inst) and clock_cell(inst))
    for name in found[:10]:
        print(f"  SLVT register or clock cell {name}")
    print(f"{level} SLVT registers and clock cells: {len(found)}: {'PASS' if not found else 'FAIL'}")
    return not found


# the top counted flat takes each partition's cells once per instance
def check_slvt(level, block, partition_dbs):
    slvt, cells = slvt_count(block)
    passed = slvt_line(level, slvt, cells) and check_clock_cells(level, block)
    instances = [inst.getMaster().getName() for inst in block.getInsts()
                 if inst.getMaster().isBlock() and inst.getMaster().getName() in PARTITIONS]
    if not instances:
        return passed
    counts = {}
    for name in sorted(set(instances)):
        if name not in partition_dbs:
            raise Unreadable(f"{level} holds {name} and no database of it was given (--partition)")
        partition = load(partition_dbs[name], name)[1]
        counts[name] = slvt_count(partition)
        # an abstract of another outline means the top was built from another run of the partition
        die = partition.getDieArea()
        master = block.getDb().findMaster(name)
        if (master.getWidth(), master.getHeight()) != (die.dx(), die.dy()):
            print(f"  {name} is {microns(block, master.getWidth()):.3f} x {microns(block, master.getHeight()):.3f} um "
                  f"at the top and {microns(partition, die.dx()):.3f} x {microns(partition, die.dy()):.3f} um in its database")
    flat_slvt = slvt + sum(counts[name][0] for name in instances)
    flat_cells = cells + sum(counts[name][1] for name in instances)
    return slvt_line(f"{level} flat", flat_slvt, flat_cells) and passed


# sourced files are read too, since a limit may come from any of them
def sdc_commands(path, seen=None):
    seen = seen or set()
    path = Path(os.path.expandvars(str(path)))
    if path in seen:
        return []
    seen.add(path)
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"can't read {path}: {error.strerror}")
    commands = []
    for line in re.sub(r"\\\n", " ", text).splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "source" and len(words) == 2:
            commands += sdc_commands(words[1], seen)
        else:
            commands.append(line)
    return commands


# the tightest max transition that reaches clock pins, in the SDC's time unit, or None
def clock_transition_limit(sdc):
    limits = []
    for command in sdc_commands(sdc):
        if "set_max_transition" not in command:
            continue
        words = command.split("set_max_transition", 1)[1].split()
        if "-data_path" in words and "-clock_path" not in words:
            continue
        values = [word for word in words if not word.startswith("-")]
        try:
            limits.append(float(values[0]))
        except (IndexError, ValueError):
            raise Unreadable(f"can't read the limit of: {command}")
    return min(limits) if limits else None


def flow_variable(level, name):
    result = subprocess.run(
        ["make", "--no-print-directory", "-s", "-f", str(FLOW_HOME / "Makefile"), f"FLOW_HOME={FLOW_HOME}",
         f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk", f"PROJECT_DIR={ROOT}", f"WORK_HOME={ROOT}/build/{level}",
         f"print-{name}"], capture_output=True, text=True, cwd=ROOT)
    match = re.search(rf"^{name}: (.*)$", result.stdout, re.M)
    if result.returncode or not match:
        raise Unreadable(f"can't read {name} of {level} from the flow: {result.stderr.strip()}")
    return match.group(1).split()


# clock pins timed at the slow corner with placement parasitics and a propagated clock
def clock_slews(level, odb_path, sdc):
    import openroad
    tech = openroad.Tech()
    for lib in flow_variable(level, "LIB_FILES"):
        tech.readLiberty(lib)
    design = openroad.Design(tech)
    design.readDb(str(odb_path))
    os.environ.setdefault("PLATFORM_DIR", str(FLOW_HOME / "platforms/asap7"))
    design.evalTclString(f"read_sdc {sdc}")
    design.evalTclString(f"source {ROOT}/flow/common/rc.tcl")
    design.evalTclString("set_propagated_clock [all_clocks]")
    design.evalTclString("estimate_parasitics -placement")
    timing = openroad.Timing(design)
    block = design.getBlock()
    pins = [iterm for inst in block.getInsts() for iterm in inst.getITerms()
            if iterm.isInputSignal() and design.isInClock(iterm)]
    if not pins:
        raise Unreadable(f"{level} has no clock pins")
    worst = max(pins, key=lambda iterm: timing.getPinSlew(iterm, timing.Max))
    return timing.getPinSlew(worst, timing.Max), worst.getName(), len(pins)


def check_clock_slew(level, odb_path, sdc):
    load(odb_path, level)
    limit = clock_transition_limit(sdc)
    if limit is None:
        print(f"{level} clock-pin slew: {Path(sdc).name} sets no max transition on clock pins, not applicable: PASS")
        return True
    slew, pin, count = clock_slews(level, odb_path, sdc)
    # the kit's Liberty and the SDCs count time in picoseconds
    slew *= 1e12
    passed = slew <= limit
    print(f"{level} clock-pin slew {slew:.0f} ps at {pin} ({count} clock pins) against at most {limit:g} ps: "
          f"{'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["utilisation", "channels", "slvt", "clock-slew"])
    parser.add_argument("--level", required=True, choices=[*PARTITIONS, "csp_top"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="LEVEL=ODB",
                        help="a partition's database, for the top counted flat")
    parser.add_argument("--sdc", help="the level's SDC, flow/sdc/LEVEL.sdc unless given")
    parser.add_argument("--case", help="edits applied in memory before the check")
    options = parser.parse_args()
    if options.check == "utilisation" and options.level not in UTILISATION:
        parser.error("utilisation is judged per partition")
    if options.check == "channels" and options.level != "csp_top":
        parser.error("channels are measured at the top")
    if options.check == "clock-slew" and options.case:
        parser.error("clock-slew takes no case")
    if any("=" not in entry for entry in options.partition):
        parser.error("--partition takes LEVEL=ODB")

    try:
        if options.check == "clock-slew":
            sdc = options.sdc or ROOT / f"flow/sdc/{options.level}.sdc"
            passed = check_clock_slew(options.level, options.odb, sdc)
        else:
            db, block = load(options.odb, options.level)
            if options.case:
                apply_case(db, block, options.case)
            if options.check == "utilisation":
                passed = check_utilisation(options.level, block)
            elif options.check == "channels":
                passed = check_channels(options.level, block)
            else:
                partition_dbs = dict(entry.split("=", 1) for entry in options.partition)
                passed = check_slvt(options.level, block, partition_dbs)
    except Unreadable as error:
        print(f"{options.level} {options.check}: FAIL, {error}")
        sys.exit(2)
    sys.exit(0 if passed else 1)


main()
