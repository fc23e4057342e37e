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

# Supply grid
# Kit rules for the top metals, then plan shares
SLIT_WIDTH_UM = 30.0
DENSITY_MAX_PCT = 70.0
DENSITY_MIN_PCT = 25.0
TOP_METALS = ("TopMetal1", "TopMetal2")
PARTITION_STRAP_SHARE = 0.20
TOP_ACROSS_SHARE = 0.25
TAPS_PER_EDGE = 3
STACK_BOTTOM = "Metal1"
STACK_TOP = "TopMetal1"
DRAWN_WIDTH_SETTING = {"channelizer": "STRAP_DRAWN_WIDTH", "jacksmelt": "TOP_STRAP_DRAWN_WIDTH"}
GRID_SETTINGS = ["STRAP_DRAWN_WIDTH", "TOP_STRAP_DRAWN_WIDTH", "TOP_ACROSS_WIDTH", "TAP_WIDTH", "TAP_FINGERS", "TAP_FINGER_GAP",
                 "KEEP_OUT"]

# Scan chains
CHAINS_PER_GROUP = 4
CHAIN_BALANCE = 0.95
SCAN_DATA_PIN = "SCD"
SYNCHRONIZER_FIRST_STAGE = "u_first_stage"

# RAM input diodes
# 40 um of Metal2 at its least width is 8 um2, a ratio of 40 on a RAM
# input's 0.2 um2 of gate: a fifth of the limit before the diode joins
RAM_PREFIX = "RM_IHPSG13_"
RAM_DIODE = "sg13g2_antennanp"
RAM_DIODE_REACH_UM = 40.0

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


def ram_input_wanted(iterm):
    """A RAM input that a long net can reach: driven, not a clock, not from a tie cell."""
    net = iterm.getNet()
    if not iterm.isInputSignal() or net is None or net.getSigType() != "SIGNAL":
        return False
    if iterm.getMTerm().getName().endswith("_CLK"):
        return False
    return not any(term.isOutputSignal() and term.getInst().getMaster().getName().startswith("sg13g2_tie")
                   for term in net.getITerms())


def check_ram_diodes():
    """Each driven RAM input has a fixed diode of its own on its net, beside the pin."""
    pins, faults, farthest = 0, [], 0.0
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith(RAM_PREFIX):
            continue
        for iterm in inst.getITerms():
            if not ram_input_wanted(iterm):
                continue
            pins += 1
            found, x, y = iterm.getAvgXY()
            x, y = microns(x), microns(y)
            best = None
            for term in iterm.getNet().getITerms():
                diode = term.getInst()
                if diode.getMaster().getName() != RAM_DIODE or diode.getPlacementStatus() != "FIRM":
                    continue
                box = box_um(diode.getBBox())
                distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
                if best is None or distance < best[0]:
                    best = (distance, diode.getName())
            where = f"{inst.getName()}/{iterm.getMTerm().getName()}"
            if best is None:
                faults.append(f"{where} has no fixed diode on its net")
            elif best[0] > RAM_DIODE_REACH_UM:
                faults.append(f"{where}'s nearest diode {best[1]} is {best[0]:.1f} um away")
            else:
                farthest = max(farthest, best[0])
    report("rams/diodes", pins > 0 and not faults,
           f"{pins} driven RAM inputs, {len(faults)} without a fixed diode within {RAM_DIODE_REACH_UM:.0f} um"
           + (f": {'; '.join(faults[:3])}" if faults else f", farthest {farthest:.1f} um"))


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


def figure(settings, name):
    """A number from the flow's settings, or None with a failure."""
    try:
        return float(settings.get(name, ""))
    except ValueError:
        report(f"settings/{name}", False, f"{name} is not a number in the flow's settings: '{settings.get(name, '')}'")
        return None


