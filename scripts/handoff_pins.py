# ============================================================================
# handoff_pins.py
# Placed signal pins of the final block by edge
# ============================================================================

import csv
import re
import sys

from openroad import Design, Tech

odb_path, out_path = sys.argv[1:3]

tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
die = block.getDieArea()
units = block.getDbUnitsPerMicron()


def side(box):
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


rows = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            edge = side(box)
            along = (box.xMin() + box.xMax()) / 2 if edge in ("south", "north") else (box.yMin() + box.yMax()) / 2
            rows.append([bterm.getName(), bterm.getIoType().lower(), edge,
                         box.getTechLayer().getName(), f"{along / units:.3f}"])

rows.sort(key=lambda row: row[0])
with open(out_path, "w", newline="") as target:
    writer = csv.writer(target)
    writer.writerow(["port", "direction", "side", "layer", "position_um"])
    writer.writerows(rows)

# Summary by bus: its side, layers and span along the edge
buses = {}
for name, direction, edge, layer, along in rows:
    bus = re.sub(r"\[\d+\]$", "", name)
    entry = buses.setdefault(bus, {"bits": 0, "direction": direction, "sides": set(), "layers": set(), "along": []})
    entry["bits"] += 1
    entry["sides"].add(edge)
    entry["layers"].add(layer)
    entry["along"].append(float(along))

for bus, entry in sorted(buses.items()):
    print(f"{bus:16} {entry['bits']:3} {entry['direction']:7} {'/'.join(sorted(entry['sides'])):6} "
          f"{'/'.join(sorted(entry['layers'])):6} {min(entry['along']):8.3f} {max(entry['along']):8.3f}")
inside = [row for row in rows if row[2] == "inside"]
if inside:
    print(f"FAIL {len(inside)} pins off the die edge")
    sys.exit(1)
