#!/usr/bin/env python3
# Chain definition file
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]
CHAINS_PER_GROUP = 4
BALANCE = 0.95
CYCLE_SLOT_NS = 10
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PASSING = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTING = re.compile(r"sg13g2_inv_\w+")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*")

failures = []


def say(text):
    print(f"chains: {text}", flush=True)


def check(name, good, text):
    say(f"{'PASS' if good else 'FAIL'}  {name}: {text}")
    if not good:
        failures.append(name)


def default_netlist(level):
    signed_off = f"{ROOT}/build/signoff/{level}/layout/final.v"
    if os.path.exists(signed_off):
        return signed_off
    return f"{ROOT}/build/flow/{level}/results/6_final.v"


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:12]


def read_chains(path, design):
    if not os.path.exists(path):
        say(f"FAIL: chain file {path} is missing")
        sys.exit(1)
    with open(path) as handle:
        chains = json.load(handle)
    if chains.get("design") != design:
        say(f"FAIL: {path} describes {chains.get('design')}, not {design}")
        sys.exit(1)
    return chains["chains"]


def net_list(expression):
    nets = []
    for token in re.finditer(r"\\\S+|[A-Za-z_][\w$]*(?:\[(\d+):(\d+)\]|\[\d+\])?|\d+'[bhd][0-9a-fA-Fxz]+", expression):
        text = token.group(0)
        if token.group(1) is not None:
            base = text[:text.index("[")]
            high, low = int(token.group(1)), int(token.group(2))
            step = -1 if high >= low else 1
            nets.extend(f"{base}[{index}]" for index in range(high, low + step, step))
        else:
            nets.append(text.lstrip("\\"))
    return nets


class Netlist:
    def __init__(self, path):
        if not os.path.exists(path):
            say(f"FAIL: netlist {path} is missing")
            sys.exit(1)
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        self.cells = {}
        self.sinks = defaultdict(list)
        self.port_of = {}
        for statement in text.split(";"):
            statement = re.sub(r"^endmodule\b", "", statement.strip()).strip()
            if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire"):
                continue
            assigned = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
            if assigned:
                self.port_of[net_list(assigned.group(2))[0]] = net_list(assigned.group(1))[0]
                continue
            found = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                say(f"FAIL: unread statement in {path}: {statement[:80]}")
                sys.exit(1)
            cell_type, name, body = found.group(1), found.group(2).lstrip("\\"), found.group(3)
            pins = {pin.group(1): net_list(pin.group(2)) for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body)}
            self.cells[name] = (cell_type, pins)
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS and cell_type.startswith("sg13g2_"):
                    continue
                for position, net in enumerate(nets):
                    self.sinks[net].append((name, pin, len(nets) - 1 - position))

    def output(self, name, pin):
        return self.cells[name][1][pin][0]

    def next_stops(self, net):
        stops = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", self.port_of.get(net, net)):
                stops.append(("port", self.port_of.get(net, net), inversions))
            for name, pin, bit in self.sinks[net]:
                cell_type = self.cells[name][0]
                if SCAN_FLOP.fullmatch(cell_type) and pin == "SCD":
                    stops.append(("flop", name, inversions))
                elif cell_type == "channelizer" and pin == "scan_in":
                    stops.append(("partition", (name, bit), inversions))
                elif PASSING.fullmatch(cell_type) and pin == "A":
                    queue.append((self.output(name, "X"), inversions))
                elif INVERTING.fullmatch(cell_type) and pin == "A":
                    queue.append((self.output(name, "Y"), inversions + 1))
        return stops

    def walk(self, net, label):
        cells = []
        inversions = 0
        while len(cells) <= len(self.cells):
            stops = self.next_stops(net)
            if len(stops) != 1:
                found = ", ".join(str(stop[1]) for stop in stops[:3]) or "nothing"
                check(f"{label}/trace", False, f"{len(stops)} scan elements after {cells[-1] if cells else net}: {found}")
                return cells, None, inversions
            kind, target, count = stops[0]
            inversions += count
            if kind != "flop":
                return cells, (kind, target), inversions
            cells.append(target)
            net = self.output(target, "Q")
        check(f"{label}/trace", False, "the chain loops")
        return cells, None, inversions


def port_bit(name):
    found = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    return int(found.group(1)) if found else -1


parser = argparse.ArgumentParser()
parser.add_argument("--top-chains", default=f"{ROOT}/build/flow/jacksmelt/scan_chains.json")
parser.add_argument("--partition-chains", default=f"{ROOT}/build/flow/channelizer/scan_chains.json")
parser.add_argument("--top-netlist", default=default_netlist("jacksmelt"))
parser.add_argument("--partition-netlist", default=default_netlist("channelizer"))
parser.add_argument("--run", default="", help="name of the runs that made the netlists (default: runs/record.toml)")
parser.add_argument("--out", default=f"{ROOT}/doc/jacksmelt.chains")
arguments = parser.parse_args()
if not arguments.run:
    with open(f"{ROOT}/runs/record.toml", "rb") as handle:
        runs = tomllib.load(handle)["signoff"]
    arguments.run = f"{runs['jacksmelt']} and {runs['channelizer']}"

for path in (arguments.top_chains, arguments.partition_chains, arguments.top_netlist, arguments.partition_netlist):
    say(f"reading {path}")