def supply_nets():
    return sorted((net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")), key=lambda net: net.getName())


def supply_shapes(net, layer_name):
    """The net's special wires on one layer, vias left out, in database units."""
    return [(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            for swire in net.getSWires() for shape in swire.getWires()
            if not shape.isVia() and shape.getTechLayer().getName() == layer_name]


def partition_pins(layer_name):
    """The supply pins of every partition on one layer, placed in the top's frame."""
    found = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != PARTITION_MASTER:
            continue
        transform = inst.getTransform()
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() not in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() is None or shape.getTechLayer().getName() != layer_name:
                        continue
                    low, high = odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())
                    transform.apply(low)
                    transform.apply(high)
                    found.append((min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y())))
    return found


def clip(rects, region):
    clipped = [(max(rect[0], region[0]), max(rect[1], region[1]), min(rect[2], region[2]), min(rect[3], region[3])) for rect in rects]
    return [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]


def merge(rects):
    """The union of rectangles as slabs between x edges, each with its merged y spans."""
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        joined = []
        for bottom, top in sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right):
            if joined and bottom <= joined[-1][1]:
                joined[-1][1] = max(joined[-1][1], top)
            else:
                joined.append([bottom, top])
        if joined:
            slabs.append((left, right, joined))
    return slabs


def merged_area(slabs):
    return sum((right - left) * sum(top - bottom for bottom, top in spans) for left, right, spans in slabs)


def common_spans(first, second):
    found, one, two = [], 0, 0
    while one < len(first) and two < len(second):
        bottom, top = max(first[one][0], second[two][0]), min(first[one][1], second[two][1])
        if bottom < top:
            found.append([bottom, top])
        if first[one][1] < second[two][1]:
            one += 1
        else:
            two += 1
    return found


def widest(slabs):
    """Side and corner of the largest square inside the merged metal, its width as the slit rule sees it."""
    best, corner = 0, None
    for first, (left, _, spans) in enumerate(slabs):
        for index in range(first, len(slabs)):
            if index > first:
                if slabs[index][0] != slabs[index - 1][1]:
                    break
                spans = common_spans(spans, slabs[index][2])
                if not spans:
                    break
            reach = slabs[index][1] - left
            tallest = max(spans, key=lambda span: span[1] - span[0])
            side = min(reach, tallest[1] - tallest[0])
            if side > best:
                best, corner = side, (left, tallest[0])
            if tallest[1] - tallest[0] <= reach:
                break
    return best, corner


def check_slits():
    limit = round(SLIT_WIDTH_UM * block.getDbUnitsPerMicron())
    for layer_name in TOP_METALS:
        figures, good = [], True
        for net in supply_nets():
            side, corner = widest(merge(supply_shapes(net, layer_name)))
            if corner is None:
                figures.append(f"no {net.getName()} metal")
                continue
            good = good and side <= limit
            figures.append(f"{net.getName()} at most {microns(side):.2f} um wide (at x {microns(corner[0]):.1f}, y {microns(corner[1]):.1f})")
        report(f"grid/slits/{layer_name}", good, f"{', '.join(figures)}; slits needed above {SLIT_WIDTH_UM:.0f} um")


def check_density(level, die):
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    for layer_name in TOP_METALS:
        own = [rect for net in supply_nets() for rect in supply_shapes(net, layer_name)]
        pins = partition_pins(layer_name) if level == "jacksmelt" else []
        share = 100 * microns(microns(merged_area(merge(own + pins)))) / die_area
        owned = layer_name in GRID_LAYERS[level]
        bounds = f"between {DENSITY_MIN_PCT:.0f} and {DENSITY_MAX_PCT:.0f}%" if owned else f"at most {DENSITY_MAX_PCT:.0f}%"
        sources = f"{len(own)} grid shapes" + (f" and {len(pins)} partition pin shapes" if level == "jacksmelt" else "")
        print(f"{layer_name}: supply metal covers {share:.1f}% of the die ({sources}, overlaps counted once)")
        report(f"grid/density/{layer_name}", share <= DENSITY_MAX_PCT and (share >= DENSITY_MIN_PCT or not owned),
               f"{share:.1f}% of the die, {bounds}")


