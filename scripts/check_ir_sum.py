#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_ir_sum.py
# Static IR drop of the levels summed per rail
# ---------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
PARTITIONS = ("rxcm_bank", "rxcm_ingress")
TOP = "rxcm_top"

# Shares of the specification's 3% a rail
SHARE_PCT = {"rxcm_bank": 2.0, "rxcm_ingress": 2.0, "rxcm_top": 1.0}
TOTAL_PCT = 3.0

# sign-off's item text: "1.2345 % (at most 2), 12.3 mV at INSTANCE (x, y)"
DROP_TEXT = re.compile(r"^([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % \(at most [^)]*\), ([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) mV at (\S+)")


class Missing(Exception):
    pass


def drops(path):
    """Drop of each rail at one level, in percent of the supply, and the level's figure."""
    if not path.is_file():
        raise Missing(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not JSON: {error}")
    if report.get("early"):
        raise Missing(f"{path} is an early run, which measures no drop")
    if "ir" in report.get("not_run", []):
        raise Missing(f"{path}: the ir check was not run")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Missing(f"{path} holds no ir check")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise Missing(f"{path} holds no figure ir_drop_pct")

    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name.split("/", 1)[1]
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise Missing(f"{path}: item {name} is unparsed: {item.get('text', '')!r}")
        found[rail] = (float(match.group(1)), float(match.group(2)), match.group(3))
    for rail in RAILS:
        if rail not in found:
            raise Missing(f"{path}: no drop on {rail}")
    worst = max(found[rail][0] for rail in RAILS)
    if abs(worst - figure) > 1e-3 * max(1.0, abs(figure)):
        raise Missing(f"{path}: ir_drop_pct {figure} is not the worst rail's {worst}")
    return found


# top_ir.tcl's line: "pass VDD 0.695 % (at most 1.0), 4.9 mV at INSTANCE (x, y)"
OWN_TEXT = re.compile(r"^(pass|FAIL) (\S+) ([-+]?\d+(?:\.\d*)?) % \(at most [^)]*\), ([-+]?\d+(?:\.\d*)?) mV at (\S+)")


def own_drops(path):
    """Drop of each rail at the top from the project's own check."""
    if not path.is_file():
        raise Missing(f"{path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        match = OWN_TEXT.match(line)
        if not match:
            raise Missing(f"{path}: unparsed line {line!r}")
        found[match.group(2)] = (float(match.group(3)), float(match.group(4)), match.group(5))
    for rail in RAILS:
        if rail not in found:
            raise Missing(f"{path}: no drop on {rail}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="folder holding LEVEL/report.json of each level")
    parser.add_argument("--top-own", help="the top's drop from top_ir.tcl, in place of sign-off's")
    options = parser.parse_args()
    folder = Path(options.reports)

    levels = {}
    failures = []
    for level in PARTITIONS + (TOP,):
        try:
            if level == TOP and options.top_own:
                levels[level] = own_drops(Path(options.top_own))
            else:
                levels[level] = drops(folder / level / "report.json")
        except Missing as error:
            failures.append(str(error))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("check_ir_sum: cannot run")
        return 1

    print(f"{'Level':<14} {'Rail':<5} {'Drop %':>8} {'Drop mV':>9} {'Share %':>8}  Worst instance")
    for level, found in levels.items():
        for rail in RAILS:
            share, millivolts, where = found[rail]
            print(f"{level:<14} {rail:<5} {share:>8.3f} {millivolts:>9.2f} {SHARE_PCT[level]:>8.1f}  {where}")
    if options.top_own:
        print("note the partitions' shares are judged by sign-off's ir check, the top's by top_ir.tcl,")
        print("     which draws each partition's power along its supply pins")
    else:
        print("note each level's own share is judged by sign-off's ir check")
    print()

    # A partition's cells see the top's drop at its supply pins plus their
    # own, so the worst partition adds to the top.
    for rail in RAILS:
        top = levels[TOP][rail][0]
        partition = max(PARTITIONS, key=lambda level: levels[level][rail][0])
        total = top + levels[partition][rail][0]
        text = f"{rail}: top {top:.3f}% + {partition} {levels[partition][rail][0]:.3f}% = {total:.3f}%, at most {TOTAL_PCT:.1f}%"
        if total > TOTAL_PCT:
            failures.append(text)
            print(f"FAIL {text}")
        else:
            print(f"pass {text}")

    if failures:
        print(f"check_ir_sum: {len(failures)} failures")
        return 1
    print("check_ir_sum: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
