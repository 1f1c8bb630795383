# ============================================================================
# moved_group.py
# Database with one spare group moved off its site
# ============================================================================

import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
per_um = block.getDbUnitsPerMicron()

# Group 0 covers the south-west corner. Moved 40 um east, it leaves the
# corner's cells beyond reach of every group. Overlaps do not matter here,
# and the fixed status and dont_touch are lifted for the move alone.
moved = 0
for inst in block.getInsts():
    if inst.getName().startswith("spare_g00_"):
        x, y = inst.getLocation()
        status = inst.getPlacementStatus()
        inst.setDoNotTouch(False)
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + 40 * per_um, y)
        inst.setPlacementStatus(status)
        inst.setDoNotTouch(True)
        moved += 1
if moved == 0:
    sys.exit("no cell of spare group 0")
print(f"moved {moved} cells of spare group 0 by 40 um")
odb.write_db(block.getDataBase(), sys.argv[2])
