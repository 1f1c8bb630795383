# ============================================================================
# moved_cell_gds.py
# One standard cell moved by a site in a GDS
# ============================================================================

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]

# The first inverter placed in the top cell moves 0.054 um to the east.
for instance in top.each_inst():
    if instance.cell.name.startswith("INVx1_ASAP7_75t_"):
        instance.transform(kdb.DTrans(0.054, 0.0))
        break
else:
    raise SystemExit("no inverter in the top cell")

layout.write(sys.argv[2])
print(instance.cell.name, instance.dcplx_trans)
