#!/usr/bin/env python3
# Results document
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = {"channelizer": "partition", "jacksmelt": "top"}
MODES = ["func", "shift", "capture"]
CORNERS = {"slow_1p08V_125C": "slow", "fast_1p32V_m40C": "fast"}
SIDES = {"setup": ["setup", "recovery", "output_setup"], "hold": ["hold", "removal", "output_hold"]}
LOADS = {"func": "", "shift": "-shift"}
GRID_RUNS = ["channelizer", "jacksmelt", "jacksmelt-shift"]


class Missing(Exception):
    pass


def say(text):
    print(f"results: {text}", flush=True)


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def read_json(path):
    if not os.path.isfile(path):
        raise Missing(f"{relative(path)} is missing")
    with open(path) as handle:
        try:
            return json.load(handle)
        except json.JSONDecodeError as error:
            raise Missing(f"{relative(path)} is not valid JSON: {error}")


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise Missing(f"{where} is not a number: {value!r}")
    return value


def field(table, key, where):
    if not isinstance(table, dict) or key not in table:
        raise Missing(f"{where} has no {key}")
    return table[key]


digests = {}


def sha256(path):
    if path not in digests:
        hasher = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
        digests[path] = hasher.hexdigest()
    return digests[path]


# Format figures
def ns(value):
    return f"{value:+.3f}" if value != 0 else "0.000"


def count(value):
    return f"{int(value):,}"


def table(header, rows, title=None, widths=None):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell)
            if not text:
                raise Missing(f"an empty cell in the table {title or header}")
            lines.append(f"   {'* -' if index == 0 else '  -'} {text}")
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    words = text.split()
    lines = []
    line = ""
    for word in words:
        if line and len(line) + 1 + len(word) > 100:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def sentence_list(names):
    names = list(names)
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


# Read the run record
def read_record(path):
    if not os.path.isfile(path):
        raise Missing(f"the run record {relative(path)} is missing (give it with --runs)")
    with open(path, "rb") as handle:
        try:
            record = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise Missing(f"{relative(path)} is not valid TOML: {error}")
    runs = {}
    for section, names in [("signoff", [f"{level}{suffix}" for level in LEVELS for suffix in LOADS.values()]),
                           ("grid-drop", GRID_RUNS)]:
        entries = field(record, section, relative(path))
        for name in names:
            run = field(entries, name, f"[{section}] of {relative(path)}")
            if not isinstance(run, str) or not run.strip():
                raise Missing(f"[{section}] {name} of {relative(path)} names no run")
            runs[(section, name)] = run.strip()
        for name in entries:
            if name not in names:
                raise Missing(f"[{section}] of {relative(path)} names an unknown folder {name}")
    for section in record:
        if section not in ("signoff", "grid-drop"):
            raise Missing(f"{relative(path)} has an unknown table [{section}]")
    return runs


# Read a path report
ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+){1,5})(?:[v^]\s+)?(\S.*)$")
DESCRIPTION = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((ideal|propagated)\)"
    r"|clock uncertainty|clock reconvergence pessimism|library (setup|hold|recovery|removal) time"
    r"|clock gating (setup|hold) time|(input|output) external delay|data (arrival|required) time"
    r"|max_delay|min_delay|time borrowed from endpoint|\S+ \(\S+\))$")
OTHER = [
    re.compile(r"^$"),
    re.compile(r"^-+$"),
    re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$"),
    re.compile(r"^\[WARNING STA-1010\] No common period was found between clocks \S+ and \S+\.$"),
]


