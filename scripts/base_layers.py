# ============================================================================
# base_layers.py
# Base layers of two GDS files, shape for shape
# ============================================================================

import argparse
import os
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree

import numpy


def fail(message):
    print(f"base_layers: {message}")
    sys.exit(2)


try:
    import klayout.db as kdb
except ImportError as error:
    fail(f"no klayout module in {sys.executable}: {error}")

# Layers of the kit's layer properties that lie above the devices or carry
# no mask: the metals and vias from M1 up, the cell outline, text and the
# die area.
UPPER = re.compile(r"^(M[1-9]|V[1-9])$")
NO_MASK = ("BOUNDARY", "TEXT", "Die")


# ----------------------------------------------------------------------------
# Base layers from the kit
# ----------------------------------------------------------------------------

# Entries read "18   / 0     V0 drawing" with the source "18/0@1".
def kit_layers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    base = {}
    upper = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        named = re.match(r"^(\d+)\s*/\s*(\d+)\s+(\w+)\s*(.*)$", name)
        if not named:
            continue
        source = (entry.findtext("source") or "").strip()
        sourced = re.match(r"^(\d+)/(\d+)@", source)
        if not sourced or sourced.groups() != named.groups()[:2]:
            fail(f"{path}: entry '{name}' has source '{source}'")
        key = (int(named.group(1)), int(named.group(2)))
        label = f"{named.group(3)} {named.group(4)}".strip()
        if UPPER.match(named.group(3)) or named.group(3) in NO_MASK:
            upper[key] = label
        else:
            base[key] = label
    if not base or (19, 0) not in upper:
        fail(f"{path} names no base layers or no M1")
    return base, upper


# ----------------------------------------------------------------------------
# Flat shapes
# ----------------------------------------------------------------------------

ORIENTATIONS = (kdb.Trans.R0, kdb.Trans.R90, kdb.Trans.R180, kdb.Trans.R270,
                kdb.Trans.M0, kdb.Trans.M45, kdb.Trans.M90, kdb.Trans.M135)


# Each cell's placements in the top cell are gathered as an orientation
# code and a displacement, so the flat shapes of a cell come from its own
# shapes in one array operation for each orientation.
def placements(layout):
    top = layout.top_cells()[0]
    found = {top.cell_index(): [(kdb.Trans(), 1)]}
    for index in layout.each_cell_top_down():
        parents = found.get(index)
        if not parents:
            continue
        for instance in layout.cell(index).each_inst():
            if instance.is_complex():
                raise ValueError(f"{instance.cell.name} is placed with a magnification or an odd angle")
            array = instance.cell_inst
            steps = [kdb.Vector()]
            if array.is_regular_array():
                steps = [array.a * i + array.b * j for i in range(array.na) for j in range(array.nb)]
            for parent, _ in parents:
                for step in steps:
                    trans = parent * kdb.Trans(step) * array.trans
                    found.setdefault(instance.cell_index, []).append((trans, 1))
    grouped = {}
    for index, transforms in found.items():
        codes = {}
        for trans, _ in transforms:
            codes.setdefault(trans.rot, []).append(
                (trans.disp.x, trans.disp.y))
        grouped[index] = {code: numpy.array(points, dtype=numpy.int64) for code, points in codes.items()}
    return grouped


# Rows are (0, left, bottom, right, top) for boxes and (1, shape, x, y, 0)
# for every other shape, where shape numbers the text of the shape in its
# orientation about the origin, shared by both files.
def flat_shapes(layout, grouped, layer, datatype, names):
    index = layout.find_layer(layer, datatype)
    rows = [numpy.zeros((0, 5), dtype=numpy.int64)]
    if index is None:
        return rows[0]
    for cell_index, codes in grouped.items():
        shapes = layout.cell(cell_index).shapes(index)
        if shapes.is_empty():
            continue
        for code, points in codes.items():
            trans = kdb.Trans(ORIENTATIONS[code])
            boxes = []
            others = []
            for shape in shapes.each():
                if shape.is_box():
                    box = shape.box.transformed(trans)
                    boxes.append((box.left, box.bottom, box.right, box.top))
                else:
                    text = str(shape.text.transformed(trans)) if shape.is_text() \
                        else str(shape.polygon.transformed(trans))
                    others.append(names.setdefault(text, len(names)))
            shift = numpy.repeat(points, 2, axis=1)[:, [0, 2, 1, 3]]
            if boxes:
                flat = numpy.array(boxes, dtype=numpy.int64)[None, :, :] + shift[:, None, :]
                rows.append(numpy.concatenate(
                    [numpy.zeros((flat.shape[0] * flat.shape[1], 1), dtype=numpy.int64),
                     flat.reshape(-1, 4)], axis=1))
            for number in others:
                block = numpy.zeros((len(points), 5), dtype=numpy.int64)
                block[:, 0] = 1
                block[:, 1] = number
                block[:, 2:4] = points
                rows.append(block)
    return numpy.concatenate(rows)