recorded = {0: read_chains(arguments.top_chains, "jacksmelt")}
partition_recorded = read_chains(arguments.partition_chains, "channelizer")
top = Netlist(arguments.top_netlist)
partition = Netlist(arguments.partition_netlist)
missing = [name for name in PARTITIONS if top.cells.get(name, ("",))[0] != "channelizer"]
check("partitions", not missing, f"{len(PARTITIONS) - len(missing)} of {len(PARTITIONS)} instances in the top netlist"
      + (f", missing {', '.join(missing)}" if missing else ""))
if missing:
    say(f"FAIL: {len(failures)} checks failed, {arguments.out} not written")
    sys.exit(1)

# Trace every chain from its scan input
rows = []
for group in range(5):
    lengths = []
    for index in range(CHAINS_PER_GROUP):
        scan_in = f"scan_in[{4 * group + index}]"
        label = f"group{group}/{scan_in}"
        say(f"tracing {label}")
        cells, end, inversions = top.walk(scan_in, label)
        if end is None:
            continue
        if group == 0:
            traced = cells
            reference = next((chain["cells"] for chain in recorded[0] if chain["scan_in"] == scan_in), None)
            scan_out = end[1] if end[0] == "port" else ""
            foreign = [cell for cell in cells if cell.split(".")[0] in PARTITIONS]
            check(f"{label}/ports", scan_out == f"scan_out[{4 * group + index}]" and not foreign,
                  f"{scan_in} to {scan_out or end}" + (f", crosses into {foreign[0]}" if foreign else ""))
        else:
            # Enter the partition, trace inside it, and leave it
            instance = PARTITIONS[group - 1]
            entered = end == ("partition", (instance, index)) and not cells
            check(f"{label}/entry", entered, f"reaches {end} after {len(cells)} top cells, {instance} scan_in[{index}] expected")
            inner, inner_end, inner_inversions = partition.walk(f"scan_in[{index}]", f"{label}/{instance}")
            if inner_end is None:
                continue
            inner_out = port_bit(inner_end[1]) if inner_end[0] == "port" else -1
            outside = top.cells[instance][1]["scan_out"]
            out_net = outside[len(outside) - 1 - inner_out] if 0 <= inner_out < len(outside) else ""
            tail, tail_end, tail_inversions = top.walk(out_net, f"{label}/exit") if out_net else ([], None, 0)
            scan_out = tail_end[1] if tail_end and tail_end[0] == "port" and not tail else ""
            check(f"{label}/ports", inner_out == index and scan_out == f"scan_out[{4 * group + index}]",
                  f"{scan_in} through {instance} scan_out[{inner_out}] to {scan_out or tail_end}")
            reference = next((chain["cells"] for chain in partition_recorded if chain["scan_in"] == f"scan_in[{index}]"),
                             None)
            inversions += inner_inversions + tail_inversions
            cells = [f"{instance}/{cell}" for cell in inner]
            traced = inner

        # Match the stitcher's record
        first = next((position for position, pair in enumerate(zip(traced, reference or [])) if pair[0] != pair[1]), None)
        same = reference is not None and len(traced) == len(reference) and first is None
        check(f"{label}/order", same, f"{len(traced)} cells in the netlist, {len(reference or [])} in the record"
              + (f", first difference at position {first + 1}" if first is not None else ""))

        # Keep inversions and synchronizer first stages out
        check(f"{label}/polarity", inversions == 0, f"{inversions} inverters between scan cells")
        last = cells[-1] if cells else ""
        check(f"{label}/end", bool(last) and not last.endswith("u_first_stage"), f"ends on {last}")
        lengths.append(len(cells))
        rows.append((group, index, scan_in, f"scan_out[{4 * group + index}]", cells))

    # Balance the group
    check(f"group{group}/count", len(lengths) == CHAINS_PER_GROUP, f"{len(lengths)} chains on {CHAINS_PER_GROUP} ports")
    if lengths and max(lengths) > 0:
        ratio = min(lengths) / max(lengths)
        check(f"group{group}/balance", ratio >= BALANCE,
              f"shortest {min(lengths)}, longest {max(lengths)}, ratio {ratio:.3f}, at least {BALANCE}")
    else:
        check(f"group{group}/balance", False, "no chain")

if failures:
    say(f"FAIL: {len(failures)} checks failed, {arguments.out} not written")
    sys.exit(1)


# Write the definitions
def shown(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


run = f" of {arguments.run}" if arguments.run else ""
with open(arguments.out, "w") as handle:
    handle.write("# Generated by scripts/chains.py from the final netlists of both levels; edit the generator, not this file\n")
    handle.write(f"# Netlists{run}: {shown(arguments.top_netlist)} (sha256 {digest(arguments.top_netlist)}) and "
                 f"{shown(arguments.partition_netlist)} (sha256 {digest(arguments.partition_netlist)}), "
                 f"matched with {shown(arguments.top_chains)} and {shown(arguments.partition_chains)}\n")
    handle.write("# chain  group  phase  scan_in      scan_out      length  clock       rise_ns\n")
    for group, index, scan_in, scan_out, cells in rows:
        handle.write(f"c{group}_{index:<6}{group:<7}{group:<7}{scan_in:<13}{scan_out:<14}{len(cells):<8}"
                     f"shift_clk{group:<3}{CYCLE_SLOT_NS * group}\n")
    handle.write("# chain  position  cell\n")
    for group, index, _, _, cells in rows:
        for position, cell in enumerate(cells, 1):
            handle.write(f"c{group}_{index:<6}{position:<10}{cell}\n")
say(f"PASS: {len(rows)} chains, {sum(len(row[4]) for row in rows)} cells, written to {arguments.out}")
