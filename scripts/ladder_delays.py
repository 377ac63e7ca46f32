#!/usr/bin/env python3
"""Delay ladder of the ECO's delay cells (flow/common/eco_reroute.tcl), read off the kit's Liberty.

Prints, for each hold buffer in RVT and LVT, the least and the most delay at the slow (SS) and fast (FF)
corners at 20 ps of input slew, the least at 0.72 fF of load and the most at 1.44 fF: rising output only
for the clock ladder, both edges for the data ladder. Usage: scripts/ladder_delays.py [FLOW_HOME]
"""
import glob
import gzip
import re
import sys

flow_home = sys.argv[1] if len(sys.argv) > 1 else "/opt/orfs/flow"
SLEW = 2  # index of 20 ps in the tables' first axis
LEAST, MOST = 1, 2  # indices of 0.72 fF and 1.44 fF in the second axis


def table(text, cell, kind):
    found = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
    if not found:
        raise SystemExit("no cell %s" % cell)
    part = text[found.start():found.start() + 80000]
    match = re.search(kind + r'\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*index_2\s*\(\s*"([^"]*)"\s*\)\s*;'
                      r'\s*values\s*\(([^;]*)\)\s*;', part, re.S)
    if not match:
        raise SystemExit("no %s table for %s" % (kind, cell))
    slews = [float(x) for x in match.group(1).split(",")]
    loads = [float(x) for x in match.group(2).split(",")]
    if abs(slews[SLEW] - 20.0) > 1e-6 or abs(loads[LEAST] - 0.72) > 1e-6 or abs(loads[MOST] - 1.44) > 1e-6:
        raise SystemExit("unexpected axes for %s: %s %s" % (cell, slews, loads))
    return [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]


figures = {}
for corner in ("SS", "FF"):
    for vt, suffix in (("RVT", "R"), ("LVT", "L")):
        paths = glob.glob("%s/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_%s_%s_nldm_*.lib*" % (flow_home, vt, corner))
        if len(paths) != 1:
            raise SystemExit("expected one INVBUF %s %s Liberty, found %s" % (vt, corner, paths))
        opener = gzip.open if paths[0].endswith(".gz") else open
        with opener(paths[0], "rt") as stream:
            text = stream.read()
        for size in (1, 2, 3, 4):
            cell = "HB%dxp67_ASAP7_75t_%s" % (size, suffix)
            rise = table(text, cell, "cell_rise")[SLEW]
            fall = table(text, cell, "cell_fall")[SLEW]
            entry = figures.setdefault(cell, {})
            entry["clock", corner] = (rise[LEAST], rise[MOST])
            entry["data", corner] = (min(rise[LEAST], fall[LEAST]), max(rise[MOST], fall[MOST]))

for kind in ("clock", "data"):
    print("set eco_%s_ladder {" % kind)
    for cell, entry in sorted(figures.items(), key=lambda item: item[1][kind, "SS"][0]):
        print("  {%s %.1f %.1f %.1f %.1f}" % ((cell,) + entry[kind, "SS"] + entry[kind, "FF"]))
    print("}")
