# ============================================================================
# moved_wire.py
# ECO database with one unchanged net's wire extended
# ============================================================================

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import eco_wires

before_path, after_path, fault_path = sys.argv[1:4]
_, before_block = eco_wires.read(before_path)
after_database, after_block = eco_wires.read(after_path)

# The first signal net by name that keeps its cells and its wire, away from
# every new or changed cell, is taken.
before_insts = {inst.getName(): eco_wires.placement(inst) for inst in before_block.getInsts()}
reach = after_block.getDbUnitsPerMicron() // 10
cell_boxes = []
for inst in after_block.getInsts():
    if before_insts.get(inst.getName()) != eco_wires.placement(inst):
        box = inst.getBBox()
        cell_boxes.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
before_nets = eco_wires.signal_nets(before_block)
chosen = None
for name, net in sorted(eco_wires.signal_nets(after_block).items()):
    old = before_nets.get(name)
    if old is None or net.getWire() is None or eco_wires.terminals(old) != eco_wires.terminals(net):
        continue
    if all(before_insts.get(iterm.getInst().getName()) == eco_wires.placement(iterm.getInst())
           for iterm in net.getITerms()):
        if eco_wires.raw_wire(old) == eco_wires.raw_wire(net) and not eco_wires.neighbour(old, cell_boxes):
            chosen = net
            break
if chosen is None:
    raise SystemExit("no unchanged net with a wire")

# A stub of 0.2 um is added at the end of the net's first wire segment.
tech = after_block.getTech()
stub = after_block.getDbUnitsPerMicron() // 5
segment = next(shape for shape in eco_wires.shapes(chosen)
               if tech.findLayer(shape[0]) is not None and tech.findLayer(shape[0]).getType() == "ROUTING")
layer = tech.findLayer(segment[0])
x = (segment[1] + segment[3]) // 2
y = (segment[2] + segment[4]) // 2
encoder = odb.dbWireEncoder()
encoder.append(chosen.getWire())
encoder.newPath(layer, "ROUTED")
encoder.addPoint(x, y)
if layer.getDirection() == "HORIZONTAL":
    encoder.addPoint(x + stub, y)
else:
    encoder.addPoint(x, y + stub)
encoder.end()

odb.write_db(after_database, fault_path)
print(chosen.getName())
