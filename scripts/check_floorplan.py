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
        "edges": [("ins_data*", "north east"), ("fill_*", "north"), ("go_*", "north"), ("up_*", "north"),
                  ("snp_valid", "north"), ("snp_addr*", "north"), ("snp_slot*", "north"), ("snp_op*", "north"),
                  ("snp_res_*", "north"), ("*", "south")],
        "orientations": {"*": "MY"},
    },
}
LEGAL_ORIENTATIONS = {"R0", "MX", "MY", "R180"}
UTILISATION_HEADROOM = 8.0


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


# a test case names macro turns and flow settings to apply before the checks
def apply_case(block, case):
    edits = json.loads(Path(case).read_text())
    for pattern, orientation in edits.get("orient", {}).items():
        for inst in block.getInsts():
            if fnmatch.fnmatchcase(plain(inst.getName()), pattern):
                status = inst.getPlacementStatus()
                inst.setPlacementStatus("PLACED")
                inst.setOrient(orientation)
                inst.setPlacementStatus(status)
    return edits.get("settings", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", required=True)
    parser.add_argument("--case", help="edits applied in memory before the checks")
    options = parser.parse_args()
    target = LEVELS[options.level]

    db = odb.dbDatabase.create()
    odb.read_db(db, options.odb)
    block = db.getChip().getBlock()
    flow = settings(options.level)
    if options.case:
        flow |= apply_case(block, options.case)
    limits = tomllib.loads((ROOT / f"signoff/{options.level}.limits.toml").read_text())
    failures = []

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
    if not target["utilisation"] - 2.0 <= utilisation <= target["utilisation"] + UTILISATION_HEADROOM:
        failures.append(f"utilisation {utilisation:.1f}% outside {target['utilisation']:.0f}% to "
                        f"{target['utilisation'] + UTILISATION_HEADROOM:.0f}%")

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
                wanted = next(edge for pattern, edge in target["edges"] if fnmatch.fnmatchcase(name, pattern))
                if not set(sides) & set(wanted.split()):
                    failures.append(f"pin {name} on {' '.join(sides) or 'no edge'}, not {wanted}")
        if not supply and not bterm.getBPins():
            failures.append(f"pin {name} is not placed")
    if options.level == "csp_bank":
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

    # scan chains
    inputs = [b for b in block.getBTerms() if fnmatch.fnmatchcase(b.getName(), "scan_in*")]
    outputs = [b for b in block.getBTerms() if fnmatch.fnmatchcase(b.getName(), "scan_out*")]
    print(f"scan ports {len(inputs)} in, {len(outputs)} out, {target['chains']} chains planned")
    if len(inputs) != target["chains"] or len(outputs) != target["chains"]:
        failures.append(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs for {target['chains']} chains")
    check_chains(block, inputs, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{options.level}: {'FAIL' if failures else 'PASS'}, {len(failures)} faults")
    sys.exit(1 if failures else 0)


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


# chains run from each scan input through scan flops to its scan output
def check_chains(block, inputs, failures):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    if not scan_flops:
        print("chains not stitched yet: no scan flops")
        return
    for bterm in inputs:
        net = bterm.getNet()
        length = 0
        seen = set()
        while net is not None:
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            scan_loads = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
            if not scan_loads:
                break
            inst = scan_loads[0].getInst()
            if inst.getName() in seen:
                failures.append(f"chain from {bterm.getName()} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            length += 1
            output = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())
            net = output.getNet()
        ends = [b.getName() for b in (net.getBTerms() if net else [])]
        if not any(name.startswith("scan_out") for name in ends):
            failures.append(f"chain from {bterm.getName()} ends after {length} flops short of a scan output")
        print(f"chain {bterm.getName()}: {length} flops")


main()
