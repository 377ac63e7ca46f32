"""Writes the revision B design files beside a patched copy of rtl/ and tb/.

Each copy of design.json and designs/csp_bank.json names the copy's sources and passes +revision=B to every
bench run. --tests keeps only the runs of the tests named.
"""

import argparse
import json
from pathlib import Path


def patched(design, copy, tests):
    def moved(path):
        return f"{copy}/{path}" if path.startswith(("rtl/", "tb/")) else path

    design = json.loads(json.dumps(design))
    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    runs = [run for run in bench["plusargs"] if not tests or any(f"+test={test} " in run + " " for test in tests)]
    if not runs:
        raise SystemExit(f"no bench run of {', '.join(tests)}")
    bench["plusargs"] = [f"{run} +revision=B" for run in runs]
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("--tests", nargs="*", default=[])
    arguments = parser.parse_args()
    copy = arguments.copy.rstrip("/")
    for source in (Path("design.json"), Path("designs/csp_bank.json")):
        target = Path(copy) / source
        target.parent.mkdir(parents=True, exist_ok=True)
        design = patched(json.loads(source.read_text()), copy, arguments.tests)
        target.write_text(json.dumps(design, indent=2) + "\n")
        print(f"{target}: {len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
