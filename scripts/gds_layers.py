# ============================================================================
# gds_layers.py
# No shapes above M7 in the GDS
# ============================================================================

import argparse
import os
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree

FORBIDDEN = ("V7", "M8", "V8", "M9")
SANITY = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def fail(message):
    print(f"gds_layers: {message}")
    sys.exit(2)


try:
    import klayout.db as kdb
except ImportError as error:
    fail(f"no klayout module in {sys.executable}: {error}")


# ----------------------------------------------------------------------------
# Layer numbers from the kit
# ----------------------------------------------------------------------------

# Entries in the KLayout layer properties read "80   / 0     M8 drawing", with
# the source "80/0@1". Both must agree.
def layer_numbers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    numbers = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        named = re.match(r"^(\d+)\s*/\s*(\d+)\s+(\w+)\b", name)
        if not named:
            continue
        sourced = re.match(r"^(\d+)/(\d+)@", source)
        if not sourced or sourced.groups() != named.groups()[:2]:
            fail(f"{path}: entry '{name}' has source '{source}'")
        numbers.setdefault(named.group(3), set()).add(int(named.group(1)))
    for layer in FORBIDDEN + SANITY:
        if len(numbers.get(layer, ())) != 1:
            fail(f"{path} gives {layer} the GDS layers {sorted(numbers.get(layer, ()))}")
    return {layer: numbers[layer].pop() for layer in FORBIDDEN + SANITY}


# ----------------------------------------------------------------------------
# Flat shape counts
# ----------------------------------------------------------------------------

# Each cell's shapes are counted once and weighted by the number of times the
# cell is placed below the top cells, so the hierarchy is never flattened.
def placements(layout):
    counts = {index: 0 for index in range(layout.cells())}
    for top in layout.top_cells():
        counts[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        weight = counts[index]
        if weight == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += weight * instance.size()
    return counts


def shape_counts(layout):
    weights = placements(layout)
    found = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        flat = 0
        holders = 0
        for cell in layout.each_cell():
            shapes = cell.shapes(layer_index).size()
            if shapes:
                flat += shapes * weights[cell.cell_index()]
                holders += 1
        found[(info.layer, info.datatype)] = (flat, holders)
    return found


# ----------------------------------------------------------------------------
# Command line and GDS
# ----------------------------------------------------------------------------

def gds_arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("gds", nargs="?", default="build/flow/final.gds")
    parser.add_argument("--layer-properties", help="KLayout .lyp with the kit's layer names "
                        "(default: $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp)")
    return parser


def read_gds(arguments, fail=fail):
    properties = arguments.layer_properties
    if properties is None:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set and no --layer-properties given")
        properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
    numbers = layer_numbers(properties)

    if not os.path.isfile(arguments.gds):
        fail(f"no file {arguments.gds}")
    layout = kdb.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    return properties, numbers, layout


def main():
    arguments = gds_arguments("Count shapes on the upper metals of a GDS.").parse_args()
    properties, numbers, layout = read_gds(arguments)
    tops = [cell.name for cell in layout.top_cells()]
    if not tops:
        fail(f"{arguments.gds} holds no cell")

    counts = shape_counts(layout)

    print(f"{'file':<12} {arguments.gds}")
    print(f"{'layer map':<12} {properties}")
    print(f"{'top cells':<12} {' '.join(tops)}")
    print(f"{'cells':<12} {layout.cells()}")
    print()
    print(f"{'layer':<6} {'gds':>6} {'datatype':>8} {'shapes':>12} {'cells':>8}")

    failures = []
    for layer in SANITY + FORBIDDEN:
        number = numbers[layer]
        datatypes = sorted(datatype for (found, datatype) in counts if found == number)
        for datatype in datatypes or [None]:
            flat, holders = counts.get((number, datatype), (0, 0))
            label = "-" if datatype is None else str(datatype)
            print(f"{layer:<6} {number:>6} {label:>8} {flat:>12} {holders:>8}")
            if layer in FORBIDDEN and flat:
                failures.append(f"{layer} ({number}/{datatype}) holds {flat} shapes in {holders} cells")
        if layer == "M1" and not any(counts[(number, datatype)][0] for datatype in datatypes):
            failures.append("M1 holds no shape, so no standard cell is placed")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"result {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


# A crash must not pass for a layer failure, so it takes the error status.
if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        status = 2
    sys.exit(status)
