# ============================================================================
# spare_grid.py
# Spare-cell groups against the spare-cell rule
# ============================================================================

import argparse
import math
import re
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
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

# Families that every group must hold, by master name
FAMILIES = [
    ("inverter",   r"^INVx\d"),
    ("buffer",     r"^BUFx\d"),
    ("nand",       r"^NAND\d"),
    ("nor",        r"^NOR\d"),
    ("aoi",        r"^AOI\d"),
    ("oai",        r"^OAI\d"),
    ("xor",        r"^XN?OR\d"),
    ("clock gate", r"^ICGx\d"),
]
GROUP = re.compile(r"^spare_g(\d+)_")

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--reach", type=float, default=30.0, help="farthest a logic cell may lie from a group, um")
parser.add_argument("--halo", type=float, default=2.0, help="macro halo, um")
parser.add_argument("--share", type=float, nargs=2, default=[0.8, 1.5], help="bounds of the spare share, percent")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
per_um = block.getDbUnitsPerMicron()
failures = []


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / per_um, (box.yMin() + box.yMax()) / 2 / per_um)


def is_physical(master):
    return master.isBlock() or master.getType() in PHYSICAL or master.getName().startswith(PHYSICAL_PREFIXES)


# ----------------------------------------------------------------------------
# Groups and logic cells
# ----------------------------------------------------------------------------

groups = {}
logic = []
macros = []
scan_masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if is_physical(master):
        continue
    found = GROUP.match(inst.getName())
    if found:
        groups.setdefault(int(found.group(1)), []).append(inst)
        continue
    logic.append(inst)
    if master.getName().startswith("SDF"):
        scan_masters[master.getName()] = scan_masters.get(master.getName(), 0) + 1

spare_count = sum(len(cells) for cells in groups.values())
if not groups:
    print("spare grid: FAIL, no spare groups found")
    sys.exit(1)
share = 100.0 * spare_count / (spare_count + len(logic))
print(f"spare cells    {spare_count:6d} in {len(groups)} groups, {share:.2f}% of {spare_count + len(logic)} logic instances")
if not arguments.share[0] <= share <= arguments.share[1]:
    failures.append(f"share {share:.2f}% outside {arguments.share[0]}% to {arguments.share[1]}%")

scan_master = max(scan_masters, key=scan_masters.get) if scan_masters else None
print(f"design scan flop {scan_master}")

# ----------------------------------------------------------------------------
# Contents, ties and status of each group
# ----------------------------------------------------------------------------

centres = {}
for index, cells in sorted(groups.items()):
    names = [cell.getMaster().getName() for cell in cells]
    for family, pattern in FAMILIES:
        drives = {re.sub(r"_ASAP7.*$", "", name) for name in names if re.match(pattern, name)}
        needed = 2 if family in ("inverter", "buffer") else 1
        if len(drives) < needed:
            failures.append(f"group {index} has {len(drives)} {family} sizes, needs {needed}")
    if scan_master not in names:
        failures.append(f"group {index} has no {scan_master} spare register")
    ties = {cell.getName() for cell in cells if cell.getMaster().getName().startswith("TIELO")}
    if not ties:
        failures.append(f"group {index} has no tie-low cell")

    for cell in cells:
        name = cell.getName()
        flavour = cell.getMaster().getName().rsplit("_", 1)[-1]
        if flavour not in ("R", "L"):
            failures.append(f"{name} is {cell.getMaster().getName()}, not regular or low threshold")
        if cell.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"{name} is {cell.getPlacementStatus()}, not fixed")
        if not cell.isDoNotTouch():
            failures.append(f"{name} is not dont_touch")
        for iterm in cell.getITerms():
            if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
                continue
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            if iterm.isOutputSignal():
                if cell.getName() in ties:
                    continue
                if net is not None:
                    failures.append(f"{name}/{pin} drives {net.getName()}, not open")
                continue
            drivers = [] if net is None else [other.getInst().getName() for other in net.getITerms()
                                               if other.isOutputSignal()]
            if len(drivers) != 1 or drivers[0] not in ties:
                failures.append(f"{name}/{pin} is not tied by its group's tie-low cell")

    points = [centre(cell) for cell in cells]
    centres[index] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    spread = max(math.dist(point, centres[index]) for point in points)
    if spread > 10.0:
        failures.append(f"group {index} spreads {spread:.1f} um from its centre")

# ----------------------------------------------------------------------------
# Macros and halos
# ----------------------------------------------------------------------------

halo = arguments.halo * per_um
for macro in macros:
    box = macro.getBBox()
    for cells in groups.values():
        for cell in cells:
            cell_box = cell.getBBox()
            if (cell_box.xMax() > box.xMin() - halo and cell_box.xMin() < box.xMax() + halo
                    and cell_box.yMax() > box.yMin() - halo and cell_box.yMin() < box.yMax() + halo):
                failures.append(f"{cell.getName()} lies under {macro.getName()} or its halo")

# ----------------------------------------------------------------------------
# Reach and unit regions
# ----------------------------------------------------------------------------

farthest = (0.0, None)
for inst in logic:
    point = centre(inst)
    distance = min(math.dist(point, group_centre) for group_centre in centres.values())
    if distance > farthest[0]:
        farthest = (distance, inst.getName())
    if distance > arguments.reach:
        failures.append(f"{inst.getName()} lies {distance:.1f} um from the nearest group")
print(f"farthest cell  {farthest[0]:6.1f} um ({farthest[1]}), limit {arguments.reach:.0f} um")

for unit, prefix in UNITS:
    points = [centre(inst) for inst in logic if inst.getName().startswith(prefix)]
    if not points:
        failures.append(f"unit {unit} has no cells")
        continue
    x0, x1 = min(x for x, _ in points), max(x for x, _ in points)
    y0, y1 = min(y for _, y in points), max(y for _, y in points)
    inside = [index for index, (x, y) in centres.items() if x0 <= x <= x1 and y0 <= y <= y1]
    print(f"unit {unit:12s} {len(inside):3d} groups in ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f})")
    if not inside:
        failures.append(f"unit {unit} has no group in its region")

for failure in failures[:40]:
    print(f"FAIL {failure}")
if len(failures) > 40:
    print(f"and {len(failures) - 40} more failures")
verdict = "PASS" if not failures else "FAIL"
print(f"spare grid: {verdict}, {len(failures)} failures")
sys.exit(0 if verdict == "PASS" else 1)
