#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# a horizontal cut line is crossed by the vertical layers, a vertical one by the horizontal layers
CROSSING = {"horizontal": "vertical", "vertical": "horizontal"}


class Unparsed(Exception):
    pass


# width of a packed declaration, its bounds literal or in the integer parameters of the module or package
def declared_width(range_text, parameters=None):
    width = 1
    for bounds in re.findall(r"\[([^\]]+)\]", range_text or ""):
        if ":" not in bounds:
            raise Unparsed(f"range [{bounds}] is not a packed range")
        high, low = (bound_value(bound, parameters or {}) for bound in bounds.split(":"))
        width *= abs(high - low) + 1
    return width


def bound_value(text, parameters):
    expression = re.sub(r"[A-Za-z_]\w*", lambda name: str(parameters.get(name.group(0), name.group(0))), text)
    if not re.fullmatch(r"[\d\s+\-*()]+", expression):
        raise Unparsed(f"range bound {text.strip()} is not a constant")
    return int(eval(expression))


def bit_range(range_text):
    match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]$", range_text.strip()) if range_text else None
    if not match:
        return list(range(declared_width(range_text)))
    high, low = int(match.group(1)), int(match.group(2))
    return list(range(min(high, low), max(high, low) + 1))


# synthesised netlist
# Yosys writes every partition as a black box whose ports connect to single nets, bit selects, part
# selects or concatenations of them, so a port's width is its count of bits there.
def netlist_ports(path, top, partitions):
    text = Path(path).read_text()
    body = re.search(rf"^module {top}\(.*?^endmodule", text, re.S | re.M)
    if not body:
        raise Unparsed(f"{path} holds no module {top}")
    body = body.group(0)
    widths = {}
    ports = {}
    for kind, range_text, name in re.findall(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;",
                                            body, re.M):
        widths[name] = declared_width(range_text)
        if kind != "wire":
            ports[("", name)] = bit_range(range_text)
    if not ports:
        raise Unparsed(f"{path}: {top} declares no port")
    found = set()
    pattern = rf"^\s*({'|'.join(map(re.escape, partitions))})\s+(\\\S+|\w+)\s*\((.*?)\);"
    for master, instance, connections in re.findall(pattern, body, re.S | re.M):
        instance = instance.lstrip("\\")
        found.add(master)
        for port, expression in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            bits = expression_bits(expression, widths)
            if bits == 0:
                raise Unparsed(f"{path}: {instance}/{port} is left open, so its width is unknown")
            ports[(instance, port)] = list(range(bits))
    missing = set(partitions) - found
    if missing:
        raise Unparsed(f"{path}: no instance of {', '.join(sorted(missing))}")
    return ports


def expression_bits(expression, widths):
    bits = 0
    for element in expression.strip().strip("{}").split(","):
        element = element.strip()
        if not element:
            continue
        constant = re.match(r"(\d+)'[bhdo]", element)
        part = re.match(r"(\\\S+|\w+)\s*\[(\d+):(\d+)\]$", element)
        if constant:
            bits += int(constant.group(1))
        elif part:
            bits += abs(int(part.group(2)) - int(part.group(3))) + 1
        elif re.match(r"(\\\S+|\w+)\s*\[\d+\]$", element):
            bits += 1
        elif element in widths:
            bits += widths[element]
        elif element.startswith("\\"):
            bits += 1
        else:
            raise Unparsed(f"connection element {element!r} is not a declared net")
    return bits


# RTL, where no netlist is at hand: the top's ports and the partition instances' connections, with each
# partition port's width from its own module
RTL_PORT = r"^\s*(input|output|inout)\s+logic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*,?\s*$"


def integer_parameters(text):
    return {name: int(value) for name, value in
            re.findall(r"^\s*(?:localparam|parameter)\s+int\s+(\w+)\s*=\s*(\d+)\s*[;,]", text, re.M)}


# the package's integer parameters serve every module beside it, and a module's own override them
def rtl_declarations(path):
    text = re.sub(r"//.*", "", Path(path).read_text())
    package = Path(path).parent / "csp_pkg.sv"
    parameters = integer_parameters(re.sub(r"//.*", "", package.read_text())) if package.is_file() else {}
    parameters.update(integer_parameters(text))
    ports = {}
    for kind, range_text, name in re.findall(RTL_PORT, text, re.M):
        ports[name] = range_text.strip()
    signals = {}
    for range_text, names in re.findall(r"^\s*logic\s*((?:\[[^\]]+\]\s*)*)([\w\s,]+);", text, re.M):
        for name in names.split(","):
            signals[name.strip()] = (range_text, parameters)
    return text, ports, signals, parameters


