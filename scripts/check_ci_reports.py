#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_ci_reports.py
# Judges the bank's global placement reports for CI
# ---------------------------------------------------------------------

import re
import sys
from pathlib import Path

EXPECTED_MACROS = 15


def read(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    return path.read_text()


def unconstrained(report):
    # check_setup prints a header line with a count for each kind of fault
    faults = []
    for line in report.splitlines():
        if re.match(r"^(Warning|Error): ", line) or "unconstrained" in line.lower() \
                or "no clock" in line.lower() or "loop" in line.lower():
            faults.append(line.strip())
    return faults


def unmatched(log):
    # STA warns when a pattern of the SDC finds no object
    pattern = re.compile(r"\[(WARNING|ERROR) STA-\d+\] .*(not found|matched no|no objects)")
    return [line.strip() for line in log.splitlines() if pattern.search(line)]


def macros(report):
    faults = []
    count = None
    placed = 0
    for line in report.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "macro" and len(words) >= 6:
            placed += 1
            if words[5] != "ok":
                faults.append(line.strip())
        elif words[0] == "macros" and len(words) == 2:
            count = int(words[1])
        else:
            faults.append(f"unparsed line: {line.strip()}")
    if count is None:
        faults.append("no memory count in the report")
    elif count != EXPECTED_MACROS or placed != EXPECTED_MACROS:
        faults.append(f"{placed} memories reported, {EXPECTED_MACROS} expected")
    return faults


def grid(report):
    # one line a supply net: "VDD connected" or "VDD failed: ..."
    faults = []
    seen = set()
    for line in report.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("VDD", "VSS"):
            seen.add(words[0])
            if words[1] != "connected":
                faults.append(line.strip())
        elif words:
            faults.append(f"unparsed line: {line.strip()}")
    for net in ("VDD", "VSS"):
        if net not in seen:
            faults.append(f"no verdict for {net}")
    return faults


def main():
    build = Path(sys.argv[1])
    reports = build / "reports"
    failures = []
    try:
        log = read(build / "global_place.log")
        for fault in unconstrained(read(reports / "check_setup.rpt")):
            failures.append(f"constraints: {fault}")
        for fault in unmatched(log):
            failures.append(f"sdc: {fault}")
        for fault in macros(read(reports / "macros.rpt")):
            failures.append(f"memories: {fault}")
        for fault in grid(read(reports / "grid.rpt")):
            failures.append(f"grid: {fault}")
        for net in ("VDD", "VSS"):
            error_file = reports / f"grid_{net}.rpt"
            if error_file.is_file() and error_file.read_text().strip():
                failures.append(f"grid {net}: {error_file.name} lists unconnected shapes or instances")
        if "Error:" in log:
            failures.append("global_place.log holds an error")
    except (FileNotFoundError, ValueError) as fault:
        failures.append(str(fault))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"ci-place-bank: {len(failures)} failures")
        return 1
    print("ci-place-bank: PASS (constrained endpoints, matched constraints, legal memories, connected supplies)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
