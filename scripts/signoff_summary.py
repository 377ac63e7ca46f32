#!/usr/bin/env python3
"""The closing table of make signoff.

Reads the verdict folder that make signoff fills: for each sign-off run NAME, NAME.status holds the
exit status of `signoff run` and NAME.log its output; for each of the project's own checks, own-CHECK
holds make's exit status. A run or check without a status never ran, since what it needs was not
built, and fails. A run passes on SIGNOFF PASS, and on SIGNOFF OPEN, where every failed item is on
the pending list; its open items are printed. Exit 1 if anything failed, 2 on an unreadable folder.
"""
import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^(SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR))\b(.*)$")


def read_status(path):
    text = path.read_text().strip()
    if not re.fullmatch(r"-?\d+", text):
        raise ValueError(f"{path}: unparsed status '{text}'")
    return int(text)


def run_verdict(folder, name):
    """(passed, line, open items) of one sign-off run"""
    status_file, log_file = folder / f"{name}.status", folder / f"{name}.log"
    if not status_file.exists():
        return False, "no sign-off run: what it needs was not built (make's output above says which)", []
    status = read_status(status_file)
    if not log_file.exists():
        return False, f"exit {status}, no log", []
    verdict, items = None, []
    for line in log_file.read_text(errors="replace").splitlines():
        match = VERDICT.match(line.strip())
        if match:
            verdict = match
        elif re.match(r"^\s*(OPEN|FAIL)\b", line):
            items.append(line.strip())
    if verdict is None:
        return False, f"exit {status}, no verdict line in {log_file.name}", items
    kind = verdict.group(2)
    passed = status == 0 and kind in ("PASS", "OPEN")
    return passed, f"{verdict.group(1)}{verdict.group(3)} (exit {status})", items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--verdicts", required=True)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--checks", nargs="*", default=[])
    args = parser.parse_args()
    folder = Path(args.verdicts)
    if not folder.is_dir():
        print(f"FAIL no verdict folder {folder}")
        return 2
    failed = []
    print("make signoff:")
    for name in args.runs:
        try:
            passed, line, items = run_verdict(folder, name)
        except ValueError as error:
            passed, line, items = False, str(error), []
        print(f"  {name}: {line}: {'pass' if passed else 'FAIL'}")
        for item in items:
            print(f"      {item}")
        if not passed:
            failed.append(name)
    for check in args.checks:
        path = folder / f"own-{check}"
        try:
            status = read_status(path) if path.exists() else None
        except ValueError as error:
            print(f"  {check}: {error}: FAIL")
            failed.append(check)
            continue
        if status is None:
            print(f"  {check}: did not run: FAIL")
            failed.append(check)
        else:
            print(f"  {check}: exit {status}: {'pass' if status == 0 else 'FAIL'}")
            if status:
                failed.append(check)
    if failed:
        print(f"make signoff: FAIL: {' '.join(failed)}")
        return 1
    print("make signoff: every run PASS or OPEN on its pending list, every own check passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
