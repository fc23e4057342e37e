# Floorplan check

import re
import subprocess
import sys

import odb

# Outlines
PARTITION_ASPECT = 1.2
ASPECT_TOLERANCE = 0.05
PARTITION_UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE_PCT = 3.0
TOP_WIDTH_UM = 3520.0
TOP_HEIGHT_UM = 2640.0
OUTLINE_TOLERANCE_UM = 20.0

# Top placement
KEEP_OUT_UM = 400.0
CHANNEL_MAX_UM = 80.0
PIN_REACH_UM = 300.0
ABUT_TOLERANCE_UM = 0.5
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")

# Layers
SIGNAL_TOP_LAYER = "Metal5"
GRID_LAYERS = {
    "channelizer": {"Metal5", "TopMetal1"},
    "jacksmelt": {"TopMetal1", "TopMetal2"},
}
FORBIDDEN_GRID_LAYERS = {
    "channelizer": {"TopMetal2"},
    "jacksmelt": set(),
}

# Scan chains
CHAINS_PER_GROUP = 4
CHAIN_BALANCE = 0.95
SCAN_DATA_PIN = "SCD"
SYNCHRONIZER_FIRST_STAGE = "u_first_stage"

# Partition RAMs in data-flow order, south to north, with their planned orientation
PARTITION_RAMS = [
    ("history", r"history", "MX"),
    ("FFT delay", r"fft|delay", None),
    ("weight", r"weight", "R0"),
]
FOLD_RAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
COEFFICIENT_RAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
PARTITION_MASTER = "channelizer"
PARTITIONS = {
    0: ("R0", "south-west"),
    1: ("MY", "south-east"),
    2: ("R0", "north-west"),
    3: ("MY", "north-east"),
}
TOP_PIN_SIDES = [
    (r"adc_lane", "south"),
    (r"clk$", "south"),
    (r"stream_", "north"),
    (r"rst_n$|pps$|ring_", "west"),
    (r"tck$|test_mode$|scan_", "east"),
]

failures = []
passes = 0


def report(name, good, text):
    global passes
    print(f"{'PASS' if good else 'FAIL'}  {name}: {text}", flush=True)
    if good:
        passes += 1
    else:
        failures.append(name)


def microns(value):
    return value / block.getDbUnitsPerMicron()


