#!/usr/bin/env python3
# Top cells and flops by unit

import argparse
import re
import sys
from collections import Counter, defaultdict

NETLIST = "build/flow/jacksmelt/results/1_2_yosys.v"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
UNIT_ORDER = [
    "u_adc_capture", "u_coef_store", "u_timebase", "u_fold_phase", "u_fold_engine", "u_solver",
    "u_ring_if", "u_regfile", "u_stream_out", "u_test_clocks", "u_core_reset", "u_ring_reset",
]

# Flops that synthesis named after the top port they drive
PORT_UNITS = {"stream_data": "u_stream_out"}

SHARED = "shared"


def kind_of(cell_type):
    if cell_type.startswith("sg13g2_buf_"):
        return "buffer"
    if cell_type.startswith("sg13g2_tie"):
        return "tie"
    if cell_type.startswith("sg13g2_dfrbpq") or cell_type.startswith("sg13g2_sdf"):
        return "flop"
    if cell_type.startswith("sg13g2_slgcp") or cell_type.startswith("sg13g2_lgcp"):
        return "gate"
    if cell_type.startswith("sg13g2_"):
        return "logic"
    return "block"


def bits_of(expression, widths):
    bits = []
    for token in re.finditer(r"\\(\S+)\s*(\[\d+(?::\d+)?\])?|([A-Za-z_][\w$]*)\s*(\[\d+(?::\d+)?\])?|\d+'[hbd][0-9a-fA-Fxz]+",
                             expression):
        if token.group(0)[0].isdigit():
            continue
        name = token.group(1) or token.group(3)
        select = token.group(2) or token.group(4)
        if select:
            bounds = [int(value) for value in select[1:-1].split(":")]
            if len(bounds) == 1 or bounds[0] == bounds[1]:
                bits.append(f"{name}[{bounds[0]}]")
            else:
                step = -1 if bounds[0] > bounds[1] else 1
                bits.extend(f"{name}[{index}]" for index in range(bounds[0], bounds[1] + step, step))
        elif name in widths:
            high, low = widths[name]
            bits.extend(f"{name}[{index}]" for index in range(high, low - 1, -1))
        else:
            bits.append(name)
    return bits


def read_netlist(path):
    text = open(path).read()
    widths = {}
    for match in re.finditer(r"^\s*(?:wire|input|output|inout)\s+\[(\d+):(\d+)\]\s+(\\\S+|\w+)\s*;", text, re.M):
        name = match.group(3).lstrip("\\")
        widths[name] = (int(match.group(1)), int(match.group(2)))
    inputs = set()
    outputs = set()
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
        target = inputs if match.group(1) == "input" else outputs
        target.update(bits_of(match.group(2), widths))
    cells = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(\s*\n((?:\s*\.\w+\(.*\),?\s*\n)*)\s*\);", text, re.M):
        cell_type = match.group(1)
        if cell_type in ("module", "wire", "input", "output", "assign"):
            continue
        name = match.group(2).lstrip("\\")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((.*)\)", match.group(3)):
            pins[pin.group(1)] = bits_of(pin.group(2), widths)
        cells.append((cell_type, name, pins))

    # Refuse an instance that the pattern above did not read
    heads = len(re.findall(r"^\s*[A-Za-z_]\w*\s+(?:\\\S+|\w+)\s*\(\s*$", text, re.M))
    if heads != len(cells):
        sys.exit(f"cell count: FAIL, {heads} instances in {path}, {len(cells)} read")
    return cells, inputs, outputs


