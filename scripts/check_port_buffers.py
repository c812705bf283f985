#!/usr/bin/env python3
# ---------------------------------------------------------------------
# check_port_buffers.py
# Top ports that meet partition pins, buffered inside
# ---------------------------------------------------------------------

# Sign-off's port buffer check sees a partition as a Liberty cell, so a
# top port wired straight to a partition pin counts as meeting logic. The
# link-layer and credit ports join the ingress's pins at the die edge.
# This check follows each such port into the partition's own netlist and
# passes it only if every cell on the pin's net there is a buffer or an
# inverter.

import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|INV|HB)")
DECLARATION = re.compile(r"^(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", re.S)


def statements(path, module):
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    return [part.strip() for part in match.group(1).split(";")[1:] if part.strip()]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    return parts


def signals(expression, width):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = [bit.strip() for bit in split_top(expression[1:-1])]
    else:
        bits = [expression]
    if width is not None and len(bits) == 1 and width > 1 and "[" not in bits[0]:
        bits = [f"{bits[0]}[{index}]" for index in range(width - 1, -1, -1)]
    return bits


def read_module(path, module):
    ports = {}
    instances = []
    for statement in statements(path, module):
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, _, high, low, names = declaration.groups()
            for name in names.split(","):
                name = name.strip()
                if high is None:
                    ports[name] = (direction, None)
                else:
                    ports[name] = (direction, (int(high), int(low)))
            continue
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in ("wire", "assign", "reg"):
            continue
        cell, name, body = instance.groups()
        connections = {}
        for connection in split_top(body):
            pin = re.match(r"^\.(\\\S+|[\w$]+)\s*\((.*)\)$", connection, re.S)
            if pin:
                connections[pin.group(1)] = pin.group(2).strip()
        instances.append((cell, name, connections))
    return ports, instances


def port_bits(ports):
    bits = {}
    for name, (direction, span) in ports.items():
        if span is None:
            bits[name] = direction
        else:
            high, low = span
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST")
    options = parser.parse_args()

    partitions = dict(item.split("=", 1) for item in options.partition)
    try:
        top_ports, top_instances = read_module(options.top, "rxcm_top")
        partition_views = {name: read_module(path, name) for name, path in partitions.items()}
    except (OSError, ValueError) as error:
        print(f"check_port_buffers: cannot run: {error}")
        return 2

    # nets of the top: every instance pin on each, by bit
    loads = {}
    for cell, name, connections in top_instances:
        view = partition_views.get(cell)
        for pin, expression in connections.items():
            width = None
            if view is not None and pin in view[0] and view[0][pin][1] is not None:
                high, low = view[0][pin][1]
                width = abs(high - low) + 1
            for offset, net in enumerate(signals(expression, width)):
                pin_bit = pin
                if width is not None:
                    pin_bit = f"{pin}[{width - 1 - offset}]"
                loads.setdefault(net, []).append((cell, name, pin_bit))

    checked = 0
    failures = []
    for port in sorted(port_bits(top_ports)):
        pins = loads.get(port, [])
        if not pins or any(cell not in partition_views for cell, _, _ in pins):
            continue
        for cell, name, pin_bit in pins:
            _, instances = partition_views[cell]
            cells = []
            for inner_cell, inner_name, connections in instances:
                for expression in connections.values():
                    if pin_bit in signals(expression, None):
                        cells.append(inner_cell)
            checked += 1
            if not cells or not all(BUFFER.match(inner) for inner in cells):
                failures.append(f"{port} at {name}/{pin_bit}: {', '.join(sorted(set(cells))) or 'no cell'}")

    for failure in failures:
        print(f"FAIL {failure}")
    if checked == 0:
        print("check_port_buffers: cannot run: no top port meets only partition pins")
        return 2
    verdict = "FAIL" if failures else "pass"
    print(f"{verdict} {checked - len(failures)} of {checked} partition pins on top ports meet only buffers inside")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