def rail_pins(net, layer_name=None):
    bterms = [bterm for bterm in block.getBTerms() if bterm.getNet() is not None and bterm.getNet().getName() == net.getName()]
    return [(shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            for bterm in bterms for bpin in bterm.getBPins() for shape in bpin.getBoxes()
            if layer_name is None or shape.getTechLayer().getName() == layer_name]


def check_partition_straps(core_box):
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    nets = supply_nets()
    report("grid/straps/rails", len(nets) == 2, f"{len(nets)} supply nets: {', '.join(net.getName() for net in nets)}")
    for net in nets:
        pins = clip([box for _, box in rail_pins(net, STACK_TOP)], core_box)
        share = merged_area(merge(pins)) / core_area
        report(f"grid/straps/{net.getName()}", share >= PARTITION_STRAP_SHARE,
               f"{STACK_TOP} pins cover {100 * share:.1f}% of the core width over its height, at least {100 * PARTITION_STRAP_SHARE:.0f}%")


def tap_side(box, die_box):
    return "north" if die_box[3] - box[3] < box[1] - die_box[1] else "south"


def tap_groups(boxes, gap):
    """Pin shapes of one edge grouped into taps, fingers no more than the finger gap apart."""
    taps = []
    for box in sorted(boxes):
        if taps and box[0] - taps[-1][-1][2] <= gap:
            taps[-1].append(box)
        else:
            taps.append([box])
    return taps


def check_taps(die_box, core_box, settings):
    tap_width, fingers, finger_gap, keep_out, across_width = (
        figure(settings, name) for name in ("TAP_WIDTH", "TAP_FINGERS", "TAP_FINGER_GAP", "KEEP_OUT", "TOP_ACROSS_WIDTH"))
    if None in (tap_width, fingers, finger_gap, keep_out, across_width):
        return
    dbu = block.getDbUnitsPerMicron()
    nets = {net.getName(): net for net in supply_nets()}
    if sorted(nets) != ["VDD", "VSS"]:
        report("grid/taps/rails", False, f"supply nets {', '.join(sorted(nets))}, planned VDD and VSS")
        return
    keep_box = (die_box[0], die_box[1], die_box[0] + round(keep_out * dbu), die_box[1] + round(keep_out * dbu))
    slit = round(SLIT_WIDTH_UM * dbu)

    # Taps by edge
    # Each tap is a group of fingers, each finger a pin shape of its own.
    for name, net in nets.items():
        sides, faults = {"north": [], "south": []}, []
        for layer_name, box in rail_pins(net):
            side = tap_side(box, die_box)
            sides[side].append(box)
            if layer_name != TOP_METALS[1]:
                faults.append(f"{side} pin at x {microns(box[0]):.1f} um is on {layer_name}")
            if box[2] - box[0] > slit:
                faults.append(f"{side} finger at x {microns(box[0]):.1f} um is {microns(box[2] - box[0]):.1f} um wide")
        counts = {}
        for side, boxes in sides.items():
            taps = tap_groups(boxes, round(finger_gap * dbu))
            counts[side] = len(taps)
            for tap in taps:
                where = f"{side} tap at x {microns(tap[0][0]):.1f} um"
                if tap[-1][2] - tap[0][0] < round(tap_width * dbu):
                    faults.append(f"{where} is {microns(tap[-1][2] - tap[0][0]):.1f} um wide")
                if len(tap) != round(fingers):
                    faults.append(f"{where} has {len(tap)} fingers")
                if any(overlaps(box, keep_box) for box in tap):
                    faults.append(f"{where} lies in the keep-out")
        report(f"grid/taps/{name}", counts == {"north": TAPS_PER_EDGE, "south": TAPS_PER_EDGE} and not faults,
               f"{counts['north']} north and {counts['south']} south, planned {TAPS_PER_EDGE} each on {TOP_METALS[1]}, "
               f"at least {tap_width:.1f} um wide in {fingers:.0f} fingers of at most {SLIT_WIDTH_UM:.0f} um, "
               f"outside the {keep_out:.0f} um keep-out" + (f"; {'; '.join(faults[:4])}" if faults else ""))

    # Taps open to the die edge
    # A pad ring must reach each tap on TopMetal2 alone, so each finger runs
    # to the die edge with no shape of the other rail across its path.
    for name, net in nets.items():
        others = [shape for other, other_net in nets.items() if other != name
                  for shape in supply_shapes(other_net, TOP_METALS[1]) + [box for _, box in rail_pins(other_net, TOP_METALS[1])]]
        pins, faults, blocked = rail_pins(net, TOP_METALS[1]), [], 0
        for _, box in pins:
            south = tap_side(box, die_box) == "south"
            where = f"{'south' if south else 'north'} finger at x {microns(box[0]):.1f} um"
            reach = box[1] - die_box[1] if south else die_box[3] - box[3]
            path = (box[0], die_box[1], box[2], box[3]) if south else (box[0], box[1], box[2], die_box[3])
            crossing = [shape for shape in others if overlaps(shape, path)]
            if reach > 0:
                faults.append(f"{where} stops {microns(reach):.1f} um short of the die edge")
            if crossing:
                faults.append(f"{where} is crossed by the other rail at y {microns(crossing[0][1]):.1f} um")
            blocked += reach > 0 or bool(crossing)
        report(f"grid/taps/edge/{name}", bool(pins) and not faults,
               f"{len(pins) - blocked} of {len(pins)} {TOP_METALS[1]} fingers run to the die edge with no other rail between"
               + (f"; {'; '.join(faults[:4])}" if faults else ""))

    # Band order at each edge
    # Each rail's taps sit on its outermost TopMetal2 strap. At one edge that strap is
    # the narrow one at the core edge, outside the other rail's band, so the outer strap
    # of the other rail is left out of the comparison.
    finger_boxes = {box for net in nets.values() for _, box in rail_pins(net, TOP_METALS[1])}
    straps = {name: [shape for shape in supply_shapes(net, TOP_METALS[1]) if shape not in finger_boxes] for name, net in nets.items()}
    if not straps["VDD"] or not straps["VSS"]:
        report("grid/bands", False, f"{len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS shapes on {TOP_METALS[1]}")
        return
    north = {name: max(shapes, key=lambda shape: shape[3]) for name, shapes in straps.items()}
    south = {name: min(shapes, key=lambda shape: shape[1]) for name, shapes in straps.items()}
    outer = [shape for shape in straps["VSS"] if shape[3] > north["VSS"][1]]
    rest = [shape[3] for shape in straps["VSS"] if shape not in outer]
    highest = max(rest) if rest else die_box[1]
    report("grid/bands/north", north["VDD"][1] >= highest,
           f"VDD's outermost strap starts at y {microns(north['VDD'][1]):.2f} um, the other VSS shapes end by y "
           f"{microns(highest):.2f} um, VSS's tap strap starts at y {microns(north['VSS'][1]):.2f} um")
    outer = [shape for shape in straps["VDD"] if shape[1] < south["VDD"][3]]
    rest = [shape[1] for shape in straps["VDD"] if shape not in outer]
    lowest = min(rest) if rest else die_box[3]
    report("grid/bands/south", south["VSS"][3] <= lowest,
           f"VSS's outermost strap ends at y {microns(south['VSS'][3]):.2f} um, the other VDD shapes start from y "
           f"{microns(lowest):.2f} um, VDD's tap strap ends at y {microns(south['VDD'][3]):.2f} um")

    # Across straps between the bands
    # The straps of TOP_ACROSS_WIDTH mark the span between the bands.
    height = round(across_width * dbu)
    across = [shape for shapes in straps.values() for shape in shapes if shape[3] - shape[1] == height]
    if not across:
        report("grid/across", False, f"no {TOP_METALS[1]} strap {across_width:.1f} um high (TOP_ACROSS_WIDTH)")
        return
    span = (core_box[0], min(shape[1] for shape in across), core_box[2], max(shape[3] for shape in across))
    span_area = (span[2] - span[0]) * (span[3] - span[1])
    for name, shapes in straps.items():
        share = merged_area(merge(clip(shapes, span))) / span_area
        report(f"grid/across/{name}", share >= TOP_ACROSS_SHARE,
               f"{TOP_METALS[1]} covers {100 * share:.1f}% of the height from y {microns(span[1]):.1f} to {microns(span[3]):.1f} um "
               f"over the core width, at least {100 * TOP_ACROSS_SHARE:.0f}%")


def check_via_stacks(level, settings):
    setting = DRAWN_WIDTH_SETTING[level]
    drawn = figure(settings, setting)
    if drawn is None:
        return
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    width = round(drawn * dbu)
    lowest, highest = tech.findLayer(STACK_BOTTOM).getRoutingLevel(), tech.findLayer(STACK_TOP).getRoutingLevel()
    across_x = tech.findLayer(STACK_TOP).getDirection() == "VERTICAL"
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

    # Cut columns across the strap of each via instance, and its width there
    found, unread, over_macros = {}, [], 0
    for net in supply_nets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    continue
                via = shape.getBlockVia() or shape.getTechVia()
                if not lowest <= via.getBottomLayer().getRoutingLevel() < via.getTopLayer().getRoutingLevel() <= highest:
                    continue
                # Vias over a macro join its own supply pins
                x, y = shape.getViaXY()
                if any(macro.xMin() <= x <= macro.xMax() and macro.yMin() <= y <= macro.yMax() for macro in macros):
                    over_macros += 1
                    continue
                if not via.hasParams():
                    unread.append(via.getName())
                    continue
                params = via.getViaParams()
                cuts = params.getNumCutCols() if across_x else params.getNumCutRows()
                extent = via.getBBox().getDX() if across_x else via.getBBox().getDY()
                found.setdefault(params.getCutLayer().getName(), []).append((cuts, extent, via.getName(), x, y))

    # Columns of the stacks that fit a drawn strap
    faults, missing, total = [], [], 0
    for cut_layer, vias in sorted(found.items()):
        total += len(vias)
        most = max(vias)
        narrow = [entry for entry in vias if entry[1] <= width]
        if not narrow:
            missing.append(cut_layer)
            print(f"{cut_layer}: {len(vias)} grid vias, at most {most[0]} cut columns ({most[2]}), none as narrow as a {drawn} um strap")
            continue
        limit = max(narrow)
        faults += [f"{name} with {cuts} at x {microns(x):.2f}, y {microns(y):.2f}" for cuts, _, name, x, y in vias if cuts > limit[0]]
        print(f"{cut_layer}: {len(vias)} grid vias, at most {most[0]} cut columns ({most[2]}), "
              f"a {drawn} um strap takes {limit[0]} ({limit[2]})")
    text = (f"{total} vias from {STACK_BOTTOM} to {STACK_TOP} outside the macros ({over_macros} over macros left out), "
            f"{len(faults)} with more cut columns than the stack of a {drawn} um strap ({setting})")
    if faults:
        text += f", such as {faults[0]}"
    if missing:
        text += f"; no {' or '.join(missing)} via as narrow as that strap"
    if unread:
        text += f"; {len(unread)} vias without parameters, such as {unread[0]}"
    report("grid/via_stacks", total > 0 and not faults and not missing and not unread, text)


def check_grid(level, settings):
    die_box = tuple(getattr(block.getDieArea(), side)() for side in ("xMin", "yMin", "xMax", "yMax"))
    core_box = tuple(getattr(block.getCoreArea(), side)() for side in ("xMin", "yMin", "xMax", "yMax"))
    check_slits()
    check_density(level, box_um(block.getDieArea()))
    if level == "channelizer":
        check_partition_straps(core_box)
    else:
        check_taps(die_box, core_box, settings)
    check_via_stacks(level, settings)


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
settings = read_settings(config, ["MAX_ROUTING_LAYER"] + GRID_SETTINGS)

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
check_ram_diodes()
check_layers(level, settings)
check_grid(level, settings)
check_chains(level)

print(f"{passes} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