def read_paths(path, path_type):
    if not os.path.isfile(path):
        raise Missing(f"{relative(path)} is missing")
    paths = []
    current = {}
    continued = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line_number, line in enumerate(lines, 1):
        where = f"{relative(path)}:{line_number}"
        if continued and re.match(r"^\s+\(.+\)$", line):
            continued = False
            continue
        continued = False
        found = re.match(r"^(Startpoint|Endpoint): (\S+)(?: \(.+\))?$", line)
        if found:
            if found.group(1) == "Startpoint":
                current = {"startpoint": found.group(2)}
            elif "startpoint" not in current:
                raise Missing(f"{where}: an endpoint without a startpoint")
            else:
                current["endpoint"] = found.group(2)
            continued = True
            continue
        found = re.match(r"^Path Group: (.+)$", line)
        if found:
            current["group"] = found.group(1)
            continue
        found = re.match(r"^Path Type: (max|min)$", line)
        if found:
            if found.group(1) != path_type:
                raise Missing(f"{where}: a {found.group(1)} path in a report of {path_type} paths")
            current["type"] = found.group(1)
            continue
        if line == "No paths found.":
            continue
        if any(pattern.match(line) for pattern in OTHER):
            continue
        found = ROW.match(line)
        if found:
            description = found.group(2)
            slack = re.match(r"^slack \((MET|VIOLATED)\)$", description)
            if slack:
                value = float(found.group(1).split()[-1])
                if sorted(current) != ["endpoint", "group", "startpoint", "type"]:
                    raise Missing(f"{where}: a slack without its path's header")
                if (slack.group(1) == "MET") != (value >= 0):
                    raise Missing(f"{where}: slack {value} marked {slack.group(1)}")
                paths.append(dict(current, slack=value))
                current = {}
                continue
            if DESCRIPTION.match(description):
                continue
        raise Missing(f"{where}: unread line: {line.strip()}")
    if current:
        raise Missing(f"{relative(path)}: the last path has no slack")
    if not paths:
        raise Missing(f"{relative(path)} holds no path")
    return paths


# Read a level's timing
SLACK_ITEM = re.compile(r"^(-?[0-9.]+(?:e-?\d+)?) ns \(at least (-?[0-9.]+)\), (.+?)"
                        r"(?:; (\d+) of (\d+) endpoints miss, by ([0-9.]+(?:e-?\d+)?) ns in all)?$")


def read_timing(folder, report):
    where = relative(os.path.join(folder, "report.json"))
    checks = field(report, "checks", where)
    slack = field(checks, "slack", where)
    items = {item.get("name"): item for item in field(slack, "items", where)}
    blocks = set()
    for note in field(slack, "notes", where):
        found = re.match(r"^timed by the project's Liberty views as given, not flat: (.+)$", note)
        if found:
            blocks.update(name.strip() for name in re.split(r",| and ", found.group(1)) if name.strip())
    figures = field(report, "figures", where)
    rows = {}
    for mode in MODES:
        for corner in CORNERS:
            here = os.path.join(folder, "timing", mode, corner)
            row = {"estimates": set()}
            for side, roles in SIDES.items():
                paths = read_paths(os.path.join(here, f"{side}.rpt"), "max" if side == "setup" else "min")
                worst = min(paths, key=lambda path: path["slack"])

                # Allow for the report's four digits against the figure's six
                figure = number(field(figures, f"{side}_slack_{mode}_{corner}_ns", where), where)
                if abs(worst["slack"] - figure) > 0.0006:
                    raise Missing(f"{relative(here)}/{side}.rpt gives {worst['slack']} ns, "
                                  f"but {where} gives {figure} ns")
                total = 0.0
                failing = 0
                seen = 0
                for role in roles:
                    name = f"{role}/{mode}/{corner}"
                    if name not in items:
                        continue
                    seen += 1
                    text = items[name].get("text", "")
                    found = SLACK_ITEM.match(text)
                    if not found:
                        raise Missing(f"{where}: unread slack item {name}: {text}")
                    value = float(found.group(1))
                    if found.group(4):
                        failing += int(found.group(4))
                        total -= float(found.group(6))
                    elif value < float(found.group(2)):
                        raise Missing(f"{where}: {name} misses but gives no count of endpoints")
                if not seen or f"{side}/{mode}/{corner}" not in items:
                    raise Missing(f"{where} has no {side} item for {mode} at {corner}")
                row[side] = {"wns": figure, "tns": total, "failing": failing, "worst": worst}

            # Find the SRAM and block models
            script = os.path.join(here, "sta.tcl")
            if not os.path.isfile(script):
                raise Missing(f"{relative(script)} is missing")
            with open(script) as handle:
                found = re.search(r"^set ::so::libs \[list (.*)\]$", handle.read(), re.MULTILINE)
            if not found:
                raise Missing(f"{relative(script)} names no libraries")
            role = corner.split("_")[0]
            for library in re.findall(r'"([^"]+)"', found.group(1)):
                name = os.path.basename(library)
                sram = re.match(r"^(RM_IHPSG13_\w+?)_(slow|typ|fast)_", name)
                if sram and sram.group(2) != role:
                    row["estimates"].add(f"the {sram.group(1)} model is typical only")
                for block in blocks:
                    if name.startswith(f"{block}_"):
                        row["estimates"].add(f"``{block}`` is timed by its Liberty view")
            for block in blocks:
                if f"``{block}`` is timed by its Liberty view" not in row["estimates"]:
                    raise Missing(f"{where} times {block} by its view, but {relative(script)} reads none")
            rows[(mode, corner)] = row
    return rows


