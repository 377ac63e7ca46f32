#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# targets that the flow's settings must keep
LEVELS = {
    "csp_bank": {
        "utilisation": 52.0,
        "chains": 8,
        "edges": [("req_data*", "north"), ("rsp_data*", "north"), ("*", "north")],
        "orientations": {"g_data[[]0[]]*": "MY", "g_data[[]1[]]*": "R0", "g_data[[]2[]]*": "MY", "g_data[[]3[]]*": "R0"},
    },
    "csp_tracker": {
        "utilisation": 54.0,
        "chains": 8,
        # each line bus whole on the edge that faces its other end at the top
        "edges": [("ins_data_south*", "south"), ("fill_*", "north"), ("go_*", "north"), ("up_*", "north"),
                  ("snp_*", "north"), ("ins_*", "north"), ("pf_alloc_*", "north"), ("*", "south")],
        "orientations": {"*": "MY"},
    },
    # the top's floorplan is judged elsewhere, and only its own chains here
    "csp_top": {
        "chains": 8,
    },
}
LEGAL_ORIENTATIONS = {"R0", "MX", "MY", "R180"}
# At global placement a partition leaves room for the cells that repair, the clock tree and hold repair
# add, about 9 points in the routed tracker (csp_tracker-route-1), and is not sized absurdly low.
GROWTH_ROOM = 8.0
UTILISATION_FLOOR = 25.0
CHAIN_BALANCE = 1.10


def settings(level):
    found = {}
    for name in ("flow/common/setup.mk", f"flow/{level}/config.mk"):
        for line in (ROOT / name).read_text().splitlines():
            match = re.match(r"export (\w+) = (.*)", line)
            if match:
                found[match.group(1)] = match.group(2).strip()
    return found


# instance names as written in the RTL, without the netlist's escapes
def plain(name):
    return name.replace("\\", "")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def edge_of(block, box):
    die = block.getDieArea()
    sides = []
    if box.yMax() >= die.yMax():
        sides.append("north")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.xMin() <= die.xMin():
        sides.append("west")
    return sides


