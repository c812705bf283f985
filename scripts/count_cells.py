#!/usr/bin/env python3
# ---------------------------------------------------------------------
# count_cells.py
# Cell counts by level and unit from a netlist
# ---------------------------------------------------------------------

import argparse
import glob
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = []
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    modules[current].append((match.group(1), match.group(2)))
    return modules


def read_areas(lef_dir):
    areas = {}
    name = None
    for path in glob.glob(f"{lef_dir}/*.lef"):
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    areas[name] = float(words[1]) * float(words[3])
                    name = None
    return areas


def base_name(module):
    return module.lstrip("\\").split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef-dir", required=True)
    options = parser.parse_args()

    modules = read_netlist(options.netlist)
    areas = read_areas(options.lef_dir)
    if options.top not in modules:
        sys.exit(f"count_cells: module {options.top} not in {options.netlist}")

    # leaf totals of a module: cells, area, flops, SLVT cells, macros, blocks
    memo = {}

    def totals(module):
        if module in memo:
            return memo[module]
        count = defaultdict(float)
        for cell, _ in modules[module]:
            if cell in modules:
                for key, value in totals(cell).items():
                    count[key] += value
            elif cell in areas and cell.startswith("fakeregfile"):
                count["macros"] += 1
            elif cell in areas:
                count["cells"] += 1
                count["area"] += areas[cell]
                count["flops"] += cell.startswith(("DFF", "SDF"))
                count["slvt"] += cell.endswith("_SL")
            else:
                count["blocks"] += 1
        memo[module] = count
        return count

    units = defaultdict(lambda: defaultdict(float))
    for cell, instance in modules[options.top]:
        if cell in modules:
            label = base_name(cell)
            for key, value in totals(cell).items():
                units[label][key] += value
            units[label]["instances"] += 1
        else:
            units["(own cells)"]["instances"] = 1
            units["(own cells)"]["cells"] += cell in areas and not cell.startswith("fakeregfile")
            units["(own cells)"]["area"] += areas.get(cell, 0.0) if not cell.startswith("fakeregfile") else 0.0
            units["(own cells)"]["flops"] += cell.startswith(("DFF", "SDF"))
            units["(own cells)"]["slvt"] += cell.endswith("_SL")
            units["(own cells)"]["macros"] += cell.startswith("fakeregfile")
            units["(own cells)"]["blocks"] += cell not in areas

    level = totals(options.top)
    print(f"Level {options.top}: {int(level['cells'])} cells, {level['area']:.1f} um2, "
          f"{int(level['flops'])} flops, {int(level['macros'])} memories, "
          f"SLVT {100.0 * level['slvt'] / max(level['cells'], 1):.1f}% of cells")
    print()
    print(f"{'Unit':<28} {'Inst':>4} {'Cells':>8} {'Area um2':>10} {'Flops':>7} {'SLVT %':>7} {'Mem':>4}")
    for label in sorted(units, key=lambda name: -units[name]["cells"]):
        unit = units[label]
        print(f"{label:<28} {int(unit['instances']):>4} {int(unit['cells']):>8} {unit['area']:>10.1f} "
              f"{int(unit['flops']):>7} {100.0 * unit['slvt'] / max(unit['cells'], 1):>7.1f} "
              f"{int(unit['macros']):>4}")


if __name__ == "__main__":
    main()
