#!/usr/bin/env python3
# Scan shift simulation
import argparse
import json
import os
import re
import subprocess
import sys
import time

from simulation import simulate

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
PARTITIONS = ["u_chan0", "u_chan1", "u_chan2", "u_chan3"]
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}

# Sequential cells update Q 100 ps after the clock. With zero-delay clock buffers a flop deeper in
# the tree would otherwise sample data that a flop near the root has already changed.
Q_DELAY_NS = 0.1


def say(text):
    print(f"scan_shift: {text}", flush=True)


def stop(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def default_netlist(level):
    signed_off = f"{ROOT}/build/signoff/{level}/layout/final.v"
    if os.path.exists(signed_off):
        return signed_off
    return f"{ROOT}/build/flow/{level}/results/6_final.v"


def read_netlist(path):
    if not os.path.exists(path):
        stop(f"netlist {path} is missing")
    instances = {}
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if found:
                ports[found.group(3)] = found.group(2).strip() if found.group(2) else ""
                continue
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if found and found.group(1) not in KEYWORDS:
                instances[found.group(2).lstrip("\\")] = found.group(1)
    return instances, ports


def read_chains(path, design):
    if not os.path.exists(path):
        stop(f"chain file {path} is missing")
    with open(path) as handle:
        chains = json.load(handle)
    if chains.get("design") != design:
        stop(f"{path} describes {chains.get('design')}, not {design}")
    for chain in chains["chains"]:
        if chain["length"] != len(chain["cells"]):
            stop(f"{path}: chain {chain['scan_in']} gives length {chain['length']} for {len(chain['cells'])} cells")
    return chains["chains"]


def port_bit(name):
    found = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
    if not found:
        stop(f"unexpected scan port {name}")
    return int(found.group(1))


def reference(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["channelizer", "jacksmelt"])
parser.add_argument("--netlist")
parser.add_argument("--chains")
parser.add_argument("--partition-netlist")
parser.add_argument("--partition-chains")
parser.add_argument("--out")
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

level = arguments.level
out = os.path.abspath(arguments.out or f"{ROOT}/build/scripts/scan_shift/{level}")
os.makedirs(f"{out}/cells", exist_ok=True)
partition_netlist = arguments.partition_netlist or default_netlist("channelizer")
partition_chains = arguments.partition_chains or f"{ROOT}/build/flow/channelizer/scan_chains.json"

# Collect the chains of every group
cells = []
chain_rows = []
netlists = []

if level == "channelizer":
    netlist = arguments.netlist or partition_netlist
    say(f"partition netlist {netlist}")
    say(f"partition chains {arguments.chains or partition_chains}")
    instances, ports = read_netlist(netlist)
    netlists.append(netlist)
    partition_ports = ports
    groups = [(1, "", instances, read_chains(arguments.chains or partition_chains, "channelizer"))]
else:
    netlist = arguments.netlist or default_netlist("jacksmelt")
    top_chains = arguments.chains or f"{ROOT}/build/flow/jacksmelt/scan_chains.json"
    say(f"top netlist {netlist}")
    say(f"top chains {top_chains}")
    say(f"partition netlist {partition_netlist}")
    say(f"partition chains {partition_chains}")
    instances, ports = read_netlist(netlist)
    inner, partition_ports = read_netlist(partition_netlist)
    netlists += [netlist, partition_netlist]
    for name in PARTITIONS:
        if instances.get(name) != "channelizer":
            stop(f"the top netlist has no channelizer instance {name}")
    groups = [(0, "", instances, read_chains(top_chains, "jacksmelt"))]
    inner_chains = read_chains(partition_chains, "channelizer")
    for index, name in enumerate(PARTITIONS):
        groups.append((index + 1, f"{name}.", inner, inner_chains))

for group, prefix, names, chains in groups:
    if len(chains) != 4:
        stop(f"group {group} has {len(chains)} chains, not 4")
    for chain in chains:
        inner_bit = port_bit(chain["scan_in"])
        if port_bit(chain["scan_out"]) != inner_bit:
            stop(f"chain {chain['scan_in']} ends on {chain['scan_out']}")
        top_bit = inner_bit if group == 0 else 4 * group + inner_bit
        first = len(cells)
        for name in chain["cells"]:
            master = names.get(name)
            if master is None:
                stop(f"cell {prefix}{name} of chain {chain['scan_in']} is not in the netlist")
            if not master.startswith("sg13g2_sdf"):
                stop(f"cell {prefix}{name} is a {master}, not a scan flop")
            path = "dut." + ".".join(reference(part) for part in ([prefix.rstrip(".")] if prefix else []) + [name])
            cells.append((group, f"{prefix}{name}", path))
        chain_rows.append((group, top_bit, len(cells) - first, first))
        say(f"group {group} chain scan_in[{top_bit}]: {len(cells) - first} cells")

longest = max(row[2] for row in chain_rows)

# Write the chain tables and the cell references
with open(f"{out}/scan_shift_chains.svh", "w") as include:
    include.write(f"localparam int CHAINS = {len(chain_rows)};\n")
    include.write(f"localparam int CELLS = {len(cells)};\n")
    include.write(f"localparam int LONGEST = {longest};\n\n")
    include.write("int cell_group [CELLS];\nstring cell_name [CELLS];\n")
    include.write("int chain_group [CHAINS];\nint chain_port_bit [CHAINS];\n")
    include.write("int chain_length [CHAINS];\nint chain_first [CHAINS];\n\n")
    include.write("initial begin\n")
    for index, (group, top_bit, length, first) in enumerate(chain_rows):
        include.write(f"  chain_group[{index}] = {group}; chain_port_bit[{index}] = {top_bit}; "
                      f"chain_length[{index}] = {length}; chain_first[{index}] = {first};\n")
    for index, (group, name, path) in enumerate(cells):
        include.write(f"  cell_group[{index}] = {group}; cell_name[{index}] = \"{name}\";\n")
    include.write("end\n")

with open(f"{out}/scan_shift_cells.svh", "w") as include:
    include.write("task automatic sample_cells();\n")
    for index, (group, name, path) in enumerate(cells):
        include.write(f"  q_now[{index}] = {path}.Q;\n  d_now[{index}] = {path}.D;\n")
    include.write("endtask\n\n")
    for index, (group, name, path) in enumerate(cells):
        include.write(f"always @(posedge {path}.CLK) clock_edge({index});\n")
say(f"{len(chain_rows)} chains, {len(cells)} cells, {longest} tester cycles a load")

# Give sequential cells a clock-to-Q delay
with open(f"{CELL_MODELS}/sg13g2_stdcell.v") as kit:
    models, delayed = re.subn(r"^(\s*)(ihp_(?:dff|latch)\w*)\s*\(", rf"\1\2 #({Q_DELAY_NS}) (",
                              kit.read(), flags=re.M)
if delayed == 0:
    stop("no sequential primitive found in the kit's cell models")
with open(f"{out}/cells/sg13g2_stdcell.v", "w") as copy:
    copy.write(models)
say(f"{delayed} sequential primitives given {Q_DELAY_NS} ns clock-to-Q")

# Build the bench
macros = set()
for path in netlists:
    with open(path) as netlist:
        macros.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist.read(), flags=re.M))
