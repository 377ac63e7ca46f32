#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

import odb

# the specification's limit on a functional ECO
CHANGED_CELLS = 200

# fill and decap cells are placed again around new cells, so they are counted apart
FILL = {"CORE_SPACER"}

SHOWN = 10


class Unreadable(Exception):
    pass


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


# a test case edits the loaded ECO database: moves cells and puts pins on other nets
def apply_case(db, block, case):
    edits = json.loads(Path(case).read_text())
    dbu = block.getDbUnitsPerMicron()
    if "move" in edits:
        move = edits["move"]
        cells = sorted((inst for inst in block.getInsts() if is_logic(inst)), key=lambda inst: inst.getName())
        if len(cells) < move["count"]:
            raise Unreadable(f"{case} moves {move['count']} cells, and {block.getName()} has {len(cells)}")
        for inst in cells[:move["count"]]:
            x, y = inst.getLocation()
            status = inst.getPlacementStatus()
            inst.setPlacementStatus("PLACED")
            inst.setLocation(x + round(move["dx"] * dbu), y + round(move["dy"] * dbu))
            inst.setPlacementStatus(status)
    for pin, net_name in edits.get("reconnect", {}).items():
        inst_name, _, term_name = pin.rpartition("/")
        inst = block.findInst(inst_name)
        iterm = inst.findITerm(term_name) if inst else None
        net = block.findNet(net_name)
        if iterm is None or net is None:
            raise Unreadable(f"{case} puts {pin} on {net_name}, which {block.getName()} lacks")
        iterm.disconnect()
        iterm.connect(net)


def is_logic(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in FILL and master.getType() != "CORE_WELLTAP"


def is_fill(inst):
    return inst.getMaster().getType() in FILL


def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), is_fill(inst))
            for inst in block.getInsts()}


# each routed net's wire, as a hash of its encoding
def wiring(block):
    wires = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            wires[net.getName()] = hash(tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.count())))
    return wires


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def is_register(iterm):
    master = iterm.getInst().getMaster()
    return iterm.getMTerm().getName() == "CLK" and master.getName().startswith(("SDF", "DFF"))


# A clock net is one that the tree builder marked, or one reached from such a net through a buffer,
# an inverter or a clock gate's output, so that a clock net added as a plain signal is still seen.
def clock_nets(block):
    pending = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    nets = {}
    while pending:
        net = pending.pop()
        if net.getName() in nets:
            continue
        driver = None
        sinks = set()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = pin_name(iterm)
            else:
                sinks.add(pin_name(iterm))
                for output in passed_outputs(iterm):
                    if output.getNet() is not None:
                        pending.append(output.getNet())
        if driver is None and net.getBTerms():
            driver = "port " + net.getBTerms()[0].getName()
        nets[net.getName()] = (driver, sinks, {pin_name(iterm) for iterm in net.getITerms() if is_register(iterm)})
    return nets


def passed_outputs(iterm):
    inst = iterm.getInst()
    master = inst.getMaster()
    if master.isBlock() or iterm.getMTerm().getName() in ("SE", "ENA", "SI", "D"):
        return []
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    gate = inst.findITerm("GCLK")
    if gate is not None and iterm.getMTerm().getName() == "CLK":
        return [gate]
    if len(inputs) == 1 and len(outputs) == 1:
        return outputs
    return []


def compare_clocks(base_block, eco_block, base_cells, eco_cells):
    base = clock_nets(base_block)
    eco = clock_nets(eco_block)
    changes = []
    joins = []
    for name in sorted(base.keys() - eco.keys()):
        changes.append(f"clock net {name} is gone")
    for name in sorted(eco.keys() - base.keys()):
        changes.append(f"clock net {name} is new, driven by {eco[name][0]}")
    for name in sorted(base.keys() & eco.keys()):
        base_driver, base_sinks, base_registers = base[name]
        eco_driver, eco_sinks, _ = eco[name]
        if base_driver != eco_driver:
            changes.append(f"clock net {name} is driven by {eco_driver}, was {base_driver}")
        for pin in sorted(base_sinks - eco_sinks):
            changes.append(f"clock net {name} lost {pin}")
        for pin in sorted(eco_sinks - base_sinks):
            inst_name = pin.rpartition("/")[0]
            iterm = eco_block.findInst(inst_name).findITerm(pin.rpartition("/")[2])
            if inst_name not in base_cells and is_register(iterm) and base_registers:
                joins.append(f"{pin} joins {name}")
            else:
                changes.append(f"clock net {name} gained {pin}")

    # clock buffers and gates stay where they were
    tree = {driver.rpartition("/")[0] for driver, _, _ in base.values() if driver and not driver.startswith("port ")}
    for inst_name in sorted(tree):
        if inst_name in eco_cells and base_cells[inst_name][:3] != eco_cells[inst_name][:3]:
            changes.append(f"clock cell {inst_name} was moved or resized")
    return len(base), len(eco), changes, joins


