"""Timing views of one level across corners"""

import os
import re
import sys

CORNERS = ["slow", "typ", "fast"]


def say(text):
    print(f"views: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def arcs(path, level, corner):
    """{(pin, related pin, kind): first delay value} of one view"""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    text = open(path).read()
    if not re.match(rf"library \({level}_{corner}\)", text):
        fail(f"{path} is not the library {level}_{corner}")
    if not re.search(rf'^\s*cell \("{level}"\)', text, re.M):
        fail(f"{path} holds no cell {level}")
    found = {}
    pin = related = kind = None
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)', line)
        if match:
            pin, related, kind = match.group(1), None, None
            continue
        match = re.match(r'related_pin : "([^"]+)"', line)
        if match:
            related = match.group(1)
            continue
        match = re.match(r"timing_type : (\w+)", line)
        if match:
            kind = match.group(1)
            continue
        match = re.match(r'values\("([-0-9.e]+)', line)
        if match and kind in ("rising_edge", "max_clock_tree_path") and (pin, related, kind) not in found:
            found[(pin, related, kind)] = float(match.group(1))
    return found


def main():
    level, directory = sys.argv[1:3]
    views = {corner: arcs(os.path.join(directory, f"{level}_{corner}.lib"), level, corner) for corner in CORNERS}
    keys = set(views["slow"])
    for corner in CORNERS[1:]:
        if set(views[corner]) != keys:
            fail(f"the {corner} view of {level} has other arcs than the slow view")
    if not any(kind == "max_clock_tree_path" for _, _, kind in keys):
        fail(f"the views of {level} give no clock insertion delay")

    # Every delay must fall from slow to fast
    # A fast view written with the slow corner loaded keeps the slow clock-to-output.
    unordered = [key for key in keys if not views["slow"][key] > views["typ"][key] > views["fast"][key]]
    for pin, related, kind in sorted(unordered)[:5]:
        say(f"{pin} from {related}, {kind}: " + ", ".join(f"{views[corner][(pin, related, kind)]:.3f}" for corner in CORNERS))
    if unordered:
        fail(f"{len(unordered)} of {len(keys)} delays of {level} do not fall from slow to typical to fast")
    for pin, related, kind in sorted(keys):
        if kind == "max_clock_tree_path":
            say(f"{level} {pin} insertion delay " + ", ".join(f"{views[corner][(pin, related, kind)]:.3f}" for corner in CORNERS) + " ns")
    say(f"{level}: {len(keys)} delays fall from slow to typical to fast")


main()