# Read an IR report
IR_ITEM = re.compile(r"^(-?[0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")


def read_ir(folder, report):
    where = relative(os.path.join(folder, "report.json"))
    ir = field(field(report, "checks", where), "ir", where)
    rails = {}
    for item in field(ir, "items", where):
        found = re.match(r"^drop/(\S+)$", item.get("name", ""))
        if not found:
            raise Missing(f"{where}: unread ir item {item.get('name')}")
        text = IR_ITEM.match(item.get("text", ""))
        if not text:
            raise Missing(f"{where}: unread ir item {found.group(1)}: {item.get('text')}")
        rails[found.group(1)] = {"pct": float(text.group(1)), "limit": float(text.group(2)),
                                 "mv": float(text.group(3)), "at": text.group(4),
                                 "x": float(text.group(5)), "y": float(text.group(6)), "status": item.get("status")}
    for rail in ("VDD", "VSS"):
        if rail not in rails:
            raise Missing(f"{where} has no drop for {rail}")
    return rails


def block_power(folder, report):
    where = relative(os.path.join(folder, "report.json"))
    power = field(field(report, "checks", where), "power", where)
    counted = {}
    for note in field(power, "notes", where):
        found = re.match(r"^each (\S+) counts with the ([0-9.]+) mW of its own run$", note)
        if found:
            counted[found.group(1)] = float(found.group(2))
    return counted


# Check a script's inputs against the sign-off runs
def script_runs(name, summary, where, signoff, runs):
    used = set()
    inputs = field(summary, "inputs", where)
    if not inputs:
        raise Missing(f"{where} lists no inputs")
    for entry in inputs:
        file = field(entry, "file", where)
        parts = os.path.normpath(file).split(os.sep)
        if len(parts) >= 3 and parts[-2] in ("layout", "parasitics"):
            tail = parts[-3:]
        elif len(parts) >= 2 and parts[-1] == "report.json":
            tail = parts[-2:]
        else:
            raise Missing(f"{where}: {file} is no sign-off output")
        folder = tail[0]
        if ("signoff", folder) not in runs:
            raise Missing(f"{where}: {file} lies in no sign-off folder of the record")
        present = os.path.join(signoff, *tail)
        if not os.path.isfile(present):
            raise Missing(f"{where}: {relative(present)}, which {name} read, is missing")
        if sha256(present) != field(entry, "sha256", where):
            raise Missing(f"{name} read a {os.path.join(*tail[1:])} of {folder} other than that of run "
                          f"{runs[('signoff', folder)]} in {relative(present)}: run it again")
        used.add(runs[("signoff", folder)])
    ordered = [runs[("signoff", f"{level}{suffix}")] for level in reversed(LEVELS) for suffix in LOADS.values()]
    return [run for run in ordered if run in used]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default=f"{ROOT}/build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--scripts", default=f"{ROOT}/build/scripts", help="folder of the own checks' results")
    parser.add_argument("--runs", default=f"{ROOT}/runs/record.toml", help="record naming the runs")
    parser.add_argument("--out", default=f"{ROOT}/doc/results.rst", help="document to write")
    arguments = parser.parse_args()

    runs = read_record(arguments.runs)
    say(f"runs from {relative(arguments.runs)}")

    # Read the sign-off runs
    reports = {}
    for level in LEVELS:
        for load, suffix in LOADS.items():
            folder = os.path.join(arguments.signoff, f"{level}{suffix}")
            reports[(level, load)] = read_json(os.path.join(folder, "report.json"))
            say(f"{level} {load}: {relative(folder)}, run {runs[('signoff', f'{level}{suffix}')]}")
    timing = {}
    for level in LEVELS:
        timing[level] = read_timing(os.path.join(arguments.signoff, level), reports[(level, "func")])
        say(f"{level}: timing read in {len(MODES)} modes at {len(CORNERS)} corners")
    drops = {}
    for level in LEVELS:
        for load, suffix in LOADS.items():
            drops[(level, load)] = read_ir(os.path.join(arguments.signoff, f"{level}{suffix}"), reports[(level, load)])
    say("IR drop read at both loads")

    # Read the own checks
    flat_path = os.path.join(arguments.scripts, "flat_timing", "jacksmelt", "summary.json")
    flat = read_json(flat_path)
    flat_runs = script_runs("flat-timing", flat, relative(flat_path), arguments.signoff, runs)
    say(f"flat timing from {relative(flat_path)}, on {', '.join(flat_runs)}")
    phases_path = os.path.join(arguments.scripts, "shift_phases", "jacksmelt", "summary.json")
    phases = read_json(phases_path)
    phase_runs = script_runs("shift-phases", phases, relative(phases_path), arguments.signoff, runs)
    say(f"shift phases from {relative(phases_path)}, on {', '.join(phase_runs)}")
    sum_path = os.path.join(arguments.scripts, "ir_sum", "summary.json")
    ir_sum = read_json(sum_path)
    sum_runs = script_runs("ir-sum", ir_sum, relative(sum_path), arguments.signoff, runs)
    say(f"IR sum from {relative(sum_path)}, on {', '.join(sum_runs)}")
    grids = {}
    for name in GRID_RUNS:
        grids[name] = read_json(os.path.join(arguments.scripts, "grid_drop", name, "summary.json"))
    say("grid drop read for " + ", ".join(GRID_RUNS))

    text = write(arguments, runs, reports, timing, drops, flat, flat_runs, phases, phase_runs,
                 ir_sum, sum_runs, grids)
    temporary = arguments.out + ".part"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, arguments.out)
    say(f"wrote {relative(arguments.out)}")


