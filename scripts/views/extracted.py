"""Netlists and parasitics of one level from a sign-off run"""

import hashlib
import json
import os
import re
import shutil
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def say(text):
    print(f"views: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def head(path, size=4096):
    with open(path, errors="replace") as handle:
        return handle.read(size)


def main():
    level, run, database, output = sys.argv[1:5]

    # Check that the run read this layout
    report = json.load(open(need(os.path.join(run, "report.json"))))
    status = report.get("checks", {}).get("parasitics", {}).get("status")
    if status != "pass":
        fail(f"the parasitics check of {run} has the status {status}")
    present = digest(need(database))
    if present not in report.get("inputs", {}).values():
        fail(f"{run} did not read the present {database}")
    say(f"{run} read the present {database}")

    # Copy the netlists, with and without supply connections
    netlists = [("final.v", f"{level}.v"), ("final.pg.v", f"{level}_lvs.v")]
    for name, target in netlists:
        source = need(os.path.join(run, "layout", name))
        if not re.search(rf"^module {level}\s*\(", open(source).read(), re.M):
            fail(f"{source} holds no module {level}")
        shutil.copyfile(source, os.path.join(output, target))
        say(f"wrote {os.path.join(output, target)}")
    supplies = open(os.path.join(output, f"{level}_lvs.v")).read()
    if not re.search(r"\.VDD\(VDD\)", supplies):
        fail(f"{level}_lvs.v connects no cell to VDD")

    # Copy the parasitics of every corner
    for corner in CORNERS:
        source = need(os.path.join(run, "parasitics", f"{corner}.spef"))
        if f'*DESIGN "{level}"' not in head(source):
            fail(f"{source} is not of {level}")
        target = os.path.join(output, f"{level}_{corner}.spef")
        shutil.copyfile(source, target)
        say(f"wrote {target}")


main()
