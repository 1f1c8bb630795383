# ============================================================================
# slvt_twin.py
# One logic cell swapped to its SLVT twin
# ============================================================================

import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# The first logic cell by name with an SLVT twin
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    name = inst.getMaster().getName()
    flavour = re.match(r"^(?!TAPCELL|FILLER|DECAP|TIE)(.*_ASAP7_75t_)(R|L)$", name)
    if not flavour:
        continue
    twin = database.findMaster(flavour.group(1) + "SL")
    if twin is None:
        continue
    inst.setDoNotTouch(False)
    inst.swapMaster(twin)
    break
else:
    raise SystemExit("no cell with an SLVT twin")

odb.write_db(database, sys.argv[2])
print(inst.getName())
