# ============================================================================
# unit_boxes.py
# Cell, macro and strap boxes of a database by unit
# ============================================================================

import sys

from openroad import Design, Tech

UNITS = [
    ("input_fifo", "u_input_fifo/"),
    ("sequencer",  "u_sequencer/"),
    ("ingest",     "u_front/u_ingest/"),
    ("row_dft",    "u_front/u_row_dft/"),
    ("transpose",  "u_front/u_transpose"),
    ("col_dft",    "u_front/u_col_dft/"),
    ("wiener",     "u_wiener/"),
    ("sum_store",  "u_sum_store/"),
    ("drain",      "u_drain/"),
]
PHYSICAL = ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER", "CORE_ANTENNACELL")
STRAP_LAYERS = ("M6", "M7")

if len(sys.argv) != 3:
    sys.exit("usage: unit_boxes.py ODB TSV")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
per_um = block.getDbUnitsPerMicron()


def microns(box):
    return "\t".join(f"{value / per_um:.3f}" for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


lines = [f"die\tdie\t{microns(block.getDieArea())}"]

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------

counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        lines.append(f"macro\t{inst.getName()}\t{microns(inst.getBBox())}")
        continue
    if master.getType() in PHYSICAL or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    name = inst.getName()
    unit = next((label for label, prefix in UNITS if name.startswith(prefix)), "other")
    counts[unit] = counts.get(unit, 0) + 1
    lines.append(f"cell\t{unit}\t{microns(inst.getBBox())}")

# ----------------------------------------------------------------------------
# Top straps
# ----------------------------------------------------------------------------

for net in block.getNets():
    if not net.isSpecial() or net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in STRAP_LAYERS:
                continue
            lines.append(f"strap\t{box.getTechLayer().getName()}\t{microns(box)}")

with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(lines) + "\n")
for unit, count in sorted(counts.items()):
    print(f"{unit:12s} {count:7d} cells")