def rtl_ports(path, top, partitions):
    text, top_ports, _, _ = rtl_declarations(path)
    if not top_ports:
        raise Unparsed(f"{path} declares no port of {top}")
    for name, range_text in top_ports.items():
        if range_text and not re.fullmatch(r"\[\s*\d+\s*:\s*\d+\s*\]", range_text):
            raise Unparsed(f"{path}: port {name} has a range that is not a literal, {range_text}")
    ports = {("", name): bit_range(range_text) for name, range_text in top_ports.items()}
    found = set()
    for master in partitions:
        source = Path(path).parent / f"{master}.sv"
        if not source.is_file():
            raise Unparsed(f"no RTL {source} for partition {master}")
        _, master_ports, _, parameters = rtl_declarations(source)
        for instance, connections in re.findall(rf"^\s*{master}\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
            found.add(master)
            for port, _ in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                if port not in master_ports:
                    raise Unparsed(f"{instance}/{port} is no port of {master}")
                ports[(instance, port)] = list(range(declared_width(master_ports[port], parameters)))
    missing = set(partitions) - found
    if missing:
        raise Unparsed(f"{path}: no instance of {', '.join(sorted(missing))}")
    return ports


# plan
def load_plan(path, case):
    plan = tomllib.loads(Path(path).read_text())
    if case:
        edits = json.loads(Path(case).read_text())
        names = {bus["name"] for bus in plan["bus"]}
        for name in edits.get("remove", []) + list(edits.get("cross", {})):
            if name not in names:
                raise Unparsed(f"{case} names bus {name!r}, which the plan lacks")
        plan["bus"] = [bus for bus in plan["bus"] if bus["name"] not in edits.get("remove", [])]
        for bus in plan["bus"]:
            bus["cross"] = {**bus.get("cross", {}), **edits.get("cross", {}).get(bus["name"], {})}
            bus["cross"] = {cut: share for cut, share in bus["cross"].items() if share}
    for key in ("limit", "layers", "regions", "cut", "bus"):
        if key not in plan:
            raise Unparsed(f"{path} has no {key}")
    return plan


# Over a partition only the vertical layer counts. On M6 over the banks the router kept every line near
# the pin edge and overflowed in both two-by-two floorplans (csp_top-grt-16, csp_top-grt-17), and a
# wire there costs two M7 stubs where other lines rise, so M6 over a partition is reserve.
def offered(plan, region, direction):
    shares = plan["regions"].get(region)
    if shares is None:
        raise Unparsed(f"region {region} has no track shares")
    layers = {}
    for layer, share in shares.items():
        if layer == "partition":
            continue
        if layer not in plan["layers"]:
            raise Unparsed(f"region {region} names no layer {layer}")
        rule = plan["layers"][layer]
        if rule["direction"] != CROSSING[direction]:
            continue
        if shares.get("partition") and rule["direction"] != "vertical":
            continue
        layers[layer] = share / rule["pitch"]
    return layers


def supply(plan, direction, region, length):
    return math.floor(sum(offered(plan, region, direction).values()) * length)


# A pin edge's wires leave their pins in the first gcells beyond the edge before they climb, so each
# segment of an edge also counts its wires in the vertical tracks of the region that it faces, over
# the same span. Two edges that face one span share its front.
def segments(plan):
    found = {}
    for cut in plan["cut"]:
        if cut["direction"] not in CROSSING:
            raise Unparsed(f"cut {cut['name']} runs {cut['direction']}")
        faces = cut.get("faces")
        for segment in cut["segments"]:
            name = f"{cut['name']}.{segment['name']}"
            found[name] = {"cut": cut, "region": segment["region"], "where": segment["where"],
                           "length": segment["length"], "demand": 0.0, "buses": [], "front": None}
            if cut.get("edge") and not faces:
                raise Unparsed(f"pin edge {cut['name']} faces no region")
            if not faces:
                continue
            front = segment.get("front", f"{name}.front")
            if front in found and found[front]["region"] != faces:
                raise Unparsed(f"front {front} is shared by edges that face different regions")
            entry = found.setdefault(front, {"cut": cut, "region": faces, "where": "in front of ", "length": 0.0,
                                             "demand": 0.0, "buses": [], "front": None})
            entry["where"] += ("" if entry["length"] == 0.0 else " and ") + segment["where"]
            entry["length"] = max(entry["length"], segment["length"])
            found[name]["front"] = front
    for segment in found.values():
        segment["supply"] = supply(plan, segment["cut"]["direction"], segment["region"], segment["length"])
    return found


def port_pattern(text):
    match = re.fullmatch(r"(?:([^/]+)/)?(.+?)(?:\[(\d+):(\d+)\])?", text)
    if not match:
        raise Unparsed(f"port pattern {text!r}")
    instance, port, high, low = match.groups()
    bits = None if high is None else range(min(int(high), int(low)), max(int(high), int(low)) + 1)
    return instance or "", port, bits


def bus_widths(plan, ports, rtl_signals):
    owner = {}
    for bus in plan["bus"]:
        width = 0
        for text in bus.get("ports", []):
            instance, pattern, bits = port_pattern(text)
            matched = 0
            for (port_instance, port), port_bits in ports.items():
                if port_instance != instance or not fnmatch.fnmatchcase(port, pattern):
                    continue
                for bit in port_bits:
                    if bits is not None and bit not in bits:
                        continue
                    key = (port_instance, port, bit)
                    if key in owner:
                        where = f"{port_instance}/{port}" if port_instance else port
                        raise Unparsed(f"{where}[{bit}] is planned in both {owner[key]!r} and {bus['name']!r}")
                    owner[key] = bus["name"]
                    matched += 1
            if matched == 0:
                raise Unparsed(f"bus {bus['name']!r}: {text} matches no port of the netlist")
            width += matched
        for signal in bus.get("signals", []):
            if signal not in rtl_signals:
                raise Unparsed(f"bus {bus['name']!r}: the top's RTL declares no {signal}")
            width += declared_width(*rtl_signals[signal])
        width += bus.get("extra", 0)
        if width == 0:
            raise Unparsed(f"bus {bus['name']!r} has no width")
        bus["width"] = width
    unplanned = {}
    for (instance, port), port_bits in ports.items():
        for bit in port_bits:
            if (instance, port, bit) not in owner:
                unplanned.setdefault(f"{instance}/{port}" if instance else port, []).append(bit)
    return unplanned


def check_layers(plan, bus, found):
    faults = []
    for name in bus.get("cross", {}):
        if name not in found:
            raise Unparsed(f"bus {bus['name']!r} crosses {name}, which is no cut of the plan")
        segment = found[name]
        direction = segment["cut"]["direction"]
        layers = offered(plan, segment["region"], direction)
        if not any(layer in layers for layer in bus["layers"]):
            taken = f"only {'/'.join(layers)}" if layers else "no track"
            faults.append(f"{bus['name']} on {'/'.join(bus['layers'])} crosses {name} ({segment['where']}), "
                          f"where the count takes {taken} across it")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="synthesised top netlist")
    source.add_argument("--rtl", help="top RTL, read where no netlist is at hand")
    parser.add_argument("--case", help="edits applied to the plan before the check")
    parser.add_argument("--buses", action="store_true", help="print each bus and its crossings")
    options = parser.parse_args()

    try:
        plan = load_plan(options.plan, options.case)
        partitions = plan["partitions"]
        rtl = Path(options.rtl) if options.rtl else ROOT / "rtl" / f"{plan['top']}.sv"
        if options.netlist:
            if not Path(options.netlist).is_file():
                raise Unparsed(f"no netlist {options.netlist} (make synth-{plan['top']})")
            ports = netlist_ports(options.netlist, plan["top"], partitions)
            print(f"buses from the netlist {options.netlist}")
        else:
            ports = rtl_ports(rtl, plan["top"], partitions)
            print(f"buses from the RTL's partition instance connections, {rtl}")
        _, _, rtl_signals, _ = rtl_declarations(rtl)
        found = segments(plan)
        unplanned = bus_widths(plan, ports, rtl_signals)
        failures = []
        for bus in plan["bus"]:
            failures += check_layers(plan, bus, found)
            for name, share in bus.get("cross", {}).items():
                for target in filter(None, (name, found[name]["front"])):
                    found[target]["demand"] += share * bus["width"]
                    if bus["name"] not in found[target]["buses"]:
                        found[target]["buses"].append(bus["name"])
    except (Unparsed, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"bus plan: FAIL, unreadable input: {error}")
        sys.exit(2)

    for name, bits in sorted(unplanned.items()):
        failures.append(f"{name} ({len(bits)} bits) has no planned route")

    limit = plan["limit"]
    print(f"{'cut':<22} {'region':<44} {'supply':>7} {'demand':>7} {'share':>6}")
    for name, segment in found.items():
        demand = round(segment["demand"])
        share = demand / segment["supply"] if segment["supply"] else math.inf if demand else 0.0
        verdict = "FAIL" if share > limit else ""
        print(f"{name:<22} {segment['where']:<44} {segment['supply']:>7} {demand:>7} "
              f"{'-' if math.isinf(share) else f'{100 * share:.0f}%':>6} {verdict}".rstrip())
        if share > limit:
            failures.append(f"{name} ({segment['where']}) at {demand} of {segment['supply']} tracks, above "
                            f"{100 * limit:.0f}%, from {', '.join(segment['buses'])}")

    if options.buses:
        print()
        for bus in plan["bus"]:
            crossings = ", ".join(f"{name} {share:g}" for name, share in bus.get("cross", {}).items())
            print(f"{bus['name']}: {bus['width']} wires, {'/'.join(bus['layers'])}, {crossings or 'no cut'}")

    for failure in failures:
        print(f"FAIL {failure}")
    shares = {name: segment["demand"] / segment["supply"] if segment["supply"] else
              (math.inf if segment["demand"] else 0.0) for name, segment in found.items()}
    worst = max(shares, key=shares.get)
    level = "with no track" if math.isinf(shares[worst]) else f"at {100 * shares[worst]:.0f}%"
    print(f"bus plan: {'FAIL' if failures else 'PASS'}, {len(plan['bus'])} buses over {len(found)} cuts, "
          f"worst {worst} {level}, {len(failures)} faults")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
