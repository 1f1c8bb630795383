# ============================================================================
# short_edge_gds.py
# GDS copy with M2 and M3 gaps at each tip rule
# ============================================================================

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"short_edge_gds: expected one top cell in {sys.argv[1]}, found {len(tops)}")
top = tops[0]

# M2 and M3 drawing are 20/0 and 30/0 in the ASAP7 layer map, written out
# here so the fault does not lean on the check's own map reading.
layers = {"M2": layout.layer(20, 0), "M3": layout.layer(30, 0)}

# Pairs in nm below the die, 1 um apart. Those at their limit must pass.
pairs = [
    ("M2", "S.2 20 of 25", (0, 0, 200, 18), (220, -100, 300, 118)),
    ("M2", "S.2 at 25", (0, 1000, 200, 1018), (225, 900, 305, 1118)),
    ("M2", "S.3 26 of 27", (0, 2000, 200, 2030), (226, 2000, 426, 2030)),
    ("M2", "S.3 at 27", (0, 3000, 200, 3030), (227, 3000, 427, 3030)),
    ("M2", "S.4 30 of 31", (0, 4000, 200, 4018), (230, 4000, 430, 4018)),
    ("M2", "S.5 30 of 31", (0, 5000, 200, 5030), (230, 5000, 430, 5018)),
    ("M3", "S.1 at 18", (1000, 0, 1018, 400), (1036, 0, 1054, 400)),
    ("M3", "S.2 20 of 25", (2000, 0, 2018, 200), (1900, 220, 2100, 300)),
    ("M3", "S.4 at 31", (3000, 0, 3018, 200), (3000, 231, 3018, 431)),
]

origin_x = top.bbox().left
origin_y = top.bbox().bottom - int(round(8.0 / layout.dbu))
scale = 0.001 / layout.dbu
for layer, label, *boxes in pairs:
    for left, bottom, right, top_edge in boxes:
        top.shapes(layers[layer]).insert(kdb.Box(
            origin_x + int(round(left * scale)), origin_y + int(round(bottom * scale)),
            origin_x + int(round(right * scale)), origin_y + int(round(top_edge * scale))))
    print(f"short_edge_gds: {layer} {label}")

layout.write(sys.argv[2])
print(f"short_edge_gds: {sys.argv[2]} holds {len(pairs)} pairs from "
      f"({origin_x * layout.dbu:.3f}, {origin_y * layout.dbu:.3f}) um in {top.name}")
