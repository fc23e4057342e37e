#!/usr/bin/env python3
# IR drop across both levels
import argparse
import hashlib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ["channelizer", "jacksmelt"]
LOADS = {"func": "", "shift": "-shift"}
LOAD_MARGIN = 1.25
LIMIT_PCT = 2.0


def say(text):
    print(f"ir_sum: {text}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", default=f"{ROOT}/build/signoff", help="folder that holds each run's report.json")
parser.add_argument("--out", default=f"{ROOT}/build/scripts/ir_sum", help="folder for summary.json")
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
summary_path = os.path.join(arguments.out, "summary.json")
if os.path.exists(summary_path):
    os.remove(summary_path)

# Read every level at both loads
missing = []
worst = {}
rails = {}
inputs = []
figures = []
for level in LEVELS:
    for load, suffix in LOADS.items():
        path = os.path.join(arguments.signoff, f"{level}{suffix}", "report.json")
        if not os.path.exists(path):
            missing.append(f"{path} is missing")
            continue
        with open(path, "rb") as handle:
            content = handle.read()
        report = json.loads(content)
        inputs.append({"level": level, "load": load, "file": path, "sha256": hashlib.sha256(content).hexdigest()})
        figure = report.get("figures", {}).get("ir_drop_pct")
        if isinstance(figure, dict):
            figure = figure.get("value")
        if not isinstance(figure, (int, float)):
            missing.append(f"{path} has no ir_drop_pct")
            continue
        say(f"{level} {load}: {figure:.4f}% ({path})")
        figures.append({"level": level, "load": load, "drop_pct": figure})
        worst[level] = max(worst.get(level, 0.0), figure)

        # Note each rail as well
        items = report.get("checks", {}).get("ir", {}).get("items", [])
        for item in items:
            found = re.match(r"drop/(\S+)$", item.get("name", ""))
            value = re.match(r"\s*([-+0-9.eE]+)", item.get("text", ""))
            if found and value:
                key = (level, found.group(1))
                rails[key] = max(rails.get(key, 0.0), float(value.group(1)))

for text in missing:
    say(f"FAIL: {text}")
if missing:
    sys.exit(1)

# Sum the levels
for (level, rail), value in sorted(rails.items()):
    say(f"{level} {rail}: {value:.4f}% at the worse load")
total = sum(worst[level] for level in LEVELS)
scaled = total * LOAD_MARGIN
say(f"partition {worst['channelizer']:.4f}% + top {worst['jacksmelt']:.4f}% = {total:.4f}% at the simulated load, "
    f"{scaled:.4f}% at {LOAD_MARGIN} times the load, limit {LIMIT_PCT}%")
verdict = "FAIL" if scaled > LIMIT_PCT else "PASS"

# Write the summary
summary = {
    "verdict": verdict,
    "units": "percent",
    "inputs": inputs,
    "figures": figures,
    "rails": [{"level": level, "rail": rail, "drop_pct": value} for (level, rail), value in sorted(rails.items())],
    "worst": {level: worst[level] for level in LEVELS},
    "total_pct": total,
    "load_margin": LOAD_MARGIN,
    "scaled_pct": scaled,
    "limit_pct": LIMIT_PCT,
}
with open(summary_path, "w") as handle:
    json.dump(summary, handle, indent=2)
say(f"summary in {summary_path}")

if verdict == "FAIL":
    say("FAIL: the two levels together drop more than the limit")
    sys.exit(1)
say("PASS")