def box_um(box):
    return tuple(microns(value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def read_settings(path, names):
    """The flow's settings as make sees them, includes and defaults too."""
    printer = "print-settings:\n\t@" + "".join(f'echo "{name}=$({name})";' for name in names) + "\n"
    found = subprocess.run(["make", "-s", "-f", path, "-f", "-", "print-settings"], input=printer,
                           capture_output=True, text=True, check=True).stdout
    return dict(line.split("=", 1) for line in found.splitlines() if "=" in line)


def pin_side(box, die):
    distances = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def macro_pin_side(inst):
    """The edge of the placed macro that holds its signal pins."""
    outline = box_um(inst.getBBox())
    found = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
            continue
        side = pin_side(box_um(iterm.getBBox()), outline)
        found[side] = found.get(side, 0) + 1
    return max(found, key=found.get) if found else None


def signal_pins():
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                yield bterm.getName(), box_um(shape), shape.getTechLayer().getName()


def check_outline(level):
    die = box_um(block.getDieArea())
    core = box_um(block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"die {width:.2f} x {height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    if level == "channelizer":
        aspect = (core[2] - core[0]) / (core[3] - core[1])
        report("outline/aspect", abs(aspect - PARTITION_ASPECT) <= ASPECT_TOLERANCE,
               f"core aspect {aspect:.3f}, planned {PARTITION_ASPECT} +- {ASPECT_TOLERANCE}")
    else:
        report("outline/size", abs(width - TOP_WIDTH_UM) <= OUTLINE_TOLERANCE_UM and abs(height - TOP_HEIGHT_UM) <= OUTLINE_TOLERANCE_UM,
               f"die {width:.1f} x {height:.1f} um, planned {TOP_WIDTH_UM:.0f} x {TOP_HEIGHT_UM:.0f} um")
    return die, core


def check_utilization(core):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isCore() or master.isBlock():
            area += microns(master.getWidth()) * microns(master.getHeight())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100 * area / core_area
    report("utilization", abs(percent - PARTITION_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
           f"{percent:.1f}% of the core with cells and macros, planned {PARTITION_UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}%")


def check_partition_rams(core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("macros/count", len(macros) == len(PARTITION_RAMS), f"{len(macros)} macros, planned {len(PARTITION_RAMS)}")
    placed = []
    for label, pattern, orientation in PARTITION_RAMS:
        found = [inst for inst in macros if re.search(pattern, inst.getName())]
        if len(found) != 1:
            report(f"macros/{label}", False, f"{len(found)} macros match /{pattern}/")
            continue
        inst = found[0]
        turned = inst.getOrient()
        side = macro_pin_side(inst)
        allowed = [orientation] if orientation else ["R0", "MX"]
        report(f"macros/{label}/orientation", turned in allowed, f"{inst.getName()} in {turned}, pins facing {side}, planned {' or '.join(allowed)}")
        report(f"macros/{label}/pins", side in ("north", "south"), f"{inst.getName()} has its pins on the {side} edge")
        placed.append((label, inst))
    heights = [box_um(inst.getBBox())[1] for _, inst in placed]
    if len(placed) == len(PARTITION_RAMS):
        report("macros/order", heights == sorted(heights), "south to north: " + ", ".join(f"{label} at y {y:.1f}" for (label, _), y in zip(placed, heights)))
        history = box_um(placed[0][1].getBBox())
        corner = max(history[0] - core[0], history[1] - core[1])
        report("macros/history/corner", corner <= CHANNEL_MAX_UM, f"history RAM {corner:.1f} um from the south-west core corner")


def check_top_macros(die):
    centre = (die[0] + die[2]) / 2
    folds = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == FOLD_RAM), key=lambda inst: inst.getBBox().xMin())
    report("macros/fold/count", len(folds) == 4, f"{len(folds)} fold RAMs, planned 4")
    for inst in folds:
        outline = box_um(inst.getBBox())
        report(f"macros/fold/{inst.getName()}", inst.getOrient() == "R0" and macro_pin_side(inst) == "south",
               f"{inst.getOrient()}, pins facing {macro_pin_side(inst)}, top edge {die[3] - outline[3]:.1f} um below the die edge")
    if len(folds) == 4:
        boxes = [box_um(inst.getBBox()) for inst in folds]
        west_gap, gap, east_gap = (boxes[index + 1][0] - boxes[index][2] for index in range(3))
        report("macros/fold/pairs", abs(west_gap) <= ABUT_TOLERANCE_UM and abs(east_gap) <= ABUT_TOLERANCE_UM,
               f"gaps within the pairs {west_gap:.2f} and {east_gap:.2f} um")
        report("macros/fold/stream_gap", boxes[1][2] < centre < boxes[2][0],
               f"gap from x {boxes[1][2]:.1f} to {boxes[2][0]:.1f} um, die centre at {centre:.1f} um")
        report("macros/fold/north", len({round(box[3], 2) for box in boxes}) == 1 and min(box[1] for box in boxes) > (die[1] + die[3]) / 2,
               "fold RAMs in one row along the north edge")
    coefficients = [inst for inst in block.getInsts() if inst.getMaster().getName() == COEFFICIENT_RAM]
    if len(coefficients) != 1:
        report("macros/coefficient", False, f"{len(coefficients)} coefficient RAMs, planned 1")
    else:
        inst = coefficients[0]
        outline = box_um(inst.getBBox())
        report("macros/coefficient", inst.getOrient() == "R0" and outline[1] >= die[1] + KEEP_OUT_UM,
               f"{inst.getOrient()} at x {outline[0]:.1f}, y {outline[1]:.1f} um, above the keep-out")


def check_partitions():
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == PARTITION_MASTER:
            index = re.findall(r"\d+", inst.getName())
            found[int(index[-1]) if index else None] = inst
    report("partitions/count", sorted(found, key=str) == sorted(PARTITIONS), f"{len(found)} instances of {PARTITION_MASTER}, planned {len(PARTITIONS)}")
    boxes = {}
    for index, (orientation, place) in PARTITIONS.items():
        if index not in found:
            continue
        inst = found[index]
        boxes[index] = box_um(inst.getBBox())
        report(f"partitions/{index}", inst.getOrient() == orientation, f"{inst.getName()} in {inst.getOrient()} at the {place}, planned {orientation}")
    if len(boxes) < len(PARTITIONS):
        return None
    south_west, south_east, north_west, north_east = (boxes[index] for index in range(4))
    report("partitions/places", south_west[2] <= south_east[0] and north_west[2] <= north_east[0] and
           south_west[3] <= north_west[1] and south_east[3] <= north_east[1], "input 0 south-west, 1 south-east, 2 north-west, 3 north-east")
    channels = {
        "centre/south": south_east[0] - south_west[2],
        "centre/north": north_east[0] - north_west[2],
        "middle/west": north_west[1] - south_west[3],
        "middle/east": north_east[1] - south_east[3],
    }
    for label, width in channels.items():
        report(f"channels/{label}", 0 < width <= CHANNEL_MAX_UM, f"{width:.2f} um, at most {CHANNEL_MAX_UM:.0f}")
    return (south_west[2] + south_east[0]) / 2


def check_keep_out(die):
    keep_out = (die[0], die[1], die[0] + KEEP_OUT_UM, die[1] + KEEP_OUT_UM)
    cells = [inst.getName() for inst in block.getInsts()
             if inst.getPlacementStatus() in PLACED and overlaps(box_um(inst.getBBox()), keep_out)]
    report("keep_out/cells", not cells, f"{len(cells)} cells or macros in the keep-out" + (f", such as {cells[0]}" if cells else ""))
    wires = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlaps(box_um(shape), keep_out):
                    wires.add(f"{net.getName()} on {shape.getTechLayer().getName()}")
        wire = net.getWire()
        if wire is not None and wire.getBBox() is not None and overlaps(box_um(wire.getBBox()), keep_out):
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path, shape = odb.dbWirePath(), odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    if overlaps(box_um(shape.shape.getBox()), keep_out):
                        wires.add(net.getName())
    report("keep_out/wires", not wires, f"{len(wires)} nets with metal in the keep-out" + (f", such as {sorted(wires)[0]}" if wires else ""))
    pins = [name for name, box, _ in signal_pins() if overlaps(box, keep_out)]
    report("keep_out/pins", not pins, f"{len(pins)} pins in the keep-out")


def check_pin_sides(level, die, channel_centre):
    wrong, placed = [], 0
    for name, box, _ in signal_pins():
        placed += 1
        side = pin_side(box, die)
        if level == "channelizer":
            planned = "south" if name.startswith("adc_sample") else "north"
        else:
            planned = next((side for pattern, side in TOP_PIN_SIDES if re.match(pattern, name)), None)
        if side != planned:
            wrong.append(f"{name} on the {side} edge, planned {planned}")
    report("pins/sides", placed > 0 and not wrong, f"{placed} pin shapes, {len(wrong)} on the wrong edge" + (f": {'; '.join(wrong[:4])}" if wrong else ""))
    if level == "jacksmelt":
        clock = [box for name, box, _ in signal_pins() if name == "clk"]
        reach = clock and clock[0][0] - (die[0] + KEEP_OUT_UM)
        report("pins/clk", bool(clock) and 0 <= reach <= PIN_REACH_UM,
               f"clk {reach:.1f} um east of the keep-out" if clock else "no clk pin")
        if channel_centre is not None:
            lanes = [box for name, box, _ in signal_pins() if name.startswith("adc_lane")]
            spread = max(abs((box[0] + box[2]) / 2 - channel_centre) for box in lanes) if lanes else None
            report("pins/adc_lanes", spread is not None and spread <= PIN_REACH_UM,
                   f"ADC lanes within {spread:.1f} um of the centre channel" if lanes else "no ADC lane pins")


def check_layers(level, settings):
    highest = settings.get("MAX_ROUTING_LAYER")
    report("layers/signals", highest == SIGNAL_TOP_LAYER, f"MAX_ROUTING_LAYER is {highest}, planned {SIGNAL_TOP_LAYER}")
    tech = db.getTech()
    limit = tech.findLayer(SIGNAL_TOP_LAYER).getRoutingLevel()
    high = sorted({f"{name} on {layer}" for name, _, layer in signal_pins() if tech.findLayer(layer).getRoutingLevel() > limit})
    report("layers/pins", not high, f"{len(high)} pins above {SIGNAL_TOP_LAYER}" + (f", such as {high[0]}" if high else ""))
    grid = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                grid |= {shape.getTechLayer().getName() for shape in swire.getWires() if not shape.isVia()}
    missing = GRID_LAYERS[level] - grid
    extra = grid & FORBIDDEN_GRID_LAYERS[level]
    report("layers/grid", not missing and not extra, f"grid on {', '.join(sorted(grid)) or 'no layer'}; planned {', '.join(sorted(GRID_LAYERS[level]))}")


def chain_loads(net):
    """The scan data pins and scan outputs that a net reaches, through buffers and inverters."""
    found, waiting, seen = [], [net], set()
    while waiting:
        net = waiting.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(bterm)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == SCAN_DATA_PIN:
                found.append(inst)
                continue
            outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            if not inst.getMaster().isSequential() and len(inputs) == 1 and len(outputs) == 1:
                waiting.append(outputs[0].getNet())
    return found


def check_chains(level):
    starts = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")), key=lambda bterm: bterm.getName())
    if level == "jacksmelt":
        starts = [bterm for bterm in starts if re.fullmatch(r"scan_in\[[0-3]\]", bterm.getName())]
    lengths, faults, most = {}, [], len(block.getInsts())
    for start in starts:
        flops, net, end = [], start.getNet(), None
        while end is None:
            loads = chain_loads(net)
            if len(loads) != 1:
                faults.append(f"{start.getName()} reaches {len(loads)} scan pins or outputs after {len(flops)} flops")
                break
            if isinstance(loads[0], odb.dbBTerm):
                end = loads[0].getName()
                break
            flops.append(loads[0])
            net = next((term.getNet() for term in loads[0].getITerms() if term.isOutputSignal() and term.getNet() is not None), None)
            if len(flops) > most:
                faults.append(f"{start.getName()} loops")
                break
        if end is None:
            continue
        lengths[start.getName()] = len(flops)
        print(f"chain {start.getName()} to {end}: {len(flops)} flops")
        if flops and SYNCHRONIZER_FIRST_STAGE in flops[-1].getName():
            faults.append(f"{start.getName()} ends on {flops[-1].getName()}")
    report("chains/count", len(lengths) == CHAINS_PER_GROUP and not faults,
           f"{len(lengths)} whole chains, planned {CHAINS_PER_GROUP}" + (f"; {'; '.join(faults[:3])}" if faults else ""))
    if lengths:
        balance = min(lengths.values()) / max(max(lengths.values()), 1)
        report("chains/balance", balance >= CHAIN_BALANCE,
               f"shortest {min(lengths.values())}, longest {max(lengths.values())} flops, ratio {balance:.3f}, at least {CHAIN_BALANCE}")


if len(sys.argv) != 4 or sys.argv[1] not in GRID_LAYERS:
    sys.exit("usage: openroad -python -exit scripts/check_floorplan.py channelizer|jacksmelt PLACED.odb FLOW_CONFIG.mk")
level, database, config = sys.argv[1:4]
print(f"checking {database} against the {level} floorplan", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
settings = read_settings(config, ["MAX_ROUTING_LAYER"])

die, core = check_outline(level)
if level == "channelizer":
    check_utilization(core)
    check_partition_rams(core)
    check_pin_sides(level, die, None)
else:
    check_keep_out(die)
    check_top_macros(die)
    channel_centre = check_partitions()
    check_pin_sides(level, die, channel_centre)
check_layers(level, settings)
check_chains(level)

print(f"{passes} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
