#!/usr/bin/env python3
# Scan input paths of the partition

import argparse
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

parser = argparse.ArgumentParser(
    description="Check that each scan input of the partition reaches only scan data pins whose "
    "flops select them with scan_en, through buffers and delay cells alone.")
parser.add_argument("--netlist", default=f"{ROOT}/build/signoff/channelizer/layout/final.v")
parser.add_argument("--ports", type=int, default=4)
arguments = parser.parse_args()


def say(text):
    print(f"scan_inputs: {text}", flush=True)


if not os.path.exists(arguments.netlist):
    say(f"FAIL: {arguments.netlist} is missing")
    sys.exit(1)
say(f"netlist {arguments.netlist}")
text = open(arguments.netlist).read()
text = re.sub(r"//[^\n]*", "", text)

# Instances and their pin connections
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
loads = {}
drivers = {}
instances = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body) if net.strip()}
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in ("X", "Y", "Q", "GCLK") or (cell.startswith("RM_") and "DOUT" in pin):
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))
say(f"{len(instances)} instances")
if not instances:
    say("FAIL: no instance was read")
    sys.exit(1)


def through_buffers(net):
    """Load pins of a net and of every buffer or delay cell it feeds."""
    found = []
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
            found += through_buffers(pins["X"])
        else:
            found.append((name, pin))
    return found


def source_of(net):
    """Net behind a chain of buffers and delay cells."""
    while net in drivers:
        name, pin = drivers[net]
        cell, pins = instances[name]
        if not cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            return net
        net = pins["A"]
    return net


# Every load of each scan input
failures = 0
for bit in range(arguments.ports):
    port = f"scan_in[{bit}]"
    reached = [(name, pin) for name, pin in through_buffers(port)
               if not instances[name][0].startswith("sg13g2_antenna")]
    if not reached:
        say(f"FAIL: {port} reaches no pin")
        failures += 1
        continue
    for name, pin in reached:
        cell, pins = instances[name]
        enable = source_of(pins.get("SCE", ""))
        if not cell.startswith("sg13g2_sdfrbpq") or pin != "SCD":
            say(f"FAIL: {port} reaches {name}/{pin} ({cell}), not a scan data pin")
            failures += 1
        elif enable != "scan_en":
            say(f"FAIL: {port} reaches {name}/SCD, whose flop selects it with {enable}, not scan_en")
            failures += 1
        else:
            say(f"{port} reaches only {name}/SCD, selected by scan_en")

if failures:
    say(f"FAIL: {failures} paths")
    sys.exit(1)
say(f"PASS: {arguments.ports} scan inputs")