# a test case names macro turns, chain cuts and flow settings to apply before the checks
def apply_case(block, case):
    edits = json.loads(Path(case).read_text())
    for pattern, orientation in edits.get("orient", {}).items():
        for inst in block.getInsts():
            if fnmatch.fnmatchcase(plain(inst.getName()), pattern):
                status = inst.getPlacementStatus()
                inst.setPlacementStatus("PLACED")
                inst.setOrient(orientation)
                inst.setPlacementStatus(status)
    for port, flops in edits.get("cut_chain", {}).items():
        net = block.findBTerm(port).getNet()
        for _ in range(flops):
            scan_inputs, _ = next_links(net)
            net = scan_inputs[0][0].getInst().findITerm("QN").getNet()
        scan_inputs, _ = next_links(net)
        scan_inputs[0][0].disconnect()
    return edits.get("settings", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--case", help="edits applied in memory before the checks")
    parser.add_argument("--only", choices=["scan"], help="the scan chains alone")
    options = parser.parse_args()
    target = LEVELS[options.level]
    if "utilisation" not in target and not options.only:
        parser.error(f"{options.level} has only the scan check here (--only scan)")

    db = odb.dbDatabase.create()
    odb.read_db(db, options.odb)
    block = db.getChip().getBlock()
    flow = settings(options.level)
    if options.case:
        flow |= apply_case(block, options.case)
    limits = tomllib.loads((ROOT / f"signoff/{options.level}.limits.toml").read_text())
    failures = []
    if not options.only:
        check_floorplan(block, target, flow, limits, failures, options.level)
    check_scan(block, target, int(flow.get("SCAN_FIRST_CHAIN", 0)), failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{options.level}: {'FAIL' if failures else 'PASS'}, {len(failures)} faults")
    sys.exit(1 if failures else 0)


def check_floorplan(block, target, flow, limits, failures, level):
    # utilisation over the core less its macros
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    macro_area = 0.0
    cell_area = 0.0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros.append(inst)
            macro_area += area
        elif master.getType() not in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP"):
            cell_area += area
    utilisation = 100.0 * cell_area / (core_area - macro_area)
    print(f"utilisation {utilisation:.1f}% against {target['utilisation']:.0f}%")
    if not UTILISATION_FLOOR <= utilisation <= target["utilisation"] - GROWTH_ROOM:
        failures.append(f"utilisation {utilisation:.1f}% outside {UTILISATION_FLOOR:.0f}% to "
                        f"{target['utilisation'] - GROWTH_ROOM:.0f}%")

    # macros: placement, orientation and keep-outs
    halo_x = float(flow["MACRO_ROWS_HALO_X"])
    halo_y = float(flow["MACRO_ROWS_HALO_Y"])
    keepouts = []
    for inst in macros:
        orientation = inst.getOrient()
        if not inst.isFixed():
            failures.append(f"macro {inst.getName()} is not fixed")
        if orientation not in LEGAL_ORIENTATIONS:
            failures.append(f"macro {inst.getName()} in {orientation}, which turns its pin edge")
        for pattern, wanted in target["orientations"].items():
            if fnmatch.fnmatchcase(plain(inst.getName()), pattern) and orientation != wanted:
                failures.append(f"macro {inst.getName()} in {orientation}, its pins face the channel only in {wanted}")
        box = inst.getBBox()
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            failures.append(f"macro {inst.getName()} leaves the core")
        dbu = block.getDbUnitsPerMicron()
        keepouts.append((inst.getName(), box.xMin() - halo_x * dbu, box.yMin() - halo_y * dbu,
                         box.xMax() + halo_x * dbu, box.yMax() + halo_y * dbu))
    # rows stop at every keep-out, so that legalisation keeps cells out of them
    rows_inside = 0
    for row in block.getRows():
        box = row.getBBox()
        for name, left, bottom, right, top in keepouts:
            if box.xMin() < right and left < box.xMax() and box.yMin() < top and bottom < box.yMax():
                rows_inside += 1
                break
    print(f"{len(macros)} macros, {rows_inside} rows inside their keep-outs")
    if rows_inside:
        failures.append(f"{rows_inside} rows inside macro keep-outs")

    # pins: edges and layers
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"].get("top_supply_layer", top_layer)
    if flow["MAX_ROUTING_LAYER"] != top_layer:
        failures.append(f"MAX_ROUTING_LAYER {flow['MAX_ROUTING_LAYER']} against the specification's {top_layer}")
    allowed = set(layers[: layers.index(top_layer) + 1])
    for bterm in block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if supply:
                    if layer != top_supply:
                        failures.append(f"supply pin {name} on {layer}, not {top_supply}")
                    continue
                if layer not in allowed:
                    failures.append(f"pin {name} on {layer}, above {top_layer}")
                sides = edge_of(block, box)
                wanted = half_edge(target, name) or next(edge for pattern, edge in target["edges"]
                                                         if fnmatch.fnmatchcase(name, pattern))
                if not set(sides) & set(wanted.split()):
                    failures.append(f"pin {name} on {' '.join(sides) or 'no edge'}, not {wanted}")
        if not supply and not bterm.getBPins():
            failures.append(f"pin {name} is not placed")
    if level == "csp_bank":
        check_bank_slices(block, failures)

    # every supply pin on a net that the top can feed
    floating = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                floating += 1
    if floating:
        failures.append(f"{floating} supply pins of cells or macros on no net")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") and not any(b.getBPins() for b in net.getBTerms()):
            failures.append(f"supply net {net.getName()} has no block pin")

    # wires of the supply grid
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getName() not in allowed | {top_supply}:
                    failures.append(f"supply wire of {net.getName()} on {layer.getName()}")
                    break


# the edge of a line bus bit that the level places by half, or None
def half_edge(target, name):
    halves = target.get("halves")
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if not halves or not match or match.group(1) not in halves["buses"]:
        return None
    return halves["high"] if int(match.group(2)) >= 256 else halves["low"]


# each half of the line stands above its own channel
def check_bank_slices(block, failures):
    data = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
                  key=lambda inst: inst.getBBox().xMin())
    if len(data) != 4:
        failures.append(f"{len(data)} data macros")
        return
    channels = [(data[0].getBBox().xMax(), data[1].getBBox().xMin()), (data[2].getBBox().xMax(), data[3].getBBox().xMin())]
    spread = 30 * block.getDbUnitsPerMicron()
    for bterm in block.getBTerms():
        match = re.match(r"(req|rsp)_data\[(\d+)\]", bterm.getName())
        if not match:
            continue
        left, right = channels[int(match.group(2)) // 256]
        for pin in bterm.getBPins():
            box = pin.getBBox()
            if not (left - spread <= box.xMin() and box.xMax() <= right + spread):
                failures.append(f"pin {bterm.getName()} is not above its channel")


def indexed_ports(block, pattern, first, count):
    ports = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(pattern + r"\[(\d+)\]", bterm.getName())
        if match and first <= int(match.group(1)) < first + count:
            ports[int(match.group(1))] = bterm
    return ports


def is_buffer(inst):
    directions = [mterm.getIoType() for mterm in inst.getMaster().getMTerms() if mterm.getSigType() == "SIGNAL"]
    return not inst.getMaster().isBlock() and sorted(directions) == ["INPUT", "OUTPUT"]


def is_inverter(inst):
    return inst.getMaster().getName().startswith(("INV", "CKINV"))


def is_flop(inst):
    return inst.getMaster().getName().startswith(("DFF", "SDF"))


def is_synchroniser(inst):
    return inst.getMaster().getName().startswith("DFFASR")


# scan inputs and output ports that a net reaches through buffers and inverters, each with its inversion
def next_links(net):
    scan_inputs = []
    ports = []
    pending = [(net, 0)]
    while pending:
        net, inverted = pending.pop()
        ports += [(bterm.getName(), inverted) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and is_flop(inst):
                scan_inputs.append((iterm, inverted))
            elif is_buffer(inst):
                output = next(o for o in inst.getITerms() if o.isOutputSignal())
                if output.getNet() is not None:
                    pending.append((output.getNet(), inverted ^ is_inverter(inst)))
    return scan_inputs, ports


# the port that drives a pin through buffers
def source_port(iterm):
    net = iterm.getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None or not is_buffer(driver.getInst()):
            return None
        net = driver.getInst().getFirstInput().getNet()
    return None


# chains run from each scan input through every flop but the synchronisers to the scan output of the same index
def check_scan(block, target, first, failures):
    count = target["chains"]
    inputs = indexed_ports(block, "scan_in", first, count)
    outputs = indexed_ports(block, "scan_out", first, count)
    print(f"scan ports {len(inputs)} in, {len(outputs)} out from index {first}, {count} chains planned")
    if len(inputs) != count or len(outputs) != count:
        failures.append(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs for {count} chains")

    flops = [inst for inst in block.getInsts() if is_flop(inst) and not is_synchroniser(inst)]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    # links
    chained = {}
    lengths = {}
    for index, bterm in sorted(inputs.items()):
        net = bterm.getNet()
        length = 0
        inverted = 0
        while net is not None:
            scan_inputs, ports = next_links(net)
            if len(scan_inputs) > 1:
                failures.append(f"chain {index} forks after {length} flops")
                break
            if not scan_inputs:
                wanted = [polarity for name, polarity in ports if name == f"scan_out[{index}]"]
                if not wanted:
                    failures.append(f"chain {index} ends after {length} flops short of scan_out[{index}]")
                    length = None
                else:
                    inverted ^= wanted[0]
                break
            iterm, polarity = scan_inputs[0]
            inst = iterm.getInst()
            if inst.getName() in chained:
                failures.append(f"chain {index} meets chain {chained[inst.getName()]} at {inst.getName()}")
                length = None
                break
            chained[inst.getName()] = index
            length += 1
            inverted ^= polarity ^ 1
            net = inst.findITerm("QN").getNet()
        if length is not None:
            lengths[index] = length
            print(f"chain {index}: {length} flops, {'inverting' if inverted else 'not inverting'}")

    missing = [inst.getName() for inst in flops if inst.getName() not in chained]
    if missing:
        failures.append(f"{len(missing)} flops on no chain, such as {missing[0]}")
    if len(lengths) == count and min(lengths.values()) * CHAIN_BALANCE < max(lengths.values()):
        failures.append(f"chains of {min(lengths.values())} to {max(lengths.values())} flops, "
                        f"more than {CHAIN_BALANCE - 1:.0%} apart")

    # shift enable and clock gates
    enables = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDF")
               and source_port(inst.findITerm("SE")) != "scan_en"]
    if enables:
        failures.append(f"{len(enables)} scan flops without scan_en, such as {enables[0]}")
    gates = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")
             and source_port(inst.findITerm("SE")) != "scan_mode"]
    if gates:
        failures.append(f"{len(gates)} clock gates without scan_mode, such as {gates[0]}")


main()