def named_unit(name):
    if not name.startswith("_"):
        head = name.split(".")[0]
        if head.startswith("u_"):
            return head
        return PORT_UNITS.get(re.sub(r"\[.*", "", head))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=NETLIST)
    arguments = parser.parse_args()

    # Read the netlist
    print(f"cell count: reading {arguments.netlist}", file=sys.stderr)
    cells, inputs, outputs = read_netlist(arguments.netlist)
    kinds = Counter(kind_of(cell_type) for cell_type, _, _ in cells)
    print(f"cell count: {len(cells)} instances, {dict(kinds)}", file=sys.stderr)
    if kinds["flop"] == 0 or kinds["logic"] == 0:
        sys.exit("cell count: FAIL, no flops or no logic cells read")

    # Find each net's driver
    driver = {}
    for index, (cell_type, name, pins) in enumerate(cells):
        if kind_of(cell_type) == "block":
            continue
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    driver[bit] = index
    # Every pin of a macro or partition that a cell drives is one of its inputs
    sinks = defaultdict(list)
    for index, (cell_type, name, pins) in enumerate(cells):
        block = kind_of(cell_type) == "block"
        for pin, bits in pins.items():
            if block:
                sinks_of = [bit for bit in bits if bit in driver]
            else:
                sinks_of = [] if pin in OUTPUT_PINS else bits
            for bit in sinks_of:
                sinks[bit].append(index)
    for bit in outputs:
        sinks[bit].append(-1)

    # Own unit of named instances, none for partitions
    units = [None if name.startswith("_") or cell_type == "channelizer" else named_unit(name)
             for cell_type, name, _ in cells]
    stops = {index for index, (cell_type, _, _) in enumerate(cells) if kind_of(cell_type) in ("flop", "gate", "block")}

    # Units reached forward, up to the next register, macro, partition or port
    def outputs_of(index):
        return [bit for pin, bits in cells[index][2].items() if pin in OUTPUT_PINS for bit in bits]

    forward = {}
    order = []
    state = {}
    for start in range(len(cells)):
        if start in stops or start in state:
            continue
        stack = [(start, False)]
        while stack:
            index, done = stack.pop()
            if done:
                order.append(index)
                state[index] = 2
                continue
            if index in state:
                continue
            state[index] = 1
            stack.append((index, True))
            for bit in outputs_of(index):
                for sink in sinks[bit]:
                    if sink >= 0 and sink not in stops and sink not in state:
                        stack.append((sink, False))
    for index in order:
        reached = set()
        for bit in outputs_of(index):
            for sink in sinks[bit]:
                if sink < 0:
                    reached.add("port")
                elif sink in stops:
                    reached.add(units[sink] if units[sink] else "partition")
                else:
                    reached |= forward.get(sink, set())
        forward[index] = reached

    # Units feeding backward, from the last register, macro, partition or port
    backward = {}
    for index in reversed(order):
        found = set()
        for pin, bits in cells[index][2].items():
            if pin in OUTPUT_PINS:
                continue
            for bit in bits:
                source = driver.get(bit)
                if source is None:
                    found.add("port" if bit in inputs else "partition")
                elif source in stops:
                    found.add(units[source] if units[source] else "partition")
                else:
                    found |= backward.get(source, set())
        backward[index] = found

    # Attribute unnamed cells
    for index in order:
        if units[index]:
            continue
        reached = forward[index] - {"port", "partition"}
        feeding = backward[index] - {"port", "partition"}
        if len(reached) == 1:
            units[index] = reached.pop()
        elif len(feeding) == 1:
            units[index] = feeding.pop()
        else:
            units[index] = SHARED

    # Count by unit and kind
    table = defaultdict(Counter)
    for index, (cell_type, name, _) in enumerate(cells):
        kind = kind_of(cell_type)
        if kind == "block":
            continue
        table[units[index] or SHARED][kind] += 1
    names = [unit for unit in UNIT_ORDER if unit in table] + sorted(set(table) - set(UNIT_ORDER))
    rows = []
    for unit in names:
        counts = table[unit]
        logic = counts["logic"] + counts["flop"] + counts["gate"]
        rows.append((unit, logic, counts["flop"], counts["buffer"], counts["tie"]))
    total = tuple(sum(row[column] for row in rows) for column in range(1, 5))
    if total[0] + total[2] + total[3] != kinds["logic"] + kinds["flop"] + kinds["gate"] + kinds["buffer"] + kinds["tie"]:
        sys.exit("cell count: FAIL, units do not add up to the netlist")

    print(f"{'unit':16} {'cells':>7} {'flops':>7} {'buffers':>8} {'ties':>5}")
    for unit, logic, flops, buffers, ties in rows + [("total", *total)]:
        print(f"{unit:16} {logic:7} {flops:7} {buffers:8} {ties:5}")
    print(f"cell count: {total[0]} cells and {total[1]} flops, buffers and ties aside; "
          f"{total[0] + total[2] + total[3]} with them", file=sys.stderr)


if __name__ == "__main__":
    main()