sram_files = [f"{SRAM_MODELS}/{macro}.v" for macro in sorted(macros)]
sram_files += [f"{SRAM_MODELS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               f"{SRAM_MODELS}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
for path in sram_files:
    if not os.path.exists(path):
        stop(f"SRAM model {path} is missing")
channel_width = partition_ports.get("wt_channel", "")
defines = ["-DFUNCTIONAL"] + (["-DTOP_LEVEL"] if level == "jacksmelt" else [])
if channel_width:
    channel_bits = int(re.match(r"\[(\d+)", channel_width).group(1)) + 1
    defines.append(f"-DCHANNEL_BITS={channel_bits}")
command = ["iverilog", "-g2012", *defines, "-I", out, "-s", "scan_shift_tb", "-o", f"{out}/bench.vvp",
           f"{ROOT}/scripts/scan_shift_tb.sv", *netlists, f"{out}/cells/sg13g2_stdcell.v",
           f"{CELL_MODELS}/sg13g2_udp.v", *sram_files]
say("compiling with Icarus")
started = time.time()
build = subprocess.run(command, capture_output=True, text=True)
with open(f"{out}/build.log", "w") as log:
    log.write(build.stdout + build.stderr)
messages = [line for line in (build.stdout + build.stderr).splitlines() if "sorry: ifnone" not in line]
if build.returncode != 0:
    print("\n".join(messages[-30:]))
    stop(f"the bench does not compile (see {out}/build.log)")
say(f"compiled in {time.time() - started:.0f} s")

# Run it
say(f"simulating, log in {out}/run.log")
seconds, returncode, verdict = simulate(out, arguments.seed, "SCAN SHIFT ")
say(f"simulated in {seconds:.0f} s")
if returncode != 0 or verdict is None:
    stop("the simulation ended without a verdict")
if not verdict.startswith("SCAN SHIFT PASS"):
    stop(verdict)
say(f"PASS on {', '.join(netlists)}")
