#!/usr/bin/env python3
"""Mask comparison of two GDS files."""

import argparse
import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError as error:
    print(f"FAIL: no KLayout module for Python: {error}")
    sys.exit(1)

LAYER_LIST = "platforms/asap7/KLayout/asap7.lyp"


def kit_layers(path):
    """Name of each layer and datatype in the kit's layer list, and the layer numbers of metal and via."""
    names = {}
    metals = set()
    vias = set()
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)@\d+", (entry.findtext("source") or "").strip())
        if not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        name = re.sub(r"^\d+\s*/\s*\d+\s*", "", (entry.findtext("name") or "").strip())
        names[key] = name
        word = name.split()[0] if name else ""
        if re.fullmatch(r"M\d+", word):
            metals.add(key[0])
        # V0 joins M1 to the local interconnect inside the cells and no route
        # draws it, so it counts as a base layer
        elif re.fullmatch(r"V\d+", word) and word != "V0":
            vias.add(key[0])
    if not metals or not vias:
        raise ValueError(f"{path} names no metal or no via layer")
    return names, metals, vias


def read(path):
    """A layout and its one top cell."""
    if not os.path.isfile(path):
        raise FileNotFoundError(f"missing {path}")
    print(f"masks: reading {path}", flush=True)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def instance_key(instance):
    """An instance by its cell's name and placement, the same in either layout."""
    key = f"{instance.cell.name} {instance.dcplx_trans}"
    if instance.is_regular_array():
        key += f" {instance.da} {instance.na} {instance.db} {instance.nb}"
    return key


class Side:
    """One layout, with the cells under its top, the layers that each cell reaches and a digest of each cell."""

    def __init__(self, path):
        self.layout, self.top = read(path)
        self.layers = layers(self.layout)
        self.cells = {self.layout.cell(index).name: self.layout.cell(index)
                      for index in list(self.top.called_cells()) + [self.top.cell_index()]}

        # find the layers under each cell, bottom up
        self.reach = {}
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            found = {key for key, layer in self.layers.items() if not cell.shapes(layer).is_empty()}
            for child in cell.each_child_cell():
                found |= self.reach[self.layout.cell(child).name]
            self.reach[cell.name] = found

        # digest each cell's own shapes per layer and its instances
        self.shape_digest = {}
        self.instance_digest = {}
        for name, cell in self.cells.items():
            for key, layer in self.layers.items():
                shapes = cell.shapes(layer)
                if not shapes.is_empty():
                    self.shape_digest[name, key] = (shapes.size(), sum(hash(shape.to_s()) for shape in shapes.each()) & (2**64 - 1))
            self.instance_digest[name] = sum(hash(instance_key(instance)) for instance in cell.each_inst()) & (2**64 - 1)

    def shapes(self, name, key):
        """The shapes of one cell on one layer, counted by their text."""
        if name not in self.cells or key not in self.layers:
            return {}
        found = collections.defaultdict(list)
        for shape in self.cells[name].shapes(self.layers[key]).each():
            found[shape.to_s()].append(shape.bbox())
        return found

    def instances(self, name):
        """The instances of one cell, by their key."""
        found = collections.defaultdict(list)
        if name in self.cells:
            for instance in self.cells[name].each_inst():
                found[instance_key(instance)].append(instance)
        return found

    def placements(self, name):
        """Every placement of a cell in the top, as transformations."""
        if name == self.top.name:
            return [db.ICplxTrans()]
        walk = db.RecursiveInstanceIterator(self.layout, self.top)
        walk.targets = [self.cells[name].cell_index()]
        found = []
        while not walk.at_end():
            found.append(walk.trans() * walk.inst_trans())
            walk.next()
        return found

    def flat(self, key, clip):
        """Polygons and texts of one layer, flattened, where they touch the clip region."""
        if key not in self.layers:
            return db.Region(), set()

        # Search in touching mode, because texts are points and overlap nothing
        walk = db.RecursiveShapeIterator(self.layout, self.top, self.layers[key], clip, False)
        walk.shape_flags = db.Shapes.STexts
        texts = {str(text) for text in db.Texts(walk).each()}
        walk.shape_flags = db.Shapes.SRegions
        return db.Region(walk), texts


