#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_clock_skew.py
# Clock insertion by level and skew across partition boundaries
# ---------------------------------------------------------------------

import argparse
import statistics
import sys
from collections import defaultdict
from pathlib import Path

PARTITIONS = ("rxcm_bank", "rxcm_ingress")
TOP = "rxcm_top"
CORNERS = ("slow", "fast")
CLOCK = "core_clk"

# Each level's port budgets count from its mean clock arrival with a
# minimum delay of 0, and sign-off holds every level's port registers
# within 5% of the period (44.4 ps) of that mean. Across a boundary the
# capturing side may be late on the launching side by no more.
HOLD_MARGIN_PS = 0.05 * 888.8


class Unreadable(Exception):
    pass


class Level:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.corner = None
        self.sinks = {}
        self.kinds = {}
        self.clocks = {}
        self.clock_ports = {}
        self.ports = defaultdict(list)
        self.partitions = {}
        self.partition_clocks = {}
        self.talks = []
        self.read()

    def read(self):
        if not self.path.is_file():
            raise Unreadable(f"{self.path} is missing")
        for number, line in enumerate(self.path.read_text().splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                self.take(words)
            except (ValueError, IndexError):
                raise Unreadable(f"{self.path}:{number}: unparsed line: {line.strip()}")
        if self.name is None or self.corner is None:
            raise Unreadable(f"{self.path} names no level or corner")
        if not any(kind == "register" for kind in self.kinds.values()):
            raise Unreadable(f"{self.path} holds no register")

    def take(self, words):
        key = words[0]
        if key == "level" and len(words) == 2:
            self.name = words[1]
        elif key == "corner" and len(words) == 2:
            self.corner = words[1]
        elif key == "sink" and len(words) == 6 and words[2] in ("register", "memory"):
            self.sinks[words[1]] = mid(words[4], words[5])
            self.kinds[words[1]] = words[2]
            self.clocks[words[1]] = words[3]
        elif key == "clock_port" and len(words) == 5:
            self.clock_ports[words[1]] = mid(words[3], words[4])
        elif key == "port" and len(words) == 4 and words[2] in ("in", "out"):
            self.ports[words[1]].append(words[3])
        elif key == "partition" and len(words) == 3:
            self.partitions[words[1]] = words[2]
        elif key == "partition_clock" and len(words) == 4:
            self.partition_clocks[words[1]] = mid(words[2], words[3])
        elif key == "talk" and len(words) == 3:
            self.talks.append((words[1], words[2]))
        else:
            raise ValueError(key)


def mid(early, late):
    """Arrival midway between early and late, as sign-off takes it."""
    return (float(early) + float(late)) / 2


def spread(values):
    return min(values), statistics.mean(values), max(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", help="folder of LEVEL_CORNER.txt from clock_arrivals.tcl")
    parser.add_argument("--corners", default=",".join(CORNERS))
    options = parser.parse_args()
    folder = Path(options.tables)
    corners = options.corners.split(",")

    levels = {}
    try:
        for corner in corners:
            for name in PARTITIONS + (TOP,):
                level = Level(folder / f"{name}_{corner}.txt")
                if (level.name, level.corner) != (name, corner):
                    raise Unreadable(f"{level.path} holds {level.name} at {level.corner}")
                levels[name, corner] = level
        for corner in corners:
            top = levels[TOP, corner]
            if sorted(top.partitions.values()) != ["rxcm_bank"] * 4 + ["rxcm_ingress"]:
                raise Unreadable(f"{top.path}: partitions {sorted(top.partitions.values())}, not four banks and the ingress")
            for instance, master in top.partitions.items():
                if master not in PARTITIONS:
                    raise Unreadable(f"{top.path}: {instance} is a {master}")
                if instance not in top.partition_clocks:
                    raise Unreadable(f"{top.path}: no clock arrival at {instance}")
            for name in PARTITIONS:
                level = levels[name, corner]
                if CLOCK not in level.clock_ports:
                    raise Unreadable(f"{level.path}: no arrival at the {CLOCK} port")
                if not level.ports:
                    raise Unreadable(f"{level.path}: no port register")
            if not top.talks:
                raise Unreadable(f"{top.path}: no register of the top talks to a partition")
    except Unreadable as error:
        print(f"FAIL {error}")
        print("check_clock_skew: cannot run")
        return 1

    # Insertion at each level, from its own clock port
    print("Insertion delay (ps), from each level's clock port")
    print(f"{'Level':<14} {'Corner':<6} {'Clock':<9} {'Sinks':<9} {'Count':>6} {'Min':>8} {'Mean':>8} {'Max':>8} {'Skew':>7}")
    for (name, corner), level in levels.items():
        for clock, source in sorted(level.clock_ports.items()):
            for kind in ("register", "memory"):
                values = [arrival - source for pin, arrival in level.sinks.items()
                          if level.kinds[pin] == kind and level.clocks[pin] == clock]
                if values:
                    low, mean, high, skew = spread(values)
                    print(f"{name:<14} {corner:<6} {clock:<9} {kind:<9} {len(values):>6} "
                          f"{low:>8.1f} {mean:>8.1f} {high:>8.1f} {skew:>7.1f}")
        unclocked = sum(clock not in level.clock_ports for clock in level.clocks.values())
        if unclocked:
            print(f"note {name} at {corner}: {unclocked} sinks reached by no clock of the table")
    print()

    # Flat arrivals at both ends of every boundary path
    failures = 0
    print(f"Skew across partition boundaries (ps): capture less launch, at most {HOLD_MARGIN_PS:.1f}")
    print(f"{'Instance':<11} {'Corner':<6} {'Direction':<16} {'Paths':>6} {'Worst':>8} {'Over':>5}  Worst pair")
    for corner in corners:
        top = levels[TOP, corner]

        def flat(end):
            kind, name = end.split(":", 1)
            if kind == "reg":
                if name not in top.sinks:
                    raise Unreadable(f"{top.path}: talk names {name}, which has no arrival")
                return [(top.sinks[name], name)]
            instance, port = name.split("/", 1)
            partition = levels[top.partitions[instance], corner]
            source = partition.clock_ports[CLOCK]
            registers = partition.ports.get(port, [])
            return [(top.partition_clocks[instance] + partition.sinks[pin] - source, f"{instance}/{pin}")
                    for pin in registers if pin in partition.sinks]

        worst = {}
        unmatched = 0
        try:
            for launch, capture in top.talks:
                launches, captures = flat(launch), flat(capture)
                if not launches or not captures:
                    unmatched += 1
                    continue
                early = min(launches)
                late = max(captures)
                skew = late[0] - early[0]
                side = capture if capture.startswith("pin:") else launch
                instance = side.split(":", 1)[1].split("/", 1)[0]
                direction = "into partition" if capture.startswith("pin:") else "out of partition"
                key = (instance, direction)
                paths, over, old = worst.get(key, (0, 0, None))
                if old is None or skew > old[0]:
                    old = (skew, early[1], late[1])
                worst[key] = (paths + 1, over + (skew > HOLD_MARGIN_PS), old)
        except Unreadable as error:
            print(f"FAIL {error}")
            print("check_clock_skew: cannot run")
            return 1

        for (instance, direction), (paths, over, (skew, launch, capture)) in sorted(worst.items()):
            verdict = "FAIL" if over else "pass"
            failures += bool(over)
            print(f"{instance:<11} {corner:<6} {direction:<16} {paths:>6} {skew:>8.1f} {over:>5}  "
                  f"{launch} -> {capture}  {verdict}")
        if unmatched:
            print(f"note {unmatched} paths at {corner} end on a partition port with no register behind it")
        missing = set(top.partitions) - {instance for instance, _ in worst}
        for instance in sorted(missing):
            print(f"FAIL {instance} at {corner}: no boundary path matched its port registers")
            failures += 1

    if failures:
        print(f"check_clock_skew: {failures} failures")
        return 1
    print("check_clock_skew: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
