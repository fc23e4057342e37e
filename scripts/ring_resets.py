#!/usr/bin/env python3
# Ring reset crossings
import argparse
import os
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
UNITS = ["jacksmelt_pkg.sv", "sync_2ff.sv", "reset_sync.sv", "clock_gate.sv", "ring_if.sv", "regfile.sv"]
BENCH = f"{ROOT}/tests/ring_resets/ring_resets_tb.sv"
CELLS = f"{ROOT}/tb/kit_cells.sv"
TIME_LIMIT_S = 300


def say(text):
    print(f"ring_resets: {text}", flush=True)


def stop(text):
    say(f"FAIL: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default=f"{ROOT}/rtl", help="folder that replaces rtl/")
parser.add_argument("--out", default=f"{ROOT}/build/scripts/ring_resets")
parser.add_argument("--report", type=int, default=12, help="errors shown in full")
arguments = parser.parse_args()
out = os.path.abspath(arguments.out)
os.makedirs(out, exist_ok=True)

# Collect the sources
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        stop(f"{tool} is not on PATH")
rtl = os.path.abspath(arguments.rtl)
sources = [f"{rtl}/{name}" for name in UNITS] + [CELLS, BENCH]
for path in sources:
    if not os.path.exists(path):
        stop(f"source {path} is missing")
say(f"ring_if and regfile from {rtl}")

# Build
command = ["iverilog", "-g2012", "-s", "ring_resets_tb", "-o", f"{out}/bench.vvp", *sources]
say("compiling with Icarus")
build = subprocess.run(command, capture_output=True, text=True)
with open(f"{out}/build.log", "w") as log:
    log.write(build.stdout + build.stderr)
if build.returncode != 0:
    print((build.stdout + build.stderr)[-3000:])
    stop(f"the bench does not compile (see {out}/build.log)")

# Run
# Kill a run that outlives the limit, so that a hung bench fails.
say(f"simulating, log in {out}/run.log")
started = time.time()
verdict = None
with open(f"{out}/run.log", "w") as log:
    simulation = subprocess.Popen(["vvp", "-n", f"{out}/bench.vvp", f"+report={arguments.report}"], stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(TIME_LIMIT_S, simulation.kill)
    timer.start()
    for line in simulation.stdout:
        log.write(line)
        print(line, end="", flush=True)
        if line.startswith("RING RESETS "):
            verdict = line.strip()
    simulation.wait()
    timer.cancel()
seconds = time.time() - started
say(f"simulated in {seconds:.0f} s")
if seconds >= TIME_LIMIT_S:
    stop(f"the simulation did not finish within {TIME_LIMIT_S} s")
if simulation.returncode != 0 or verdict is None:
    stop("the simulation ended without a verdict")
if not verdict.startswith("RING RESETS PASS"):
    stop(verdict)
say("PASS")
