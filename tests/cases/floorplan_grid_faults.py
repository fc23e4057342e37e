# Grid and RAM diode faults for the floorplan check
# Each case spoils a copy of a level's placed database, or its settings, and the
# floorplan check must fail on the named rule. Run it with openroad -python from
# the repository.

import os
import subprocess
import sys

import odb

CHANNELIZER_DB = os.environ.get("FLOORPLAN_CHANNELIZER_DB", "build/flow/channelizer/placed.odb")
JACKSMELT_DB = os.environ.get("FLOORPLAN_JACKSMELT_DB", "build/flow/jacksmelt/placed.odb")
OUT = os.environ.get("FLOORPLAN_FAULTS_OUT", "build/scripts/floorplan_grid_faults")
CONFIGS = {"channelizer": "flow/channelizer/config.mk", "jacksmelt": "flow/jacksmelt/config.mk"}
DATABASES = {"channelizer": CHANNELIZER_DB, "jacksmelt": JACKSMELT_DB}


def say(text):
    print(f"floorplan_grid_faults: {text}", flush=True)


def settings(level, names):
    printer = "print-settings:\n\t@" + "".join(f'echo "{name}=$({name})";' for name in names) + "\n"
    found = subprocess.run(["make", "-s", "-f", CONFIGS[level], "-f", "-", "print-settings"], input=printer,
                           capture_output=True, text=True, check=True).stdout
    return {name: float(value) for name, value in (line.split("=", 1) for line in found.splitlines() if "=" in line)}


def supply_shapes(block, layer_name):
    return [(net, swire, shape) for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
            for swire in net.getSWires() for shape in swire.getWires()
            if not shape.isVia() and shape.getTechLayer().getName() == layer_name]


def move(shape, swire):
    """Redraw a special wire shape on another wire, which may belong to the other rail."""
    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "STRIPE")
    odb.dbSBox_destroy(shape)


# Partition faults
def wide_strap(block):
    dbu = block.getDbUnitsPerMicron()
    net, swire, shape = next(entry for entry in supply_shapes(block, "TopMetal1")
                             if entry[0].getName() == "VDD" and entry[2].getDY() > entry[2].getDX())
    centre = (shape.xMin() + shape.xMax()) // 2
    odb.dbSBox_create(swire, shape.getTechLayer(), centre - 20 * dbu, shape.yMin(), centre + 20 * dbu, shape.yMax(), "STRIPE")
    return f"{net.getName()} strap at x {centre / dbu:.2f} um widened to 40 um"


def narrow_straps(block):
    drawn = round(settings("channelizer", ["STRAP_DRAWN_WIDTH"])["STRAP_DRAWN_WIDTH"] * block.getDbUnitsPerMicron())
    wide = [shape for _, _, shape in supply_shapes(block, "TopMetal1") if shape.getDX() > drawn]
    for shape in wide:
        odb.dbSBox_destroy(shape)

    # Keep only the narrow pin boxes
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in list(bterm.getBPins()):
            boxes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()
                     if box.xMax() - box.xMin() <= drawn]
            odb.dbBPin_destroy(bpin)
            replacement = odb.dbBPin_create(bterm)
            for layer, *corners in boxes:
                odb.dbBox_create(replacement, layer, *corners)
            replacement.setPlacementStatus("FIRM")
    return f"{len(wide)} widened TopMetal1 straps and their pin boxes removed"


def wide_via(block):
    entries = [(swire, shape) for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
               for swire in net.getSWires() for shape in swire.getWires()
               if shape.isVia() and shape.getBlockVia() is not None and shape.getBlockVia().getViaParams().getCutLayer().getName() == "Via1"]
    swire, shape = entries[0]
    params = shape.getBlockVia().getViaParams()
    params.setNumCutCols(2 * params.getNumCutCols())
    via = odb.dbVia_create(block, "via1_2_doubled")
    via.setViaParams(params)
    x, y = shape.getViaXY()
    odb.dbSBox_create(swire, via, x, y, "STRIPE")
    dbu = block.getDbUnitsPerMicron()
    return f"a Via1 array of {params.getNumCutCols()} columns added at x {x / dbu:.2f}, y {y / dbu:.2f} um"


# Top faults
def missing_tap(block):
    bpin = block.findBTerm("VDD").getBPins()[0]
    left = bpin.getBoxes()[0].xMin()
    odb.dbBPin_destroy(bpin)
    return f"VDD tap at x {left / block.getDbUnitsPerMicron():.2f} um removed"


def tap_in_keep_out(block):
    bterm = block.findBTerm("VSS")
    bpin = min(bterm.getBPins(), key=lambda pin: (pin.getBoxes()[0].yMin(), pin.getBoxes()[0].xMin()))
    box = bpin.getBoxes()[0]
    layer, bottom, top, width = box.getTechLayer(), box.yMin(), box.yMax(), box.xMax() - box.xMin()
    odb.dbBPin_destroy(bpin)
    left = block.getDieArea().xMin() + 100 * block.getDbUnitsPerMicron()
    replacement = odb.dbBPin_create(bterm)
    odb.dbBox_create(replacement, layer, left, bottom, left + width, top)
    replacement.setPlacementStatus("FIRM")
    return f"westmost south VSS tap moved to x {left / block.getDbUnitsPerMicron():.2f} um"


def across_straps(block):
    height = round(settings("jacksmelt", ["TOP_ACROSS_WIDTH"])["TOP_ACROSS_WIDTH"] * block.getDbUnitsPerMicron())
    return [entry for entry in supply_shapes(block, "TopMetal2") if entry[2].getDY() == height]


