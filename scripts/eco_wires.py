# ============================================================================
# eco_wires.py
# Wire comparison of the routed and ECO databases
# ============================================================================

import argparse
import os
import re
import sys

import odb

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# read_db aborts on a missing file, so the path is checked first.
def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL cannot read {path}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        raise SystemExit(f"FAIL cannot read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL cannot read {path}: no block")
    return database, chip.getBlock()


# A flavour swap keeps the footprint and the pin shapes, so it counts as the
# same cell.
def footprint(inst):
    return FLAVOUR.sub("", inst.getMaster().getName())


def placement(inst):
    return (footprint(inst), inst.getLocation(), inst.getOrient())


def terminals(net):
    pins = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
    pins |= {("PIN", bterm.getName()) for bterm in net.getBTerms()}
    return pins


def shapes(net, low_layers=False):
    wire = net.getWire()
    if wire is None:
        return []
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                name = via.getName()
                low = via.getBottomLayer().getName()
            else:
                name = low = box.getTechLayer().getName()
            found.append((low if low_layers else name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


# The router's patches are RECT entries, which the path iterator passes
# over. Each lies at the point decoded just before it, with its offsets in
# the wire's own data.
def patches(net):
    wire = net.getWire()
    if wire is None:
        return []
    offsets = [[wire.getData(index + step) for step in range(4)]
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 0x0E]
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = offsets[len(found)]
            found.append((decoder.getLayer().getName(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    if len(found) != len(offsets):
        raise SystemExit(f"FAIL {net.getName()}: {len(offsets)} patches in the wire data, {len(found)} decoded")
    return found


# Every entry of the wire, patches, terminals and colours included
def raw_wire(net):
    wire = net.getWire()
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


# The ECO leaves a net free for its route when the net's M1 or M2 wiring
# or patches lie on a new or resized cell or within 0.1 um of it. The same
# rule is applied here to the routed database.
def neighbour(net, cell_boxes):
    for low, x1, y1, x2, y2 in shapes(net, low_layers=True) + patches(net):
        if low in ("M1", "M2") and any(x1 <= right and x2 >= left and y1 <= top and y2 >= bottom
                                       for left, bottom, right, top in cell_boxes):
            return True
    return False


def signal_nets(block):
    return {net.getName(): net for net in block.getNets()
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")}


def compare(before_block, after_block):
    before_insts = {inst.getName(): placement(inst) for inst in before_block.getInsts()}
    changed = {inst.getName() for inst in after_block.getInsts()
               if before_insts.get(inst.getName()) != placement(inst)}
    reach = after_block.getDbUnitsPerMicron() // 10
    cell_boxes = []
    for name in changed:
        box = after_block.findInst(name).getBBox()
        cell_boxes.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))

    before_nets = signal_nets(before_block)
    after_nets = signal_nets(after_block)
    rerouted = []
    neighbours = []
    differing = []
    for name, net in sorted(after_nets.items()):
        old = before_nets.get(name)
        pins = terminals(net)
        if old is None or terminals(old) != pins or any(inst in changed for inst, _ in pins):
            rerouted.append(name)
        elif raw_wire(old) != raw_wire(net):
            if neighbour(old, cell_boxes):
                neighbours.append(name)
            else:
                differing.append(name)
    return changed, rerouted, neighbours, differing, len(after_nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    _, before_block = read(arguments.before)
    _, after_block = read(arguments.after)
    changed, rerouted, neighbours, differing, total = compare(before_block, after_block)

    lines = [f"eco wires: {len(changed)} new or changed cells, {total} signal nets",
             f"eco wires: {len(rerouted)} nets on new or changed cells ({100.0 * len(rerouted) / total:.2f}%)",
             f"eco wires: {len(neighbours)} neighbours beside them routed again"]
    lines += [f"rerouted {name}" for name in rerouted]
    lines += [f"neighbour {name}" for name in neighbours]
    lines += [f"differs {name}" for name in differing]
    if differing:
        lines.append(f"FAIL {len(differing)} unchanged nets have other wires")
    else:
        lines.append("PASS every unchanged net keeps its wires")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
