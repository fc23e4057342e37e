#!/usr/bin/env python3
# Top-level sign-off configuration for the shift load
import argparse
import json
import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(__file__), ".."))

parser = argparse.ArgumentParser()
parser.add_argument("--report", default=f"{ROOT}/build/signoff/channelizer-shift/report.json",
                    help="report of the partition's shift-load run")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Partition power under the shift load
try:
    with open(arguments.report) as handle:
        report = json.load(handle)
    power = float(report["figures"]["power_mw"])
except (OSError, KeyError, TypeError, ValueError) as error:
    print(f"shift_load_config: FAIL: no partition power in {arguments.report}: {error}")
    sys.exit(1)
if power <= 0.0:
    print(f"shift_load_config: FAIL: partition power {power} mW in {arguments.report}")
    sys.exit(1)

# The whole-run configuration plus the partitions' own shift-load power
with open(arguments.out, "w") as handle:
    handle.write("# Jacksmelt-CHN top level under the shift load\n")
    handle.write(f"# Written by scripts/shift_load_config.py from {os.path.relpath(arguments.report, ROOT)}\n")
    handle.write('include = "signoff/jacksmelt.toml"\n\n[power]\n')
    handle.write(f"macro_mw.channelizer = {power:.3f}\n")
print(f"shift_load_config: each partition draws {power:.3f} mW under the shift load")