def show(label, names):
    if names:
        listed = ", ".join(names[:SHOWN])
        more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
        print(f"  {label}: {listed}{more}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="the routed database that the ECO started from")
    parser.add_argument("--eco", required=True, help="the ECO's database")
    parser.add_argument("--case", help="edits applied in memory to the ECO database before the comparison")
    options = parser.parse_args()

    try:
        base_db, base_block = load(options.base, options.level)
        eco_db, eco_block = load(options.eco, options.level)
        if options.case:
            apply_case(eco_db, eco_block, options.case)
    except Unreadable as error:
        print(f"{options.level} ECO disturbance: FAIL, {error}")
        sys.exit(2)

    base_cells = cells(base_block)
    eco_cells = cells(eco_block)
    added = sorted(name for name in eco_cells.keys() - base_cells.keys() if not eco_cells[name][3])
    removed = sorted(name for name in base_cells.keys() - eco_cells.keys() if not base_cells[name][3])
    common = sorted(base_cells.keys() & eco_cells.keys())
    moved = [name for name in common if not base_cells[name][3]
             and base_cells[name][1:3] != eco_cells[name][1:3]]
    resized = [name for name in common if not base_cells[name][3] and name not in moved
               and base_cells[name][0] != eco_cells[name][0]]
    fill_added = sum(1 for name in eco_cells.keys() - base_cells.keys() if eco_cells[name][3])
    fill_removed = sum(1 for name in base_cells.keys() - eco_cells.keys() if base_cells[name][3])
    fill_moved = sum(1 for name in common if base_cells[name][3] and base_cells[name][1:3] != eco_cells[name][1:3])

    print(f"{options.level} ECO disturbance of {options.eco} against {options.base}"
          f"{' with ' + options.case if options.case else ''}")
    print(f"  cells added {len(added)}, moved {len(moved)}, resized in place {len(resized)}, removed {len(removed)}")
    print(f"  fill and decap cells added {fill_added}, removed {fill_removed}, moved {fill_moved}, not counted")
    show("added", added)
    show("moved", moved)
    show("resized", resized)
    show("removed", removed)

    # A resized cell takes another footprint in the same place, so it counts as a cell added.
    changed = len(added) + len(moved) + len(resized)
    cells_passed = changed <= CHANGED_CELLS
    print(f"{options.level} cells added or moved {changed} against at most {CHANGED_CELLS}: "
          f"{'PASS' if cells_passed else 'FAIL'}")

    base_wires = wiring(base_block)
    eco_wires = wiring(eco_block)
    rerouted = sorted(name for name, wire in eco_wires.items() if base_wires.get(name) != wire)
    print(f"  nets routed anew {len(rerouted)}, not counted")

    base_count, eco_count, changes, joins = compare_clocks(base_block, eco_block, base_cells, eco_cells)
    print(f"  clock nets {base_count} in the base, {eco_count} in the ECO, {len(joins)} new flops on existing leaf nets")
    show("clock nets routed anew", [name for name in rerouted if eco_block.findNet(name).getSigType() == "CLOCK"])
    for line in joins:
        print(f"  {line}")
    for line in changes:
        print(f"  {line}")
    clock_passed = not changes
    print(f"{options.level} clock tree changes beyond new flops on its leaf nets {len(changes)}: "
          f"{'PASS' if clock_passed else 'FAIL'}")
    sys.exit(0 if cells_passed and clock_passed else 1)


main()