def sorted_rows(rows):
    return rows[numpy.lexsort(rows.T[::-1])]


def differences(before, after, names):
    rows = numpy.concatenate([before, after])
    signs = numpy.concatenate([numpy.ones(len(before)), -numpy.ones(len(after))])
    unique, inverse = numpy.unique(rows, axis=0, return_inverse=True)
    balance = numpy.bincount(inverse.ravel(), weights=signs, minlength=len(unique))
    texts = {number: text for text, number in names.items()}
    found = []
    for row in numpy.nonzero(balance)[0]:
        kind, a, b, c, d = (int(value) for value in unique[row])
        shape = f"box ({a},{b};{c},{d})" if kind == 0 else f"{texts[a]} at ({b},{c})"
        count = int(balance[row])
        found.append(f"{shape} {'release only' if count > 0 else 'drill only'} x{abs(count)}")
    return found


LAYOUTS = {}


def load(paths):
    for path in paths:
        layout = kdb.Layout()
        layout.read(path)
        LAYOUTS[path] = layout


def layers_in(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def main():
    parser = argparse.ArgumentParser(description="Compare the base layers of two GDS files.")
    parser.add_argument("release")
    parser.add_argument("drill")
    parser.add_argument("--layer-properties", help="KLayout .lyp with the kit's layer names "
                        "(default: $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp)")
    arguments = parser.parse_args()

    properties = arguments.layer_properties
    if properties is None:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set and no --layer-properties given")
        properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
    base, upper = kit_layers(properties)

    for path in (arguments.release, arguments.drill):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    load([arguments.release, arguments.drill])
    for path, layout in LAYOUTS.items():
        if len(layout.top_cells()) != 1:
            fail(f"{path} has {len(layout.top_cells())} top cells")

    # A layer that the kit does not name is compared as a base layer.
    present = layers_in(LAYOUTS[arguments.release]) | layers_in(LAYOUTS[arguments.drill])
    unnamed = sorted(present - set(base) - set(upper))
    compared = sorted(set(base) | set(unnamed))

    print(f"{'release':<12} {arguments.release}")
    print(f"{'drill':<12} {arguments.drill}")
    print(f"{'layer map':<12} {properties}")
    print(f"{'base layers':<12} every entry below M1 and outside the metal stack, "
          f"and {len(unnamed)} layers that the map does not name")
    print()
    print(f"{'layer':<10} {'name':<18} {'release':>10} {'drill':>10} {'result':>8}")

    grouped = {path: placements(layout) for path, layout in LAYOUTS.items()}
    names = {}
    results = []
    for layer, datatype in compared:
        before = sorted_rows(flat_shapes(LAYOUTS[arguments.release], grouped[arguments.release],
                                         layer, datatype, names))
        after = sorted_rows(flat_shapes(LAYOUTS[arguments.drill], grouped[arguments.drill],
                                        layer, datatype, names))
        found = [] if numpy.array_equal(before, after) else differences(before, after, names)
        results.append((layer, datatype, len(before), len(after), found))

    failures = []
    for layer, datatype, before, after, found in results:
        name = base.get((layer, datatype), "(not in the map)")
        print(f"{layer:>3}/{datatype:<6} {name:<18} {before:>10} {after:>10} {'FAIL' if found else 'PASS':>8}")
        if found:
            failures.append((layer, datatype, name, found))
    if sum(before for _, _, before, _, _ in results) == 0:
        failures.append((0, 0, "all", ["no shape on any base layer"]))

    print()
    for layer, datatype, name, found in failures:
        print(f"FAIL {layer}/{datatype} {name}: {len(found)} shapes differ")
        for difference in found[:5]:
            print(f"  {difference}")
    print(f"base layers: {'FAIL' if failures else 'PASS'}, {len(compared)} layers compared")
    return 1 if failures else 0


# A crash must not pass for a difference, so it takes the error status.
if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        status = 2
    sys.exit(status)
