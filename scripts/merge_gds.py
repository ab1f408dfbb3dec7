#!/usr/bin/env python3
"""Block GDS with its partitions and SRAMs"""

import argparse
import os
import sys
from collections import Counter

import klayout.db as db

# Activ and GatPoly
DEVICE_LAYERS = [(1, 0), (5, 0)]
ABSTRACT_SIZE = 20.0


def log(message):
    print(f"merge_gds: {message}", flush=True)


def fail(message):
    sys.exit(f"merge_gds: error: {message}")


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def read_die(def_path):
    units = None
    with open(def_path) as source:
        for line in source:
            words = line.replace("(", " ").replace(")", " ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"] and units:
                numbers = [float(word) / units for word in words[1:] if word != ";"]
                xs = numbers[0::2]
                ys = numbers[1::2]
                return db.DBox(min(xs), min(ys), max(xs), max(ys))
    fail(f"{def_path} has no UNITS or DIEAREA")


def holds_layout(cell):
    # An abstract or a cell left empty by the stream step has shapes at most, never instances.
    return cell.child_instances() > 0


def is_abstract(layout, cell):
    # A leaf cell without Activ or GatPoly that spans more than 20 um each way is an abstract: vias and fillers stay below 5 um.
    if holds_layout(cell):
        return False
    for layer, datatype in DEVICE_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None and not cell.shapes(index).is_empty():
            return False
    box = cell.dbbox()
    return box.width() > ABSTRACT_SIZE and box.height() > ABSTRACT_SIZE


def own_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.shapes(index))
        texts = {(shape.text.string, shape.text.x, shape.text.y) for shape in cell.shapes(index).each(db.Shapes.STexts)}
        if not region.is_empty() or texts:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = (region, texts)
    return shapes


def own_instances(layout, cell):
    instances = Counter()
    for instance in cell.each_inst():
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
        instances[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), array)] += 1
    return instances


class Comparison:
    """Compares cells of two layouts by name, shape by shape, down their trees"""

    def __init__(self, layout, other):
        self.layout = layout
        self.other = other
        self.known = {}

    def difference(self, name):
        if name in self.known:
            return self.known[name]
        cell = self.layout.cell(name)
        other = self.other.cell(name)
        found = None
        if cell is None or other is None:
            found = f"{name} is missing on one side"
        if found is None:
            shapes = own_shapes(self.layout, cell)
            other_shapes = own_shapes(self.other, other)
            for layer in sorted(set(shapes) | set(other_shapes)):
                region, texts = shapes.get(layer, (db.Region(), set()))
                other_region, other_texts = other_shapes.get(layer, (db.Region(), set()))
                if not (region ^ other_region).is_empty() or texts != other_texts:
                    found = f"{name} differs on layer {layer[0]}/{layer[1]}"
                    break
        if found is None and own_instances(self.layout, cell) != own_instances(self.other, other):
            found = f"{name} places other cells"
        if found is None:
            for child in sorted({self.layout.cell(index).name for index in cell.each_child_cell()}):
                found = self.difference(child)
                if found:
                    break
        self.known[name] = found
        return found


class Merge:
    """Fills abstract cells of a layout from the layouts of their own files"""

    def __init__(self, layout):
        self.layout = layout

    def fill(self, name, path, source):
        cell = self.layout.cell(name)
        comparison = Comparison(self.layout, source)
        if holds_layout(cell):
            found = comparison.difference(name)
            if found:
                fail(f"{name} already holds a layout that differs from {path}: {found}")
            log(f"{name} already holds the layout of {path}")
            return
        cell.clear()
        copied = {}
        self.copy(source, source.cell(name), cell, comparison, copied)
        log(f"filled {name} from {path} ({len(copied)} cells)")

    def copy(self, source, source_cell, cell, comparison, copied):
        # Take each child under its own name, unless a cell of that name is already there
        for index in source_cell.each_child_cell():
            child = source.cell(index)
            if index in copied:
                continue
            existing = self.layout.cell(child.name)
            if existing is None:
                target = self.layout.create_cell(child.name)
                self.copy(source, child, target, comparison, copied)
            elif not holds_layout(existing) and holds_layout(child):
                existing.clear()
                target = existing
                self.copy(source, child, target, comparison, copied)
            else:
                found = comparison.difference(child.name)
                if found:
                    fail(f"name clash: {found}")
                target = existing
            copied[index] = target.cell_index()

        # Copy the cell's own shapes and instances
        for index in source.layer_indexes():
            if not source_cell.shapes(index).is_empty():
                cell.shapes(self.layout.layer(source.get_info(index))).insert(source_cell.shapes(index))
        for instance in source_cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = copied[instance.cell_index]
            cell.insert(array)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="final GDS of the level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level, for the die")
    parser.add_argument("--partition", action="append", default=[], help="merged GDS of a partition placed in the level")
    parser.add_argument("--macro-dir", action="append", default=[], help="folder of macro layouts named after their cells")
    arguments = parser.parse_args()

    log(f"reading {arguments.gds}")
    layout = read_layout(arguments.gds)
    top = layout.top_cell()
    merge = Merge(layout)

    # Fill the partitions
    for path in arguments.partition:
        source = read_layout(path)
        name = source.top_cell().name
        if layout.cell(name) is None:
            fail(f"{arguments.gds} places no {name}")
        count = sum(1 for _ in layout.cell(name).each_parent_inst())
        log(f"{name} is placed {count} times in {top.name}")
        merge.fill(name, path, source)

    # Fill the macros, and note the cells that the kit itself leaves empty
    kit_cells = set()
    kit_empty = set()
    for cell in list(layout.each_cell()):
        for folder in arguments.macro_dir:
            path = os.path.join(folder, f"{cell.name}.gds")
            if os.path.isfile(path):
                source = read_layout(path)
                kit_cells |= {child.name for child in source.each_cell()}
                kit_empty |= {child.name for child in source.each_cell() if child.is_empty()}
                merge.fill(cell.name, path, source)
                break

    # Check the result
    errors = []
    if len(layout.top_cells()) != 1:
        errors.append(f"{len(layout.top_cells())} top cells: {' '.join(cell.name for cell in layout.top_cells())}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    for name in empty:
        if name not in kit_empty:
            errors.append(f"cell {name} is empty")
    for cell in layout.each_cell():
        if cell.name not in kit_cells and is_abstract(layout, cell):
            errors.append(f"cell {cell.name} is an abstract without transistors ({cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um)")
    kept = [name for name in empty if name in kit_empty]
    if kept:
        log(f"{len(kept)} cells are empty in the kit's own layout too: {' '.join(kept)}")
    die = read_die(arguments.def_path)
    if top.dbbox() != die:
        errors.append(f"bounding box {top.dbbox()} is not the die {die}")
    for error in errors:
        print(f"merge_gds: error: {error}")
    if errors:
        sys.exit(1)
    log(f"{top.name}: 1 top cell, {layout.cells()} cells, no other empty cell or abstract, bounding box {top.dbbox()} equals the die")

    # Write the block without time stamps, so that the same layouts give the same file
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    log(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
