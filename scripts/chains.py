#!/usr/bin/env python3
# Chain definition file
import argparse
import hashlib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITIONS = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]
CHAINS_PER_GROUP = 4
BALANCE = 0.95
CYCLE_SLOT_NS = 10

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


def instance_names(path):
    if not os.path.exists(path):
        say(f"FAIL: netlist {path} is missing")
        sys.exit(1)
    names = set()
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if found:
                names.add(found.group(1).lstrip("\\"))
    return names


def port_bit(name):
    found = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    return int(found.group(1)) if found else -1


parser = argparse.ArgumentParser()
parser.add_argument("--top-chains", default=f"{ROOT}/build/flow/jacksmelt/scan_chains.json")
parser.add_argument("--partition-chains", default=f"{ROOT}/build/flow/channelizer/scan_chains.json")
parser.add_argument("--top-netlist", default=default_netlist("jacksmelt"))
parser.add_argument("--partition-netlist", default=default_netlist("channelizer"))
parser.add_argument("--run", default="", help="name of the run that made the netlists")
parser.add_argument("--out", default=f"{ROOT}/doc/jacksmelt.chains")
arguments = parser.parse_args()

for path in (arguments.top_chains, arguments.partition_chains, arguments.top_netlist, arguments.partition_netlist):
    say(f"reading {path}")
top = read_chains(arguments.top_chains, "jacksmelt")
partition = read_chains(arguments.partition_chains, "channelizer")
top_names = instance_names(arguments.top_netlist)
partition_names = instance_names(arguments.partition_netlist)

# Gather the groups
groups = {0: [(chain, chain) for chain in top]}
for index, name in enumerate(PARTITIONS):
    groups[index + 1] = [(chain, {**chain, "scan_in": f"scan_in[{4 * (index + 1) + port_bit(chain['scan_in'])}]",
                                  "scan_out": f"scan_out[{4 * (index + 1) + port_bit(chain['scan_out'])}]"})
                         for chain in partition]
missing = [name for name in PARTITIONS if name not in top_names]
check("partitions", not missing, f"{len(PARTITIONS) - len(missing)} of {len(PARTITIONS)} instances in the top netlist"
      + (f", missing {', '.join(missing)}" if missing else ""))

rows = []
for group, chains in groups.items():
    names = top_names if group == 0 else partition_names
    lengths = []
    for inner, chain in chains:
        lengths.append(len(inner["cells"]))

        # Keep each chain inside its group
        ports = {port_bit(chain["scan_in"]), port_bit(chain["scan_out"])}
        inside = ports == {port_bit(chain["scan_in"])} and port_bit(chain["scan_in"]) // 4 == group
        foreign = [cell for cell in inner["cells"] if group == 0 and cell.split(".")[0] in PARTITIONS]
        check(f"group{group}/{chain['scan_in']}/ports", inside and not foreign,
              f"{chain['scan_in']} to {chain['scan_out']}" + (f", crosses into {foreign[0]}" if foreign else ""))

        # Match the netlist
        absent = [cell for cell in inner["cells"] if cell not in names]
        check(f"group{group}/{chain['scan_in']}/netlist", not absent and inner["length"] == len(inner["cells"]),
              f"{len(inner['cells'])} cells, {len(absent)} not in the netlist"
              + (f" (first {absent[0]})" if absent else "")
              + ("" if inner["length"] == len(inner["cells"]) else f", length given as {inner['length']}"))

        # Keep synchronizer first stages off the chain ends
        last = inner["cells"][-1] if inner["cells"] else ""
        check(f"group{group}/{chain['scan_in']}/end", bool(last) and not last.endswith("u_first_stage"),
              f"ends on {last}")
        rows.append((group, chain, len(inner["cells"])))

    # Balance the group
    counted = len(lengths) == CHAINS_PER_GROUP and len({port_bit(chain["scan_in"]) for _, chain in chains}) == len(lengths)
    check(f"group{group}/count", counted, f"{len(lengths)} chains on {CHAINS_PER_GROUP} ports")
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
    handle.write("# Generated by scripts/chains.py from the scan chains of both levels; edit the generator, not this file\n")
    handle.write(f"# Chains{run}: {shown(arguments.top_chains)} and {shown(arguments.partition_chains)}, "
                 f"checked against {shown(arguments.top_netlist)} (sha256 {digest(arguments.top_netlist)}) and "
                 f"{shown(arguments.partition_netlist)} (sha256 {digest(arguments.partition_netlist)})\n")
    handle.write("# chain  group  scan_in      scan_out      length  clock       rise_ns\n")
    for group, chain, length in sorted(rows, key=lambda row: port_bit(row[1]["scan_in"])):
        index = port_bit(chain["scan_in"]) % 4
        handle.write(f"c{group}_{index:<6}{group:<7}{chain['scan_in']:<13}{chain['scan_out']:<14}{length:<8}"
                     f"shift_clk{group:<3}{CYCLE_SLOT_NS * group}\n")
say(f"PASS: {len(rows)} chains written to {arguments.out}")
