#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_slvt.py
# SLVT share of cells by level and overall
# ---------------------------------------------------------------------

import argparse
import re
import sys

LIMIT = 0.35

# ASAP7 cell names end in the threshold flavor
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
MACROS = ("fakeregfile_128x64",)

# Physical cells carry no logic and are not counted.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class Unreadable(Exception):
    pass


def read_netlist(path):
    """Cells instantiated by each module of a netlist, as {module: [cell, ...]}."""
    modules = {}
    current = None
    try:
        stream = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] == "module":
                current = re.split(r"[\s(;]", line.split("module", 1)[1].strip())[0]
                modules[current] = []
            elif words[0] == "endmodule":
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    modules[current].append(match.group(1))
    if not modules:
        raise Unreadable(f"{path} holds no module")
    return modules


def count(modules, top, path):
    """Logic cells, SLVT cells and instances of other modules under one level's own netlist."""
    if top not in modules:
        raise Unreadable(f"{path} has no module {top}")
    cells = 0
    slvt = 0
    blocks = {}
    unknown = set()

    def walk(module):
        nonlocal cells, slvt
        for cell in modules[module]:
            if cell in modules:
                walk(cell)
            elif cell in MACROS or PHYSICAL.match(cell):
                continue
            elif FLAVOR.search(cell):
                cells += 1
                slvt += FLAVOR.search(cell).group(1) == "SL"
            elif cell.startswith("rxcm_"):
                blocks[cell] = blocks.get(cell, 0) + 1
            else:
                unknown.add(cell)

    walk(top)
    if unknown:
        raise Unreadable(f"{path}: cells of no known flavor: {', '.join(sorted(unknown)[:5])}")
    if not cells:
        raise Unreadable(f"{path}: no logic cell under {top}")
    return cells, slvt, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="final netlist of rxcm_bank")
    parser.add_argument("--ingress", required=True, help="final netlist of rxcm_ingress")
    parser.add_argument("--top", required=True, help="final netlist of rxcm_top, partitions as instances")
    options = parser.parse_args()

    levels = {}
    try:
        for level, path in (("rxcm_bank", options.bank), ("rxcm_ingress", options.ingress), ("rxcm_top", options.top)):
            levels[level] = count(read_netlist(path), level, path)
    except Unreadable as error:
        print(f"FAIL {error}")
        print("check_slvt: cannot run")
        return 1

    # Every copy of a partition counts in the design's share.
    placed = levels["rxcm_top"][2]
    extra = set(placed) - {"rxcm_bank", "rxcm_ingress"}
    if extra or placed.get("rxcm_bank") != 4 or placed.get("rxcm_ingress") != 1:
        print(f"FAIL the top instantiates {placed}, not four rxcm_bank and one rxcm_ingress")
        print("check_slvt: cannot run")
        return 1
    for level in ("rxcm_bank", "rxcm_ingress"):
        if levels[level][2]:
            print(f"FAIL {level} instantiates other partitions: {levels[level][2]}")
            print("check_slvt: cannot run")
            return 1

    copies = {"rxcm_bank": 4, "rxcm_ingress": 1, "rxcm_top": 1}
    rows = [(level, copies[level], cells, slvt) for level, (cells, slvt, _) in levels.items()]
    rows.append(("design", 1, sum(number * cells for _, number, cells, _ in rows),
                 sum(number * slvt for _, number, _, slvt in rows)))

    failures = 0
    print(f"{'Level':<14} {'Copies':>6} {'Cells':>9} {'SLVT':>8} {'SLVT %':>7}")
    for level, number, cells, slvt in rows:
        share = slvt / cells
        verdict = "pass" if share <= LIMIT else "FAIL"
        failures += verdict == "FAIL"
        print(f"{level:<14} {number:>6} {cells:>9} {slvt:>8} {100 * share:>7.1f}  {verdict}")
    print(f"Limit {100 * LIMIT:.0f}% of the logic cells at each level and over the design")

    if failures:
        print(f"check_slvt: {failures} failures")
        return 1
    print("check_slvt: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