def surplus(first, second):
    """What one counted collection holds more of than the other."""
    return [item for key, items in first.items() for item in items[len(second.get(key, [])):]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--layer-list", default=os.path.join(os.environ.get("FLOW_HOME", ""), LAYER_LIST))
    args = parser.parse_args()
    start = time.time()

    try:
        names, metals, vias = kit_layers(args.layer_list)
        old = Side(args.old)
        new = Side(args.new)
    except (OSError, ValueError, ElementTree.ParseError, RuntimeError) as error:
        print(f"FAIL: {error}")
        return 1
    if old.top.name != new.top.name:
        print(f"FAIL: the top cells differ ({old.top.name} and {new.top.name})")
        return 1
    if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
        print(f"FAIL: the database units differ ({old.layout.dbu} and {new.layout.dbu} um)")
        return 1
    print(f"masks: top cell {old.top.name}, {len(old.cells)} and {len(new.cells)} cells, "
          f"read in {time.time() - start:.1f} s", flush=True)

    # find where the two differ, by cell, before flattening anything
    keys = sorted(set(old.layers) | set(new.layers))
    boxes = collections.defaultdict(list)
    changed = set()
    for name in sorted(set(old.cells) | set(new.cells)):
        if name not in old.cells or name not in new.cells:
            changed.add(name)
            continue
        local = collections.defaultdict(list)
        for key in keys:
            if old.shape_digest.get((name, key)) != new.shape_digest.get((name, key)):
                before, after = old.shapes(name, key), new.shapes(name, key)
                local[key] += surplus(before, after) + surplus(after, before)
        if old.instance_digest[name] != new.instance_digest[name]:
            before, after = old.instances(name), new.instances(name)
            for side, instance in [(old, item) for item in surplus(before, after)] + [(new, item) for item in surplus(after, before)]:
                for key in side.reach[instance.cell.name]:
                    local[key].append(instance.bbox())
        if not local:
            continue
        changed.add(name)
        moves = old.placements(name) + new.placements(name)
        for key, found in local.items():
            boxes[key] += [box.enlarged(1, 1).transformed(move) for box in found for move in moves]
    print(f"masks: {len(changed)} cells differ: {' '.join(sorted(changed)[:8])}{' ...' if len(changed) > 8 else ''}", flush=True)

    # Cells found in one layout alone are compared wherever their parents place
    # them, which the parents' instance lists already cover.
    for name in changed:
        if name in old.cells and name in new.cells:
            continue
        print(f"masks: cell {name} is in {'the old' if name in old.cells else 'the new'} layout alone")

    # compare each layer flattened, only where a cell differs
    differs = []
    for key in keys:
        number, datatype = key
        kind = "metal" if number in metals else "via" if number in vias else "base"
        if names.get(key):
            name = names[key]
        elif names.get((number, 0)):
            name = f"{names[number, 0]}, datatype {datatype}"
        else:
            name = "unnamed in the kit's list" if key in names else "not in the kit's list"
        label = f"{number}/{datatype} ({name})"
        if not boxes.get(key):
            print(f"masks: {kind} {label} same")
            continue
        clip = db.Region(boxes[key]).merged()
        old_region, old_texts = old.flat(key, clip)
        new_region, new_texts = new.flat(key, clip)
        difference = old_region ^ new_region
        texts = len(old_texts ^ new_texts)
        if difference.is_empty() and texts == 0:
            print(f"masks: {kind} {label} same, although cells that draw on it differ")
            continue
        area = difference.area() * old.layout.dbu ** 2
        print(f"masks: {kind} {label} differs, {difference.count()} polygons of {area:.4f} um2 and {texts} texts")
        differs.append((kind, label))

    seconds = time.time() - start
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    print(f"masks: compared {len(keys)} layers in {seconds:.0f} s, peak memory {memory:.1f} GB")
    base = [label for kind, label in differs if kind == "base"]
    for label in base:
        print(f"FAIL: base layer {label} differs")
    if base:
        print(f"FAIL: {len(base)} base layers differ between {args.old} and {args.new}")
        return 1
    if differs:
        print(f"PASS: only metal and via layers differ: {', '.join(label for _, label in differs)}")
    else:
        print("PASS: no layer differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
