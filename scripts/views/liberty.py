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


def clock_tree_paths(path):
    """{(pin, min or max, rise or fall): [values]} of the clock tree paths of one view"""
    found = {}
    pin = side = edge = None
    for line in open(path):
        line = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)', line)
        if match:
            pin, side = match.group(1), None
            continue
        if line.startswith("timing()"):
            side = None
            continue
        match = re.match(r"timing_type : (min|max)_clock_tree_path;", line)
        if match:
            side = match.group(1)
            continue
        match = re.match(r"cell_(rise|fall)\(", line)
        if match:
            edge = match.group(1)
            continue
        match = re.match(r'values\("([-0-9.e]+)"\);', line)
        if match and side:
            found.setdefault((pin, side, edge), []).append(float(match.group(1)))
    return found


def clock_arrivals(path):
    """{(port, min or max, rise or fall): latency} over the register clock pins in one report"""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    found = {}
    pins = 0
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or not all(re.fullmatch(r"-|-?[0-9]+\.[0-9]+", word) for word in words[2:]):
            fail(f"{path} line {number} is not 'port pin min_rise max_rise min_fall max_fall'")
        pins += 1
        port = words[0]
        for (side, edge), text in zip([("min", "rise"), ("max", "rise"), ("min", "fall"), ("max", "fall")], words[2:]):
            if text == "-":
                continue
            pick = min if side == "min" else max
            key = (port, side, edge)
            found[key] = pick(found.get(key, float(text)), float(text))
    if not pins:
        fail(f"{path} lists no register clock pin")
    return found, pins


def check_clock_trees(level, directory, work):
    """Each view's clock tree paths against the clock arrivals that its session reported"""
    for corner in CORNERS:
        view = os.path.join(directory, f"{level}_{corner}.lib")
        report = os.path.join(work, f"clock_arrivals_{corner}.rpt")
        written = clock_tree_paths(view)
        measured, pins = clock_arrivals(report)
        ports = sorted({key[0] for key in measured})
        for port in ports:
            for side in ("min", "max"):
                for edge in ("rise", "fall"):
                    key = (port, side, edge)
                    if key not in measured:
                        fail(f"{report} gives no {side} {edge} arrival of {port}")
                    if key not in written:
                        fail(f"{view} has no {side}_clock_tree_path {edge} value on {port}")
            say(f"{level} {port} at {corner}: clock tree paths rise {written[(port, 'min', 'rise')][0]:.4f} to "
                f"{written[(port, 'max', 'rise')][0]:.4f} ns, fall {written[(port, 'min', 'fall')][0]:.4f} to "
                f"{written[(port, 'max', 'fall')][0]:.4f} ns")
        unreported = sorted({key[0] for key in written} - set(ports))
        if unreported:
            fail(f"{view} has clock tree paths on {', '.join(unreported)}, which {report} does not give")
        differing = [(key, value) for key in sorted(measured) for value in written[key]
                     if abs(value - measured[key]) > 0.001]
        for (port, side, edge), value in differing:
            say(f"{level} {port} {side} {edge} at {corner}: view {value:.4f} ns, "
                f"register clock pins {measured[(port, side, edge)]:.4f} ns")
        if differing:
            fail(f"{len(differing)} clock tree path values of {view} differ from {report} by more than 1 ps")
        count = sum(len(values) for values in written.values())
        say(f"{level} at {corner}: {count} clock tree path values within 1 ps of {report} ({pins} clock pin arrivals)")


def main():
    level, directory, work = sys.argv[1:4]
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

    # Clock tree paths must be the measured latency
    check_clock_trees(level, directory, work)


main()
