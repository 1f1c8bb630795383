# ============================================================================
# slvt_heavy.py
# Database with a third of its logic swapped to SLVT
# ============================================================================

import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
database = block.getDataBase()

# Every third logic cell that is not SLVT yet takes its SLVT twin, which
# takes the share well past 25%.
swapped = 0
for index, inst in enumerate(block.getInsts()):
    name = inst.getMaster().getName()
    match = re.match(r"^(.*_ASAP7_75t_)(R|L)$", name)
    if index % 3 or not match or re.match(r"^(TAPCELL|FILLER|DECAP)", name) or inst.isDoNotTouch():
        continue
    master = database.findMaster(match.group(1) + "SL")
    if master is not None:
        inst.swapMaster(master)
        swapped += 1

print(f"slvt_heavy: {swapped} cells swapped to SLVT")
odb.write_db(database, sys.argv[2])
