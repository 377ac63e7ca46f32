#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = FLOW_HOME / "platforms" / "asap7"
CORNER_LIBS = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}

# Drivers that physically have no wire, so that no extraction gives them parasitics. Any other driver
# without parasitics stops the check before it reports a figure.
NO_WIRE = {
    "open": "a cell output or input port on no net (the clock tree's dummy loads, unused input bits)",
    "loadless": "a net with a driver and no load (clock buffers left without sinks)",
}

# the specification's clock tree limits, in ps
INSERTION = {"clk": 590.0, "cfg_clk": 700.0}
SKEW = 100.0
TRUNK = 300.0
PARTITION = 250.0


class Failure(Exception):
    pass


def flow_value(level, name):
    # the flow's own view of a variable, with the level's configuration over the platform's
    makefile = f"include $(DESIGN_CONFIG)\ninclude $(PLATFORM_DIR)/config.mk\nshow:\n\t@echo $({name})\n"
    result = subprocess.run(
        ["make", "-s", "-f", "-", "show", f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk",
         f"PROJECT_DIR={ROOT}", f"PLATFORM_DIR={PLATFORM_DIR}", f"FLOW_HOME={FLOW_HOME}"],
        input=makefile, capture_output=True, text=True, cwd=ROOT)
    if result.returncode:
        raise Failure(f"can't read {name} of {level}: {result.stderr.strip()}")
    return result.stdout.split()


def libraries(levels, corner):
    # Only kit and SRAM views are read, since a partition's own Liberty view would stand in for its netlist.
    found = []
    for level in levels:
        for path in flow_value(level, CORNER_LIBS[corner]):
            if Path(path).resolve().is_relative_to(PLATFORM_DIR.resolve()) and path not in found:
                found.append(path)
    if not found:
        raise Failure(f"no {corner} libraries")
    return found


def partition_copies(netlist, partitions):
    copies = []
    pattern = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(")
    with open(netlist) as lines:
        for line in lines:
            match = pattern.match(line)
            if match and match.group(1) in partitions:
                copies.append((match.group(1), match.group(2).lstrip("\\")))
    return copies


def newer(path, than):
    return path.is_file() and (not than.is_file() or path.stat().st_mtime >= than.stat().st_mtime)


def level_views(level, source, work, libs):
    # The flow's netlist and extracted parasitics where they are current, else both written here from
    # the database.
    if source.is_dir():
        odb = source / "6_final.odb"
        netlist, spef = source / "6_final.v", source / "6_final.spef"
        if newer(netlist, odb) and newer(spef, odb):
            return netlist, spef, "flow"
    else:
        odb = source
    if not odb.is_file():
        raise Failure(f"no final database for {level} at {odb}")
    target = work / level
    target.mkdir(parents=True, exist_ok=True)
    netlist, spef = target / f"{level}.v", target / f"{level}.spef"
    log = target / "export.log"
    environment = dict(os.environ, FLAT_LIBS=" ".join(libs), FLAT_ODB=str(odb), FLAT_VERILOG=str(netlist),
                       FLAT_SPEF=str(spef), PLATFORM_DIR=str(PLATFORM_DIR), FLOW_DIR=str(ROOT / "flow"),
                       SET_RC_TCL=str(ROOT / "flow/common/rc.tcl"),
                       RCX_RULES=str(PLATFORM_DIR / "rcx_patterns.rules"))
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/flat_export.tcl")],
                                stdout=out, stderr=subprocess.STDOUT, env=environment).returncode
    text = log.read_text()
    if status or not netlist.is_file() or not spef.is_file():
        raise Failure(f"writing {level}'s netlist and parasitics from {odb} failed, see {log}")
    how = "extracted" if "parasitics extracted" in text else "placement estimate"
    return netlist, spef, f"{how} from {odb.name}"


