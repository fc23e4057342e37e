#!/usr/bin/env python3
# Four-state reset simulation
import argparse
import json
import os
import re
import subprocess
import sys

from simulation import simulate

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_MODELS = f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Sequential cells update Q 100 ps after the clock, as in the scan simulation, so that a kit flop
# behind a clock gate or mux never races the flops that feed it.
Q_DELAY_NS = 0.1


def say(text):
    print(f"reset_x: {text}", flush=True)


def stop(text):
    say(f"FAIL: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--design", default=f"{ROOT}/designs/jacksmelt.json")
parser.add_argument("--rtl", help="folder that replaces rtl/ in the design's file list")
parser.add_argument("--out", default=f"{ROOT}/build/scripts/reset_x")
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()
out = os.path.abspath(arguments.out)
os.makedirs(out, exist_ok=True)

# Collect the sources
if not os.path.exists(arguments.design):
    stop(f"design file {arguments.design} is missing")
with open(arguments.design) as handle:
    design = json.load(handle)
sources = []
for name in design["files"]:
    path = f"{ROOT}/{name}"
    if arguments.rtl and name.startswith("rtl/"):
        path = os.path.join(os.path.abspath(arguments.rtl), name[len("rtl/"):])
    if not os.path.exists(path):
        stop(f"source {path} is missing")
    sources.append(path)
say(f"{len(sources)} sources from {arguments.design}" + (f", rtl/ taken from {arguments.rtl}" if arguments.rtl else ""))

macros = [name for name in design.get("macros", []) if name.startswith("RM_")]
sram_files = [f"{SRAM_MODELS}/{name}.v" for name in macros]
sram_files += [f"{SRAM_MODELS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               f"{SRAM_MODELS}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
for path in sram_files:
    if not os.path.exists(path):
        stop(f"SRAM model {path} is missing")

# Give sequential cells a clock-to-Q delay
os.makedirs(f"{out}/cells", exist_ok=True)
with open(f"{CELL_MODELS}/sg13g2_stdcell.v") as kit:
    models, delayed = re.subn(r"^(\s*)(ihp_(?:dff|latch)\w*)\s*\(", rf"\1\2 #({Q_DELAY_NS}) (",
                              kit.read(), flags=re.M)
if delayed == 0:
    stop("no sequential primitive found in the kit's cell models")
with open(f"{out}/cells/sg13g2_stdcell.v", "w") as copy:
    copy.write(models)

# Build
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_x_tb", "-o", f"{out}/bench.vvp",
           *sources, f"{ROOT}/scripts/reset_x_tb.sv", f"{out}/cells/sg13g2_stdcell.v",
           f"{CELL_MODELS}/sg13g2_udp.v", *sram_files]
say("compiling with Icarus")
build = subprocess.run(command, capture_output=True, text=True)
with open(f"{out}/build.log", "w") as log:
    log.write(build.stdout + build.stderr)
if build.returncode != 0:
    messages = [line for line in (build.stdout + build.stderr).splitlines() if "sorry: ifnone" not in line]
    print("\n".join(messages[-30:]))
    stop(f"the bench does not compile (see {out}/build.log)")

# Run
say(f"simulating, log in {out}/run.log")
seconds, returncode, verdict = simulate(out, arguments.seed, "RESET X ")
say(f"simulated in {seconds:.0f} s")
if returncode != 0 or verdict is None:
    stop("the simulation ended without a verdict")
if not verdict.startswith("RESET X PASS"):
    stop(verdict)
say("PASS")
