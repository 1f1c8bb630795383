# ============================================================================
# handoff_lef.py
# Supply pins and obstructions of the abstract LEF
# ============================================================================

import re
import sys

import odb
from openroad import Design, Tech

odb_path, abstract_path, out_path = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
die = block.getDieArea()
units = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------------
# Strap ends in the database
# ----------------------------------------------------------------------------

# The chip's grid meets the block only at its edges: M7 straps run north to
# south and end on those edges, M6 straps run west to east.
EDGES = {"M7": ("south", "north"), "M6": ("west", "east")}


def strap_ends(net):
    ends = set()
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer == "M7" and box.getDY() > box.getDX():
                if box.yMin() == die.yMin():
                    ends.add((layer, "south", box.xMin(), box.xMax()))
                if box.yMax() == die.yMax():
                    ends.add((layer, "north", box.xMin(), box.xMax()))
            elif layer == "M6" and box.getDX() > box.getDY():
                if box.xMin() == die.xMin():
                    ends.add((layer, "west", box.yMin(), box.yMax()))
                if box.xMax() == die.xMax():
                    ends.add((layer, "east", box.yMin(), box.yMax()))
    return ends


def edge_of(layer, xmin, ymin, xmax, ymax):
    if layer == "M7" and ymin == die.yMin():
        return "south", xmin, xmax
    if layer == "M7" and ymax == die.yMax():
        return "north", xmin, xmax
    if layer == "M6" and xmin == die.xMin():
        return "west", ymin, ymax
    if layer == "M6" and xmax == die.xMax():
        return "east", ymin, ymax
    return None


def um(value):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


# ----------------------------------------------------------------------------
# Abstract as written
# ----------------------------------------------------------------------------

with open(abstract_path) as source:
    text = source.read()

failures = []
supply_pins = {}
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    ends = strap_ends(net)
    match = re.search(rf"^  PIN {net_name}\n.*?^  END {net_name}\n", text, re.S | re.M)
    if not match:
        failures.append(f"{net_name}: no pin in the abstract")
        continue
    written = set()
    stray = 0
    for layer, coords in re.findall(r"LAYER (\S+) ;\s+RECT\s+([-\d. ]+) ;", match.group(0)):
        xmin, ymin, xmax, ymax = (round(float(value) * units) for value in coords.split())
        edge = edge_of(layer, xmin, ymin, xmax, ymax)
        if edge is None:
            stray += 1
        else:
            written.add((layer,) + edge)

    # Each strap end takes one pin shape, as deep as the database's own pin
    # shapes at that end.
    depth = {}
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                edge = edge_of(layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if edge:
                    depth[(layer,) + edge] = min(box.getDX(), box.getDY())

    missing = ends - written
    extra = written - ends
    print(f"{net_name}: {len(ends)} strap ends, {len(written)} edge pins in the abstract, "
          f"{len(missing)} missing, {len(extra)} without a strap, {stray} off the edges")
    for layer, edge, low, high in sorted(ends):
        if (layer, edge, low, high) not in depth:
            failures.append(f"{net_name}: {layer} strap end on the {edge} edge at {um(low)} has no pin in the database")
    supply_pins[net_name] = (match, sorted(ends), depth)

if failures:
    print("\n".join(f"FAIL {line}" for line in failures))
    sys.exit(1)

# ----------------------------------------------------------------------------
# Supply pins from the strap ends
# ----------------------------------------------------------------------------

for net_name, (match, ends, depth) in supply_pins.items():
    use = "POWER" if net_name == "VDD" else "GROUND"
    lines = [f"  PIN {net_name}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
    for layer, edge, low, high in ends:
        reach = depth[(layer, edge, low, high)]
        if edge == "south":
            rect = (low, die.yMin(), high, die.yMin() + reach)
        elif edge == "north":
            rect = (low, die.yMax() - reach, high, die.yMax())
        elif edge == "west":
            rect = (die.xMin(), low, die.xMin() + reach, high)
        else:
            rect = (die.xMax() - reach, low, die.xMax(), high)
        lines += ["    PORT", f"      LAYER {layer} ;",
                  "        RECT  " + " ".join(um(value) for value in rect) + " ;", "    END"]
    lines.append(f"  END {net_name}\n")
    text = text.replace(match.group(0), "\n".join(lines))

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

# The abstract also covers the threshold implant layers, which no router or
# placer at the chip reads. Only M1 to M7 stay.
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
kept = re.findall(r"    LAYER (M[1-7]) ;\n((?:     RECT [^\n]*\n)+)", obstruction.group(1))
if [layer for layer, _ in kept] != [f"M{index}" for index in range(1, 8)]:
    print("FAIL obstructions do not cover M1 to M7: " + " ".join(layer for layer, _ in kept))
    sys.exit(1)
body = "".join(f"    LAYER {layer} ;\n{rects}" for layer, rects in kept)
text = text.replace(obstruction.group(0), f"  OBS\n{body}  END\n")

with open(out_path, "w") as target:
    target.write(text)
print(f"wrote {out_path}")
