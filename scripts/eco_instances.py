# ============================================================================
# eco_instances.py
# Instances of a metal-only ECO against its release
# ============================================================================

import argparse
import os
import sys

import odb


# read_db aborts on a missing file, so the path is checked first.
def read(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL cannot read {path}")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        raise SystemExit(f"FAIL cannot read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL cannot read {path}: no block")
    return database, chip.getBlock()


def placement(inst):
    x, y = inst.getLocation()
    return (inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("drill")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    _, release_block = read(arguments.release)
    _, drill_block = read(arguments.drill)
    release = {inst.getName(): placement(inst) for inst in release_block.getInsts()}
    drill = {inst.getName(): placement(inst) for inst in drill_block.getInsts()}
    if not release:
        raise SystemExit(f"FAIL {arguments.release} holds no instance")

    missing = sorted(set(release) - set(drill))
    added = sorted(set(drill) - set(release))
    changed = sorted(name for name in set(release) & set(drill) if release[name] != drill[name])

    lines = [f"eco instances: {len(release)} in the release, {len(drill)} in the drill",
             f"eco instances: {len(missing)} missing, {len(added)} added, {len(changed)} changed"]
    lines += [f"missing {name} {release[name][0]}" for name in missing]
    lines += [f"added {name} {drill[name][0]}" for name in added]
    for name in changed:
        before, after = release[name], drill[name]
        fields = [label for label, old, new in zip(("master", "x", "y", "orientation", "status"), before, after)
                  if old != new]
        lines.append(f"changed {name} {' '.join(fields)}: {before} -> {after}")
    failed = missing or added or changed
    lines.append("FAIL the drill's cells differ from the release" if failed
                 else "PASS every cell keeps its master, location, orientation and status")
    print("\n".join(lines))
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