def write(arguments, runs, reports, timing, drops, flat, flat_runs, phases, phase_runs, ir_sum, sum_runs, grids):
    def run_of(level, load="func"):
        return runs[("signoff", f"{level}{LOADS[load]}")]

    def figure(level, load, key):
        where = f"{relative(os.path.join(arguments.signoff, level + LOADS[load], 'report.json'))}"
        return number(field(field(reports[(level, load)], "figures", where), key, where), where)

    lines = [".. Generated by scripts/results.py (make results) from the sign-off runs and the project's own",
             "   checks. Edit the generator, not this file.", ""]
    lines += heading("Results", "=")
    lines += paragraph(
        "Jacksmelt-CHN is signed off in two levels: the partition ``channelizer``, which is placed four "
        "times, and the top ``jacksmelt``, which holds the four instances. The verdict of each run is given "
        "below, and the design counts as signed off only when both levels pass. This document gives the figures "
        "of the runs of record of both levels and of the project's own checks. It is generated by "
        "``scripts/results.py`` (``make results``), and every figure names the run that made it. A figure "
        "marked as an estimate rests on a partition's abstract, on a typical-only SRAM model, or on "
        "parasitics extracted one level at a time.")

    # Runs
    lines += heading("Runs", "-")
    rows = []
    for level, role in LEVELS.items():
        for load, suffix in LOADS.items():
            report = reports[(level, load)]
            where = relative(os.path.join(arguments.signoff, level + suffix, "report.json"))
            rows.append([run_of(level, load), f"{role} ``{level}``", "functional" if load == "func" else "shift",
                         field(report, "verdict", where), f"``{relative(os.path.join(arguments.signoff, level + suffix))}``"])
    lines += table(["Run", "Level", "Load", "Verdict", "Folder"], rows)
    shift_checks = set()
    for level in LEVELS:
        where = relative(os.path.join(arguments.signoff, level + LOADS["shift"], "report.json"))
        shift_checks.add(tuple(field(reports[(level, "shift")], "checks", where)))
    if len(shift_checks) != 1:
        raise Missing("the two shift-load runs made different checks")
    names = {"ir": "IR drop"}
    shift_names = [names.get(name, name) for name in next(iter(shift_checks))]
    lines += paragraph(f"The shift-load runs make only the {sentence_list(shift_names)} checks, "
                       f"with the activity of the random-data shift, so they are not whole sign-off runs.")
    top_inputs = field(reports[("jacksmelt", "func")], "inputs", "the top's report.json")
    partition_report = os.path.join(arguments.signoff, "channelizer", "report.json")
    read_digest = top_inputs.get("build/signoff/channelizer/report.json")
    if read_digest is None:
        raise Missing("the top's report.json lists no partition report among its inputs")
    if read_digest != sha256(partition_report):
        lines += paragraph(f"Note that run {run_of('jacksmelt')} read the report of another partition run "
                           f"than {run_of('channelizer')}, so the partition's power that it counts is that "
                           f"of the other run.")

    # Timing
    lines += heading("Setup and hold", "-")
    lines += paragraph(
        "Each level is timed in its three modes at the slow corner (1.08 V, 125 C) and the fast corner "
        "(1.32 V, -40 C) with its extracted parasitics. WNS is the worst slack of any setup, recovery or "
        "output check (or of any hold, removal or output hold check), TNS is the sum of the negative "
        "slacks, and a failing endpoint is one with a negative slack. Slacks are in ns.")
    for level, role in LEVELS.items():
        rows = []
        reasons = set()
        for mode in MODES:
            for corner, short in CORNERS.items():
                row = timing[level][(mode, corner)]
                reasons |= row["estimates"]
                marker = "estimate" if row["estimates"] else "measured"
                rows.append([mode, short] +
                            [item for side in SIDES for item in
                             (ns(row[side]["wns"]), ns(row[side]["tns"]), count(row[side]["failing"]))] + [marker])
        title = f"{role.capitalize()} ``{level}``, run {run_of(level)}"
        lines += table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Failing", "Hold WNS", "Hold TNS", "Failing",
                        "Basis"], rows, title)
        if reasons:
            lines += paragraph(f"Every figure marked as an estimate rests on a model, because "
                               f"{sentence_list(sorted(reasons))}.")
        misses = []
        for mode in MODES:
            for corner, short in CORNERS.items():
                for side in SIDES:
                    entry = timing[level][(mode, corner)][side]
                    if entry["wns"] < 0:
                        worst = entry["worst"]
                        misses.append([f"{mode}, {short}", side, ns(worst["slack"]), f"``{worst['startpoint']}``",
                                       f"``{worst['endpoint']}``"])
        if misses:
            lines += paragraph(f"The worst path of each miss of run {run_of(level)} is listed below.")
            lines += table(["Mode and corner", "Check", "Slack", "From", "To"], misses,
                           f"Worst failing paths, {role}", [14, 8, 8, 35, 35])

    # Flat timing
    lines += heading("Flat timing of the hierarchy", "-")
    where = "the flat-timing summary"
    lines += paragraph(
        f"The flat-timing script times the top with its four partitions flat, from both levels' netlists and "
        f"parasitics, with the committed constraints of each mode. Every figure is an estimate, because each "
        f"level's SPEF was extracted on its own, so the coupling between wires of the two levels near a "
        f"partition's edge is missing. The script read runs {sentence_list(flat_runs)}, and its verdict is "
        f"{field(flat, 'verdict', where)}.")
    sessions = {(field(entry, "mode", where), field(entry, "corner", where)): entry
                for entry in field(flat, "sessions", where)}
    rows = []
    for mode in MODES:
        for corner, short in CORNERS.items():
            entry = sessions.get((mode, corner))
            if entry is None:
                raise Missing(f"{where} has no session for {mode} at {corner}")
            label = f"{where}, {mode} at {corner}"
            values = []
            for side in SIDES:
                result = field(entry, side, label)
                values += [ns(number(field(result, "wns", label), label)), ns(number(field(result, "tns", label), label)),
                           count(number(field(result, "failing_endpoints", label), label))]
            annotation = field(entry, "annotation", label)
            unannotated = number(field(annotation, "drivers_without_load", label), label)
            for key in ("unannotated_drivers_with_load", "partly_annotated_drivers"):
                if number(field(annotation, key, label), label) != 0:
                    raise Missing(f"{label}: {key} is not 0, so its timing is not whole")
            rows.append([mode, short] + values + [count(unannotated)])
    lines += table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Failing", "Hold WNS", "Hold TNS", "Failing",
                    "Drivers without load"], rows, f"Flat timing (estimates), flat-timing script on "
                   f"{sentence_list(flat_runs)}")
    lines += paragraph("Every driver with a load carries parasitics. The drivers without a load (dummy loads "
                       "of the clock trees and unused SRAM read data) are left unannotated and do not count.")
    budgets = {}
    for entry in field(flat, "budgets", where):
        key = (field(entry, "corner", where), field(entry, "direction", where), field(entry, "side", where))
        worst = number(field(entry, "worst", where), where)
        if key not in budgets or worst > budgets[key][0]:
            budgets[key] = (worst, number(field(entry, "limit", where), where), field(entry, "pin", where))
    if not budgets:
        raise Missing(f"{where} lists no partition budget")
    rows = []
    for corner, short in CORNERS.items():
        for direction in ("input", "output"):
            for side in ("outside", "inside"):
                if (corner, direction, side) not in budgets:
                    raise Missing(f"{where} has no {direction} budget {side} the partitions at {corner}")
                worst, limit, pin = budgets[(corner, direction, side)]
                rows.append([short, direction, side, f"{worst:.3f}", f"{limit:.1f}", f"``{pin}``"])
    lines += paragraph("In func the script also splits each partition port's worst path at the partition "
                       "boundary. The table gives the largest share of the four instances, in ns.")
    lines += table(["Corner", "Port", "Part", "Worst", "Budget", "Pin"], rows,
                   f"Partition port budgets (estimates), flat-timing script on {sentence_list(flat_runs)}")

    # Shift phases
    lines += heading("Shift phases", "-")
    where = "the shift-phases summary"
    skew_limit = number(field(phases, "skew_limit", where), where)
    separation_limit = number(field(phases, "separation_limit", where), where)
    lines += paragraph(
        f"In shift, each scan group runs on its own phase of the test clock: group 0 is the top's own "
        f"registers and groups 1 to 4 are ``u_chan0`` to ``u_chan3``. The shift-phases script times the "
        f"clock arrival at every register of each group, flat, from runs {sentence_list(phase_runs)}. Skew "
        f"must stay under {skew_limit} ns within a group, and every pair of groups must be at least "
        f"{separation_limit} ns apart around the 50 ns cycle. Its verdict is {field(phases, 'verdict', where)}. "
        f"The figures are estimates, because each level's SPEF was extracted on its own.")
    groups = {}
    for entry in field(phases, "groups", where):
        groups[(field(entry, "corner", where), int(number(field(entry, "group", where), where)))] = entry
    rows = []
    for group in range(5):
        for corner in CORNERS:
            if (corner, group) not in groups:
                raise Missing(f"{where} has no group {group} at {corner}")
        first = groups[(next(iter(CORNERS)), group)]
        row = [str(group), f"``{field(first, 'clock', where)}``",
               count(number(field(first, "registers", where), where))]
        for corner in CORNERS:
            entry = groups[(corner, group)]
            row += [f"{number(field(entry, 'earliest', where), where):.3f} to "
                    f"{number(field(entry, 'latest', where), where):.3f}",
                    f"{number(field(entry, 'skew', where), where):.3f}"]
        rows.append(row)
    lines += table(["Group", "Clock", "Registers", "Arrival, slow", "Skew, slow", "Arrival, fast", "Skew, fast"],
                   rows, f"Clock arrival in ns, shift-phases script on {sentence_list(phase_runs)}")
    apart = {}
    for entry in field(phases, "apart", where):
        apart[(field(entry, "corner", where), int(number(field(entry, "first", where), where)),
               int(number(field(entry, "second", where), where)))] = number(field(entry, "distance", where), where)
    rows = []
    for first in range(5):
        for second in range(first + 1, 5):
            row = [f"{first} and {second}"]
            for corner in CORNERS:
                if (corner, first, second) not in apart:
                    raise Missing(f"{where} has no distance between groups {first} and {second} at {corner}")
                row.append(f"{apart[(corner, first, second)]:.3f}")
            rows.append(row)
    lines += table(["Groups", "Apart, slow", "Apart, fast"], rows,
                   f"Distance between groups in ns, shift-phases script on {sentence_list(phase_runs)}")
    scan_enable = {field(entry, "corner", where): entry for entry in field(phases, "scan_en", where)}
    rows = []
    for corner, short in CORNERS.items():
        if corner not in scan_enable:
            raise Missing(f"{where} has no scan_en figure at {corner}")
        entry = scan_enable[corner]
        rows.append([short, count(number(field(entry, "sinks", where), where)),
                     f"{number(field(entry, 'earliest', where), where):.3f} to "
                     f"{number(field(entry, 'latest', where), where):.3f}"])
    lines += paragraph(f"``scan_en`` must settle within the {number(field(phases, 'cycle', where), where):.0f} ns "
                       f"tester cycle at every scan enable pin.")
    lines += table(["Corner", "Pins", "Arrival (ns)"], rows,
                   f"``scan_en`` network, shift-phases script on {sentence_list(phase_runs)}")

    # IR drop
    lines += heading("Static IR drop", "-")
    lines += paragraph(
        "Sign-off analyses the static drop of each rail with every supply pin held at 1.2 V, at the "
        "functional load (the power of the workload test) and at the shift load (random-data shift). "
        "At the top, each partition is a black box that draws the power of its own run at its supply pins, "
        "so the top's figure is the drop from the taps to those pins and is marked as an estimate.")
    rows = []
    for level, role in LEVELS.items():
        counted = block_power(os.path.join(arguments.signoff, level), reports[(level, "func")])
        for load in LOADS:
            rails = drops[(level, load)]
            basis = "estimate" if block_power(os.path.join(arguments.signoff, level + LOADS[load]),
                                              reports[(level, load)]) or counted else "measured"
            rows.append([f"{role} ``{level}``", "functional" if load == "func" else "shift"] +
                        [f"{rails[rail]['pct']:.3f}% ({rails[rail]['mv']:.1f} mV)" for rail in ("VDD", "VSS")] +
                        [f"{rails['VDD']['limit']:.3f}%", basis, run_of(level, load)])
    lines += table(["Level", "Load", "VDD", "VSS", "Limit", "Basis", "Run"], rows, "Static drop at sign-off")
    where = "the IR-sum summary"
    worst = field(ir_sum, "worst", where)
    for level in LEVELS:
        recorded = max(drops[(level, load)][rail]["pct"] for load in LOADS for rail in ("VDD", "VSS"))
        if abs(number(field(worst, level, where), where) - recorded) > 0.001:
            raise Missing(f"{where} gives {worst[level]}% for {level}, but its sign-off runs give {recorded}%")
    margin = number(field(ir_sum, "load_margin", where), where)
    lines += paragraph(
        f"The drops of the two levels add, so the IR-sum script adds the worse rail of each level at its "
        f"heavier load and scales the sum by {margin} for the margin on the load. The sum rests on the top's "
        f"figure, so it is an estimate too.")
    partition_worst = number(field(worst, "channelizer", where), where)
    top_worst = number(field(worst, "jacksmelt", where), where)
    rows = [["Partition, heavier load", f"{partition_worst:.3f}%"],
            ["Top, heavier load", f"{top_worst:.3f}%"],
            ["Sum at the simulated load", f"{number(field(ir_sum, 'total_pct', where), where):.3f}%"],
            [f"Sum at {margin} times the load",
             f"{number(field(ir_sum, 'scaled_pct', where), where):.3f}% "
             f"(limit {number(field(ir_sum, 'limit_pct', where), where):.1f}%, {field(ir_sum, 'verdict', where)})"]]
    lines += table(["Figure", "Drop"], rows, f"IR sum (estimate), ir-sum script on {sentence_list(sum_runs)}")
    lines += paragraph(
        "The grid-drop script analyses each level's grid after placement, before the clock tree is built, "
        "with each level's measured power spread over its cells by area and the SRAMs at their own power. "
        "At the top, each partition is placed as its abstract and draws a fixed power, so those rows are "
        "estimates.")
    rows = []
    for name in GRID_RUNS:
        entry = grids[name]
        where = f"grid_drop/{name}/summary.json"
        level = field(entry, "level", where)
        if level not in LEVELS or not name.startswith(level):
            raise Missing(f"{where} is for level {level}")
        partition_mw = number(field(entry, "partition_mw", where), where)
        rows.append([f"{LEVELS[level]} ``{level}``", "shift" if name.endswith("-shift") else "functional",
                     f"{number(field(entry, 'own_mw', where), where):.1f}",
                     f"{partition_mw:.1f}" if level == "jacksmelt" else "none"] +
                    [f"{number(field(field(entry, rail, where), 'drop_pct', where), where):.3f}%" for rail in
                     ("VDD", "VSS")] +
                    [f"{number(field(entry, 'limit_pct', where), where):.3f}%",
                     "estimate" if level == "jacksmelt" else "measured", runs[("grid-drop", name)]])
    lines += table(["Level", "Load", "Own mW", "Each partition mW", "VDD", "VSS", "Limit", "Basis", "Run"], rows,
                   "Static drop at placement, grid-drop script")

    # Power
    lines += heading("Power", "-")
    lines += paragraph(
        "Power is measured at the typical corner (1.2 V, 25 C) from the activity of a bench test run "
        "without cell delays, so glitch power is left out. The functional load is the workload test and the "
        "shift load is the random-data shift. The top's total includes its four partitions, each counted at "
        "the figure that the top's run names.")
    rows = []
    for level, role in LEVELS.items():
        for load in LOADS:
            folder = os.path.join(arguments.signoff, level + LOADS[load])
            where = relative(os.path.join(folder, "report.json"))
            counted = block_power(folder, reports[(level, load)])
            partition = ", ".join(f"{value:.2f} mW each" for value in counted.values()) if counted else "none"
            activity = None
            for item in field(field(field(reports[(level, load)], "checks", where), "power", where), "items", where):
                found = re.match(r"^[0-9.]+ mW on the run (\S+), mode (\S+), corner (\S+)$", item.get("text", ""))
                if item.get("name") == "total" and found:
                    activity = found.group(1)
            if activity is None:
                raise Missing(f"{where} names no workload for its power")
            rows.append([f"{role} ``{level}``", "functional" if load == "func" else "shift", f"``{activity}``"] +
                        [f"{figure(level, load, key):.2f}" for key in ("power_mw", "clock_power_mw", "macro_power_mw")] +
                        [f"{figure(level, load, 'leakage_power_mw') * 1e3:.1f}", partition, run_of(level, load)])
    lines += table(["Level", "Load", "Activity", "Total mW", "Clock mW", "SRAM mW", "Leakage uW",
                    "Partitions counted at", "Run"], rows, "Power at the typical corner")
    for load in LOADS:
        counted = block_power(os.path.join(arguments.signoff, "jacksmelt" + LOADS[load]), reports[("jacksmelt", load)])
        own = figure("channelizer", load, "power_mw")
        for block, value in counted.items():
            if abs(value - own) > 0.005 * own + 0.01:
                lines += paragraph(
                    f"Note that the top's {'functional' if load == 'func' else 'shift'}-load run "
                    f"{run_of('jacksmelt', load)} counts each {block} at {value:.2f} mW, while the partition's "
                    f"run {run_of('channelizer', load)} measures {own:.2f} mW at that load.")

    # Size
    lines += heading("Size", "-")
    lines += paragraph("Sign-off records the size of each level from its synthesized netlist and its routed "
                       "layout. The top's cell counts leave out the cells inside the partitions, and its macro "
                       "area includes the four partitions.")
    keys = [("Cells after synthesis", "synth_cells", count),
            ("Logic cells, buffers and ties aside", "logic_cells", count),
            ("Registers", "registers", count),
            ("Placed cells", "placed_cells", count),
            ("Die (um)", None, None),
            ("Core (um)", None, None),
            ("Cell area (um2)", "cell_area_um2", lambda value: f"{value:,.0f}"),
            ("Macro area (um2)", "macro_area_um2", lambda value: f"{value:,.0f}"),
            ("Utilization", "utilisation_pct", lambda value: f"{value:.1f}%"),
            ("Wire length (um)", "wire_length_um", lambda value: f"{value:,.0f}"),
            ("Vias", "vias", count),
            ("Logic cells of every level", "all_levels_cells", count)]
    rows = []
    for label, key, form in keys:
        row = [label]
        for level in LEVELS:
            if key is None:
                prefix = "die" if label.startswith("Die") else "core"
                row.append(f"{figure(level, 'func', prefix + '_width_um'):,.2f} x "
                           f"{figure(level, 'func', prefix + '_height_um'):,.2f}")
            else:
                row.append(form(figure(level, "func", key)))
        rows.append(row)
    lines += table(["Figure"] + [f"{role.capitalize()}, {run_of(level)}" for level, role in LEVELS.items()], rows,
                   "Size")
    return "\n".join(lines).rstrip() + "\n"


if __name__ == "__main__":
    try:
        main()
    except Missing as error:
        say(f"FAIL: {error}")
        sys.exit(1)