class Design:
    def __init__(self, args):
        self.level = args.level
        self.work = Path(args.work).resolve()
        self.work.mkdir(parents=True, exist_ok=True)
        sources = {level: Path(args.build) / level for level in [args.level] + self.partitions()}
        for entry in args.source:
            level, _, path = entry.partition("=")
            sources[level] = Path(path)
        self.sources = sources
        self.views = {}

    def partitions(self):
        return flow_value(self.level, "PARTITIONS") if self.level == "csp_top" else []

    def prepare(self):
        libs = libraries(self.sources, "slow")
        for level, source in self.sources.items():
            self.views[level] = level_views(level, source, self.work, libs)
        top_netlist = self.views[self.level][0]
        self.copies = partition_copies(top_netlist, self.sources)
        missing = set(self.sources) - {self.level} - {module for module, _ in self.copies}
        if missing:
            raise Failure(f"{top_netlist} holds no copy of {' '.join(sorted(missing))}")
        for level, (netlist, spef, how) in self.views.items():
            print(f"{level:12} {netlist} {spef.name} ({how})")
        for module, instance in self.copies:
            print(f"{'':12} {instance} is a copy of {module}")

    def session(self, name, mode, corner, scripts, case, propagated):
        parasitics = ['""', str(self.views[self.level][1])]
        swap = case.get("parasitics_of", {})
        if swap and (swap["instance"] not in {instance for _, instance in self.copies} or swap["level"] not in self.views):
            raise Failure(f"the case's {swap['instance']} or {swap['level']} is not in this design")
        for module, instance in self.copies:
            level = swap["level"] if swap.get("instance") == instance else module
            parasitics += [instance, str(self.views[level][1])]
        netlists = [str(self.views[level][0]) for level in self.sources if level != self.level]
        netlists.append(str(self.views[self.level][0]))
        report = self.work / f"{name}.paths"
        report.unlink(missing_ok=True)
        setup = {
            "flat_libs": " ".join(libraries(self.sources, corner)),
            "flat_netlists": " ".join(netlists),
            "flat_top": self.level,
            "flat_parasitics": " ".join(parasitics),
            "flat_partitions": " ".join(instance for _, instance in self.copies),
            "flat_clock_port": "clk",
            "flat_propagated": "1" if propagated else "0",
            "flat_mode": mode,
            "flat_sdc": str(ROOT / "flow/sdc" / f"{self.level}.sdc"),
            "flat_report": str(report),
            "flat_case": " ".join(f"{key} {{{' '.join(f'{k} {{{v}}}' for k, v in value.items())}}}"
                                  for key, value in case.items()),
        }
        script = self.work / f"{name}.tcl"
        lines = [f"set {key} {{{value}}}" for key, value in setup.items()]
        lines += [f"source {ROOT / 'scripts' / each}" for each in ["flat_load.tcl"] + scripts]
        script.write_text("\n".join(lines) + "\n")
        log = self.work / f"{name}.log"
        with open(log, "w") as out:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                    stdout=out, stderr=subprocess.STDOUT).returncode
        text = log.read_text()
        errors = [line for line in text.splitlines() if line.startswith("Error")]
        if status or errors:
            raise Failure(f"{name}: sta stopped ({errors[0] if errors else f'exit {status}'}), see {log}")
        return text, report


def annotation(text):
    unannotated = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers", text, re.M)
    if not unannotated or not partial:
        raise Failure("no parasitic annotation summary")
    classes = {}
    for kind, driver in re.findall(r"^parasitics (\S+) (.+)$", text, re.M):
        classes.setdefault(kind, []).append(driver)
    listed = sum(len(drivers) for drivers in classes.values())
    if listed != int(unannotated.group(1)) + int(partial.group(1)):
        raise Failure(f"{listed} drivers classed of {unannotated.group(1)} unannotated and {partial.group(1)} partly")
    faults = [f"{len(drivers)} {kind}, first {drivers[0]}" for kind, drivers in classes.items() if kind not in NO_WIRE]
    unmatched = re.findall(r"^Warning \d+: (\S+\.spef line \d+, .*)$", text, re.M)
    if unmatched:
        faults.append(f"{len(unmatched)} SPEF lines that match nothing in the netlist, first {unmatched[0]}")
    if faults:
        raise Failure(f"parasitics missing on drivers with a wire or unread: {'; '.join(faults)}")
    counts = ", ".join(f"{len(classes.get(kind, []))} {kind}" for kind in NO_WIRE)
    return f"{listed} drivers without parasitics, none with a wire ({counts})"


def clocked(text):
    unclocked = re.search(r"^unclocked (\d+) ?(.*)$", text, re.M)
    if not unclocked:
        raise Failure("no count of registers without a clock")
    if int(unclocked.group(1)):
        raise Failure(f"{unclocked.group(1)} registers get no active clock edge, first {unclocked.group(2)}")


def edits(text):
    for line in text.splitlines():
        if line.startswith(("edit ", "case ", "exception ", "gates ")):
            print(f"  {line}")


