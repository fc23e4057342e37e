#!/usr/bin/env python3
# Antenna ratios across partition edges
"""Run the kit's antenna deck with drivers counted only where they join.

The kit's deck marks a net as protected when any diffusion joins it, through
whatever metal, so a gate wired to a partition's pin on lower metal passes
although its driver joins only on a higher layer. The copy built here at run
time (outside the repository) counts a layer's area wherever no diffusion has
joined the net up to that layer, and judges every net without the diode
allowance.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
METAL_RATIO = 200.0
# The tool guide's closing notes for the kit let a metal ratio up to 220 stand
METAL_STAND = 220.0
METALS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
LAYER_NAMES = {"Metal1": 1, "Metal2": 2, "Metal3": 3, "Metal4": 4, "Metal5": 5,
               "TopMetal1": 6, "TopMetal2": 7}


def say(text):
    print(f"antenna_strict: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


# Strict deck
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(kit_deck, out_path):
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"deck edit '{pattern}' matched {count} times in {kit_deck}, expected 1")
    deck_dir = os.path.dirname(kit_deck)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", text)
    if count != 1:
        fail(f"script_dir matched {count} times in {kit_deck}, expected 1")
    with open(out_path, "w") as handle:
        handle.write(text)


# Report items
def read_report(path):
    tree = ET.parse(path)
    items = []
    for item in tree.getroot().iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon:") or text.startswith("box:"):
                polygon = text
            else:
                fail(f"unparsed value '{text}' in {category}")
        items.append((category, f"{cell} {polygon}", values))
    return items


def judge(items):
    gates = {}
    misses = []
    for category, polygon, values in items:
        match = re.match(r"Ant\.b_(\w+)$", category)
        if not match:
            misses.append(f"{category} at {polygon}")
            continue
        if match.group(1) not in LAYER_NAMES:
            fail(f"unknown layer in {category}")
        upto = LAYER_NAMES[match.group(1)]
        missing = [name for name in METALS[:upto] if f"{name}_ratio" not in values]
        if missing:
            fail(f"{category} at {polygon} lacks ratios {missing}")
        ratio = sum(values[f"{name}_ratio"] for name in METALS[:upto])
        layer = match.group(1)
        if polygon not in gates or ratio > gates[polygon][0]:
            gates[polygon] = (ratio, layer)
    return gates, misses


parser = argparse.ArgumentParser()
parser.add_argument("--gds", default=f"{ROOT}/build/flow/jacksmelt/eco/results/6_final.gds")
parser.add_argument("--top", default="jacksmelt")
parser.add_argument("--out", default=f"{ROOT}/build/scripts/antenna_strict")
parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds")
parser.add_argument("--mode", choices=["deep", "flat"], default="deep",
                    help="deep (hierarchical) judges each placement of a cell in its context; flat took five times as long")
arguments = parser.parse_args()

pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
kit_deck = os.path.join(pdk_root, DECK_DIR, "antenna.drc")
if not os.path.isfile(kit_deck):
    fail(f"no deck at {kit_deck}")
if not os.path.isfile(arguments.gds):
    fail(f"no layout at {arguments.gds}")
arguments.out = os.path.abspath(arguments.out)
os.makedirs(arguments.out, exist_ok=True)
deck = os.path.join(arguments.out, "antenna_strict.drc")
report = os.path.join(arguments.out, "antenna.lyrdb")
log = os.path.join(arguments.out, "antenna.log")
for stale in (report, log):
    if os.path.exists(stale):
        os.remove(stale)
strict_deck(kit_deck, deck)

say(f"strict deck on {arguments.gds} ({arguments.top}, {arguments.mode})")
try:
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={arguments.gds}",
                                 "-rd", f"topcell={arguments.top}", "-rd", f"report={report}",
                                 "-rd", f"run_mode={arguments.mode}"],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"deck ran over {arguments.timeout} s")
if result.returncode != 0:
    fail(f"klayout exited {result.returncode}, see {log}")
if not os.path.isfile(report):
    fail(f"no report at {report}")
with open(log) as handle:
    if "Ant.i" not in handle.read():
        fail(f"the deck's last rule is missing from {log}")

gates, misses = judge(read_report(report))
over = 0
standing = 0
with open(os.path.join(arguments.out, "gates.tsv"), "w") as handle:
    handle.write("ratio\tlayer\tcell and gate\n")
    for polygon, (ratio, layer) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        handle.write(f"{ratio:.1f}\t{layer}\t{polygon}\n")
        if ratio > METAL_STAND:
            over += 1
            say(f"gate ratio {ratio:.1f} up to {layer}, over {METAL_STAND:.0f}, at {polygon}")
        else:
            standing += 1
for miss in misses:
    say(f"other rule: {miss}")
worst = max((ratio for ratio, _ in gates.values()), default=0.0)
say(f"{len(gates)} gates at or over {METAL_RATIO:.0f}, worst {worst:.1f}; {standing} up to "
    f"{METAL_STAND:.0f}, {over} over; {len(misses)} items of other rules")
if over or misses:
    fail(f"{over} gates over {METAL_STAND:.0f} and {len(misses)} items of other rules")
say("PASS")
