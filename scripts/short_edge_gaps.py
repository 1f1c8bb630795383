# ============================================================================
# short_edge_gaps.py
# M2 and M3 spacing by edge length over the whole die
# ============================================================================

import sys
import traceback

from gds_layers import gds_arguments, read_gds


def fail(message):
    print(f"short_edge_gaps: {message}")
    sys.exit(2)


try:
    import klayout.db as kdb
except ImportError as error:
    fail(f"no klayout module in {sys.executable}: {error}")

# M1 is left out because the kit's own cells and their abutment break its tip
# rules already.
LAYERS = ("M2", "M3")
DRAWING = 0
LONG_NM = 36
SHORT_NM = 24
SEARCH_NM = 31
SHOWN = 10


# ----------------------------------------------------------------------------
# Spacing classes
# ----------------------------------------------------------------------------

# The kit's design rule manual (M1-M3 design rules) sets the spacing of two
# facing edges by their lengths. Its KLayout deck writes S.2 under a blank
# rule name, selects for it only pairs with no edge of 36 nm or more, and
# leaves out S.5. A tip facing a long side, or a 24-36 nm edge facing a
# shorter one, is then never measured at its own value.
def rule_of(first_nm, second_nm):
    longer, shorter = max(first_nm, second_nm), min(first_nm, second_nm)
    if shorter > LONG_NM:
        return "S.1", 18
    if longer > LONG_NM:
        return "S.2", 25
    if shorter >= SHORT_NM:
        return "S.3", 27
    if longer < SHORT_NM:
        return "S.4", 31
    return "S.5", 31


def gap(pair, dbu):
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        return abs(first.p1.y - second.p1.y) * dbu * 1000
    if first.dx() == 0 and second.dx() == 0:
        return abs(first.p1.x - second.p1.x) * dbu * 1000
    return pair.distance() * dbu * 1000


# ----------------------------------------------------------------------------
# One layer
# ----------------------------------------------------------------------------

def measure(layout, top, layer, number):
    index = layout.find_layer(number, DRAWING)
    if index is None:
        return None, []
    region = kdb.Region(top.begin_shapes_rec(index))
    region.merge()
    if region.is_empty():
        return None, []

    dbu = layout.dbu
    search = int(round(SEARCH_NM / 1000 / dbu))
    pairs = region.space_check(search, True, kdb.Region.Projection)

    markers = []
    for pair in pairs.each():
        first_nm = pair.first.length() * dbu * 1000
        second_nm = pair.second.length() * dbu * 1000
        rule, limit = rule_of(first_nm, second_nm)
        measured = gap(pair, dbu)
        if measured < limit - 1e-6:
            shorter = pair.first if first_nm <= second_nm else pair.second
            centre = ((shorter.p1.x + shorter.p2.x) / 2 * dbu, (shorter.p1.y + shorter.p2.y) / 2 * dbu)
            markers.append((f"{layer}.{rule}", limit, measured, first_nm, second_nm, centre))
    return region.count(), markers


# ----------------------------------------------------------------------------
# Whole die
# ----------------------------------------------------------------------------

def main():
    parser = gds_arguments("Measure M2 and M3 gaps by edge length.")
    parser.add_argument("--markers", help="write every marker to this file")
    arguments = parser.parse_args()
    _, numbers, layout = read_gds(arguments, fail)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{arguments.gds} has {len(tops)} top cells, not one")

    print(f"{'file':<12} {arguments.gds}")
    print(f"{'top cell':<12} {tops[0].name}")
    print()
    print(f"{'rule':<8} {'limit nm':>8} {'markers':>8} {'least nm':>9}")

    found = []
    for layer in LAYERS:
        polygons, markers = measure(layout, tops[0], layer, numbers[layer])
        if polygons is None:
            fail(f"{layer} ({numbers[layer]}/{DRAWING}) holds no shape")
        for rule, limit in sorted({(marker[0], marker[1]) for marker in markers}):
            hits = [marker for marker in markers if marker[0] == rule]
            print(f"{rule:<8} {limit:>8} {len(hits):>8} {min(hit[2] for hit in hits):>9.1f}")
        print(f"{layer:<8} {'':>8} {len(markers):>8}   in {polygons} merged polygons")
        found.extend(markers)

    if arguments.markers:
        with open(arguments.markers, "w") as stream:
            stream.write("rule\tlimit_nm\tgap_nm\tedge_nm\tedge_nm\tx_um\ty_um\n")
            for rule, limit, measured, first_nm, second_nm, (x, y) in found:
                stream.write(f"{rule}\t{limit}\t{measured:.1f}\t{first_nm:.1f}\t{second_nm:.1f}\t{x:.4f}\t{y:.4f}\n")

    print()
    for rule, limit, measured, first_nm, second_nm, (x, y) in found[:SHOWN]:
        print(f"FAIL {rule} gap {measured:.1f} nm < {limit} nm between edges of {first_nm:.1f} "
              f"and {second_nm:.1f} nm at ({x:.4f}, {y:.4f}) um")
    if len(found) > SHOWN:
        print(f"FAIL and {len(found) - SHOWN} more")
    print(f"result {'FAIL' if found else 'PASS'}")
    return 1 if found else 0


# A crash must not pass for a spacing failure, so it takes the error status.
if __name__ == "__main__":
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        status = 2
    sys.exit(status)