def timing(design, args, case):
    runs = [(mode, corner) for mode in args.mode for corner in args.corner]
    if "slow_path" in case:
        runs = [(case["slow_path"]["mode"], case["slow_path"]["corner"])]

    def one(run):
        mode, corner = run
        name = f"{design.level}.timing.{mode}.{corner}"
        try:
            return run, design.session(name, mode, corner, ["flat_timing.tcl"], case, not args.ideal), None
        except Failure as error:
            return run, None, error

    failed = False
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (mode, corner), result, error in pool.map(one, runs):
            if error:
                print(f"{mode:5} {corner:4} FAIL {error}")
                failed = True
                continue
            text, report = result
            try:
                print(f"{mode:5} {corner:4} {annotation(text)}")
                clocked(text)
            except Failure as error:
                print(f"{mode:5} {corner:4} FAIL {error}")
                failed = True
                continue
            edits(text)
            for check in ("setup", "hold"):
                match = re.search(rf"^worst {check} (\S+) (\S+) (\S+) (\S+)$", text, re.M)
                total = re.search(rf"^tns {check} (\S+)$", text, re.M)
                if not match or not total:
                    print(f"{mode:5} {corner:4} {check:5} FAIL no path found")
                    failed = True
                    continue
                slack = float(match.group(1))
                verdict = "pass" if slack >= 0 else "FAIL"
                failed |= slack < 0
                print(f"{mode:5} {corner:4} {check:5} {verdict} worst slack {slack:8.1f} ps, total {float(total.group(1)):9.1f} ps,"
                      f" {match.group(2)}: {match.group(3)} to {match.group(4)}")
            print(f"{'':10} paths in {report}")
    return failed


def figure(label, value, limit):
    verdict = "pass" if value <= limit else "FAIL"
    print(f"{label:44} {value:7.1f} ps  limit {limit:5.0f} ps  {verdict}")
    return value > limit


def clock(design, args, case):
    if args.ideal:
        raise Failure("the clock tree check measures the built tree, not ideal clocks")
    name = f"{design.level}.clock.func.slow"
    text, _ = design.session(name, "func", "slow", ["clock_tree.tcl"], case, not args.ideal)
    print(annotation(text))
    edits(text)
    failed = False
    insertions = re.findall(r"^insertion (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if not insertions:
        raise Failure(f"{name}: no clock reached a sink")
    unclocked = re.search(r"^unclocked (\d+)$", text, re.M)
    if unclocked and int(unclocked.group(1)):
        print(f"{unclocked.group(1)} sinks see no clock")
    port = re.search(r"^port (\S+) (\S+)$", text, re.M)
    for clock_name, count, early, late, first, last in insertions:
        early, late = float(early), float(late)
        if design.copies:
            limit = INSERTION.get(clock_name)
            if limit is None:
                raise Failure(f"{name}: no insertion limit for clock {clock_name}")
            label = f"{clock_name} insertion"
        elif port:
            limit = PARTITION
            late -= float(port.group(2))
            early -= float(port.group(2))
            label = f"{design.level} own insertion"
        else:
            raise Failure(f"{name}: no arrival at the clock port")
        print(f"{clock_name} reaches {count} sinks, earliest {first}, latest {last}")
        failed |= figure(label, late, limit)
        failed |= figure(f"{clock_name} skew", late - early, SKEW)
    copies = dict((instance, module) for module, instance in design.copies)
    trunks = dict(re.findall(r"^trunk (\S+) (\S+)$", text, re.M))
    owns = {instance: (int(count), float(early), float(late))
            for instance, count, early, late in re.findall(r"^partition (\S+) (\d+) (\S+) (\S+)$", text, re.M)}
    for instance in copies:
        if instance not in trunks or instance not in owns:
            raise Failure(f"{name}: no clock figures for {instance}")
        failed |= figure(f"{instance} trunk, clk port to its clk pin", float(trunks[instance]), TRUNK)
        failed |= figure(f"{instance} own insertion, {owns[instance][0]} sinks", owns[instance][2], PARTITION)
    return failed


def main():
    parser = argparse.ArgumentParser(description="timing and clock tree across the hierarchy, with each partition copy read from its own netlist and parasitics")
    parser.add_argument("check", choices=["timing", "clock"])
    parser.add_argument("--level", default="csp_top", choices=["csp_top", "csp_bank", "csp_tracker"])
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--source", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's database, or a folder with its 6_final files, in place of the build's")
    parser.add_argument("--work", default=str(ROOT / "build/flat"))
    parser.add_argument("--mode", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--corner", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--ideal", action="store_true", help="ideal clocks for timing a layout without its tree")
    parser.add_argument("--case", help="JSON edit that the check must refuse")
    parser.add_argument("-j", "--jobs", type=int, default=1)
    args = parser.parse_args()

    try:
        case = json.loads(Path(args.case).read_text()) if args.case else {}
        design = Design(args)
        design.prepare()
        failed = timing(design, args, case) if args.check == "timing" else clock(design, args, case)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        return 1
    print(f"{args.check} {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
