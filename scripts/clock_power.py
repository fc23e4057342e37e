"""Clock network power by class"""

import argparse
import csv
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb", help="routed database of the level")
parser.add_argument("instances", help="sign-off power report of each instance (power/instances.tsv)")
parser.add_argument("--clocks", default="clk ring_clk tck", help="clock ports the network starts from")
parser.add_argument("--out", help="table in reStructuredText")
arguments = parser.parse_args()

CELLS = ("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate", "sg13g2_lgcp", "sg13g2_slgcp", "sg13g2_mux2")


def say(text):
    print(f"clock_power: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


for path in (arguments.odb, arguments.instances):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")

# Read the layout
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# Walk the clock network from each clock port
network = {}
queue = []
for name in arguments.clocks.split():
    port = block.findBTerm(name)
    if port is None or port.getNet() is None:
        fail(f"no net on clock port {name}")
    queue.append(port.getNet())
seen = set()
while queue:
    net = queue.pop()
    if net.getName() in seen:
        continue
    seen.add(net.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if not master.startswith(CELLS) or inst.getName() in network:
            continue
        network[inst.getName()] = inst
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                queue.append(output.getNet())
say(f"{len(network)} cells on the clock network of {arguments.clocks}")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def class_of(inst):
    master = inst.getMaster().getName()
    if "lgcp" in master:
        return "clock gate"
    if "mux2" in master:
        return "clock mux"
    if "dlygate" in master:
        return "delay cell"
    net = output_net(inst)
    if net is not None and any(iterm.isInputSignal() and iterm.getInst().getMaster().isSequential()
                               for iterm in net.getITerms()):
        return "leaf buffer"
    return "tree buffer"


def wire_length(net):
    wire = net.getWire() if net is not None else None
    if wire is None:
        return 0.0
    return wire.getLength() / units


# Read sign-off's power of each instance
power = {}
with open(arguments.instances) as handle:
    rows = list(csv.reader(handle, delimiter="\t"))
if not rows:
    fail(f"{arguments.instances} holds no rows")
header = [column.strip().lower() for column in rows[0]]
try:
    name_column = next(i for i, column in enumerate(header) if column in ("instance", "name"))
    total_column = next(i for i, column in enumerate(header) if column.startswith("total"))
except StopIteration:
    fail(f"{arguments.instances} has no instance or total column in {header}")
scale = 1000.0 if header[total_column].endswith(("_w", "(w)")) or header[total_column] == "total" else 1.0
for row in rows[1:]:
    if len(row) <= max(name_column, total_column):
        fail(f"unparsed line in {arguments.instances}: {row}")
    power[row[name_column].replace("\\", "")] = float(row[total_column]) * scale

# Sum up by class and cell
table = {}
missing = []
for name, inst in network.items():
    key = (class_of(inst), inst.getMaster().getName())
    entry = table.setdefault(key, [0, 0.0, 0.0])
    entry[0] += 1
    entry[2] += wire_length(output_net(inst))
    flat = name.replace("\\", "")
    if flat not in power:
        missing.append(flat)
        continue
    entry[1] += power[flat]
if missing:
    fail(f"{len(missing)} clock cells have no power in {arguments.instances}, first {missing[0]}")

# Report
lines = []
total = 0.0
for (kind, master), (count, milliwatts, length) in sorted(table.items(), key=lambda item: -item[1][1]):
    total += milliwatts
    lines.append((kind, master, count, milliwatts, length))
    say(f"{kind:12s} {master:22s} {count:6d} cells {milliwatts:8.3f} mW {length:10.0f} um")
say(f"total {total:.3f} mW in {len(network)} cells")
if arguments.out:
    with open(arguments.out, "w") as handle:
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        handle.write("   * - Class\n     - Cell\n     - Cells\n     - mW\n     - Wire um\n")
        for kind, master, count, milliwatts, length in lines:
            handle.write(f"   * - {kind}\n     - ``{master}``\n     - {count:,}\n     - {milliwatts:.2f}\n     - {length:,.0f}\n")
        handle.write(f"   * - total\n     -\n     - {len(network):,}\n     - {total:.2f}\n     -\n")
