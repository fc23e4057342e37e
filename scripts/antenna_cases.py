#!/usr/bin/env python3
# Antenna check cases
"""Write three one-gate layouts for the strict antenna check and run it on each.

A gate on 100 um of Metal1 (ratio 232): with no driver (must fail), with its
driver joined on Metal1 (must pass), and with its driver joined only on Metal2
(must fail, although the kit's own deck passes it).
"""
import os
import subprocess
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build/scripts/antenna_cases")
EXPECT = {"none": 1, "metal1": 0, "metal2": 1}


def layout(path, driver):
    ly = db.Layout()
    ly.dbu = 0.001
    top = ly.create_cell("ANT_TEST")

    def box(layer, x1, y1, x2, y2):
        top.shapes(ly.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))

    # Gate, poly pad, contact, long Metal1
    box(1, 0, 0, 2, 1)
    box(5, 0.9, -0.3, 1.03, 1.4)
    box(5, 0.8, 1.4, 1.3, 1.9)
    box(6, 0.97, 1.57, 1.13, 1.73)
    box(8, 0.8, 1.45, 1.3, 1.85)
    box(8, 1.0, 1.5, 101.0, 1.8)
    if driver == "none":
        ly.write(path)
        return
    # Driver diffusion
    box(1, 110, 0, 111, 1)
    box(14, 109.8, -0.2, 111.2, 1.2)
    box(6, 110.42, 0.42, 110.58, 0.58)
    box(8, 110.2, 0.2, 110.8, 0.8)
    if driver == "metal1":
        box(8, 100.5, 0.2, 110.8, 0.5)
        box(8, 100.5, 0.2, 100.8, 1.8)
    else:
        box(19, 110.4, 0.4, 110.6, 0.6)
        box(19, 100.4, 1.55, 100.6, 1.75)
        box(10, 100.3, 0.3, 110.7, 0.7)
        box(10, 100.3, 0.3, 100.7, 1.8)
    ly.write(path)


os.makedirs(OUT, exist_ok=True)
wrong = 0
for driver, expected in EXPECT.items():
    gds = os.path.join(OUT, f"{driver}.gds")
    layout(gds, driver)
    result = subprocess.run(["python3", os.path.join(ROOT, "scripts/antenna_strict.py"),
                             "--gds", gds, "--top", "ANT_TEST", "--out", os.path.join(OUT, driver)],
                            capture_output=True, text=True)
    last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "(no output)"
    verdict = "as expected" if result.returncode == expected else "WRONG"
    wrong += result.returncode != expected
    print(f"antenna_cases: driver {driver:6s} exit {result.returncode}, expected {expected}, {verdict}: {last}")
print("antenna_cases: PASS" if not wrong else f"antenna_cases: FAIL: {wrong} cases wrong")
sys.exit(1 if wrong else 0)