def swapped_bands(block):
    highest = max(shape.yMax() for _, _, shape in across_straps(block))
    band = [entry for entry in supply_shapes(block, "TopMetal2") if entry[2].yMin() > highest]
    outermost = max(band, key=lambda entry: entry[2].yMax())
    wires = {net.getName(): swire for net, swire, _ in band}
    other = {"VDD": wires["VSS"], "VSS": wires["VDD"]}
    moved = [entry for entry in band if entry is not outermost]
    for net, _, shape in moved:
        move(shape, other[net.getName()])
    return f"rails of {len(moved)} north band straps swapped, the outermost strap kept"


def sparse_across(block):
    straps = sorted((shape.yMin(), shape) for net, _, shape in across_straps(block) if net.getName() == "VDD")
    rows = sorted({y for y, _ in straps})[::2]
    removed = [shape for y, shape in straps if y in rows]
    for shape in removed:
        odb.dbSBox_destroy(shape)
    return f"{len(removed)} VDD TopMetal2 shapes in every second across row removed"


def metal_sheet(block):
    core = block.getCoreArea()
    width, height = core.xMax() - core.xMin(), core.yMax() - core.yMin()
    swire = block.findNet("VDD").getSWires()[0]
    layer = block.getDb().getTech().findLayer("TopMetal2")
    odb.dbSBox_create(swire, layer, core.xMin() + width // 10, core.yMin() + height // 10,
                      core.xMax() - width // 10, core.yMax() - height // 10, "STRIPE")
    return "one VDD TopMetal2 sheet over the middle 80% of the core"


# RAM diode faults
def ram_diode(block, ram_pattern, pin_name):
    """The diode on a RAM input's net nearest to the pin."""
    ram = next(inst for inst in block.getInsts() if ram_pattern in inst.getName() and inst.getMaster().isBlock())
    iterm = ram.findITerm(pin_name)
    _, x, y = iterm.getAvgXY()
    diodes = [term.getInst() for term in iterm.getNet().getITerms() if term.getInst().getMaster().getName() == "sg13g2_antennanp"]
    return ram, min(diodes, key=lambda inst: abs((inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 - x) + abs((inst.getBBox().yMin() + inst.getBBox().yMax()) // 2 - y))


def lost_ram_diode(block):
    ram, diode = ram_diode(block, "history", "A_ADDR[7]")
    name = diode.getName()
    odb.dbInst_destroy(diode)
    return f"diode {name} beside {ram.getName()}/A_ADDR[7] removed"


def far_ram_diode(block):
    ram, diode = ram_diode(block, "coef", "A_ADDR[0]")
    x, y = diode.getLocation()
    diode.setPlacementStatus("PLACED")
    diode.setLocation(x, y - 60 * block.getDbUnitsPerMicron())
    diode.setPlacementStatus("FIRM")
    return f"diode {diode.getName()} of {ram.getName()}/A_ADDR[0] moved 60 um away"


# Cases: name, level, edit of the database or settings override, rules that must fail
CASES = [
    ("wide_strap", "channelizer", wide_strap, ["grid/slits/TopMetal1"]),
    ("narrow_straps", "channelizer", narrow_straps, ["grid/density/TopMetal1", "grid/straps/VDD", "grid/straps/VSS"]),
    ("wide_via", "channelizer", wide_via, ["grid/via_stacks"]),
    ("metal_sheet", "jacksmelt", metal_sheet, ["grid/density/TopMetal2"]),
    ("missing_tap", "jacksmelt", missing_tap, ["grid/taps/VDD"]),
    ("tap_in_keep_out", "jacksmelt", tap_in_keep_out, ["grid/taps/VSS"]),
    ("tap_width", "jacksmelt", {"TAP_WIDTH": 80.0}, ["grid/taps/VDD", "grid/taps/VSS"]),
    ("swapped_bands", "jacksmelt", swapped_bands, ["grid/bands/north"]),
    ("sparse_across", "jacksmelt", sparse_across, ["grid/across/VDD"]),
    ("lost_ram_diode", "channelizer", lost_ram_diode, ["rams/diodes"]),
    ("far_ram_diode", "jacksmelt", far_ram_diode, ["rams/diodes"]),
]

os.makedirs(OUT, exist_ok=True)
found, missed = 0, []
for name, level, fault, rules in CASES:
    # Spoil a copy
    database, config = DATABASES[level], CONFIGS[level]
    if isinstance(fault, dict):
        config = os.path.join(OUT, f"{name}.mk")
        with open(config, "w") as file:
            file.write(f"include {os.path.abspath(CONFIGS[level])}\n")
            file.writelines(f"export {key} = {value}\n" for key, value in fault.items())
        say(f"{name}: " + ", ".join(f"{key} set to {value}" for key, value in fault.items()))
    else:
        db = odb.dbDatabase.create()
        odb.read_db(db, database)
        say(f"{name}: {fault(db.getChip().getBlock())}")
        database = os.path.join(OUT, f"{name}.odb")
        odb.write_db(db, database)
        odb.dbDatabase.destroy(db)

    # Check it
    run = subprocess.run(["openroad", "-python", "-exit", "scripts/check_floorplan.py", level, database, config],
                         capture_output=True, text=True)
    with open(os.path.join(OUT, f"{name}.log"), "w") as file:
        file.write(run.stdout + run.stderr)
    if database.startswith(OUT):
        os.remove(database)
    for rule in rules:
        lines = [line for line in run.stdout.splitlines() if line.startswith(f"FAIL  {rule}:")]
        if lines:
            found += 1
            say(f"{name}: the check failed as it must: {lines[0]}")
        else:
            missed.append(f"{name} ({rule})")
            say(f"{name}: the check did not fail on {rule}")

if missed:
    say(f"FAIL: {len(missed)} faults not found: {', '.join(missed)}")
    sys.exit(1)
say(f"PASS: the check failed on each of {found} rules")
