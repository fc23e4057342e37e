"""Layout view of one level"""

import os
import re
import sys

import klayout.db as db


def say(text):
    print(f"views: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    layout = db.Layout()
    layout.read(path)
    return layout


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def region(layout, cell, index, flat):
    if index is None:
        return db.Region()
    if flat:
        return db.Region(cell.begin_shapes_rec(index))
    return db.Region(cell.shapes(index))


def instances(layout, cell):
    return {(layout.cell(one.cell_index).name, str(one.cplx_trans), str(one.a), str(one.b), one.na, one.nb)
            for one in cell.each_inst()}


class Comparison:
    """Geometry of cells in a layout against the layouts that they came from"""

    def __init__(self, layout):
        self.layout = layout
        self.layers = layer_map(layout)
        self.known = {}
        self.flattened = 0

    def same_layers(self, cell, source, source_cell, flat):
        source_layers = layer_map(source)
        for key in set(self.layers) | set(source_layers):
            mine = region(self.layout, cell, self.layers.get(key), flat)
            theirs = region(source, source_cell, source_layers.get(key), flat)
            if not (mine ^ theirs).is_empty():
                return f"layer {key[0]}/{key[1]}"
        return None

    def differs(self, name, source):
        """What differs between the cell and its source, or None"""
        if name in self.known:
            return self.known[name]
        cell = self.layout.cell(name)
        source_cell = source.cell(name)
        if cell is None:
            return "the cell is missing"
        difference = self.same_layers(cell, source, source_cell, False)
        if difference is None:
            if instances(self.layout, cell) == instances(source, source_cell):
                for child in source_cell.each_child_cell():
                    child_name = source.cell(child).name
                    inner = self.differs(child_name, source)
                    if inner is not None:
                        difference = f"{child_name}: {inner}"
                        break
            else:
                # Vias of one geometry carry other names in other files, so merged cells are compared flat.
                self.flattened += 1
                difference = self.same_layers(cell, source, source_cell, True)
        self.known[name] = difference
        return difference


def main():
    level, source_path, output = sys.argv[1:4]
    references = sys.argv[4:]

    # Read the flow's stream
    say(f"reading {source_path}")
    layout = read(source_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail(f"{source_path} has the top cells {tops}, not {level} alone")
    top = layout.cell(level)
    if top.is_empty():
        fail(f"{level} is empty")
    say(f"{level}: {layout.cells()} cells, bounding box {top.dbbox()}")

    # Compare every cell that another layout supplies
    comparison = Comparison(layout)
    used = {layout.cell(index).name for index in top.called_cells()}
    kit_rams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds")
    for name in sorted(used):
        if re.fullmatch(r"RM_IHPSG13_\dP_\d+x\d+_c\d_bm_bist", name):
            references.append(os.path.join(kit_rams, f"{name}.gds"))
    checked = 0
    for path in references:
        source = read(path)
        source_tops = [cell.name for cell in source.top_cells()]
        names = sorted(used & {cell.name for cell in source.each_cell()})
        if not names:
            fail(f"{level} uses no cell of {path}")
        for name in names:
            difference = comparison.differs(name, source)
            if difference is not None:
                fail(f"{name} differs from {path} ({difference})")
        blocks = [name for name in source_tops if name in used and len(source_tops) == 1]
        for name in blocks:
            count = sum(1 for one in top.each_inst() if layout.cell(one.cell_index).name == name)
            if count:
                placed = "once" if count == 1 else f"{count} times"
                say(f"{name}: the whole layout of {path}, placed {placed} in {level}")
        say(f"{len(names)} cells as in {path}")
        checked += len(names)
    say(f"{checked} cells checked, {comparison.flattened} compared flat")

    # Write the stream with every cell once
    # The flow's merge reads each library once more for every layout that holds it and adds up
    # cells of one name, so their shapes are doubled or tripled there.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    clean = db.Layout()
    clean.dbu = layout.dbu
    for path in references + [source_path]:
        clean.read(path, options)
    for cell in list(clean.top_cells()):
        if cell.name != level:
            clean.prune_cell(cell.cell_index(), -1)
    shapes = sum(layout.cell(index).shapes(layer).size() for index in top.called_cells() for layer in layout.layer_indexes())
    clean_top = clean.cell(level)
    clean_shapes = sum(clean.cell(index).shapes(layer).size() for index in clean_top.called_cells() for layer in clean.layer_indexes())
    clean.write(output)

    # Check the written stream against the flow's
    written = read(output)
    check = Comparison(written)
    difference = check.differs(level, layout)
    if difference is not None:
        fail(f"{output} differs from {source_path} ({difference})")
    say(f"wrote {output}: {clean_shapes} shapes in the cells below {level}, where the flow's stream has {shapes}, with the same geometry")


main()
