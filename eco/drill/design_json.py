#!/usr/bin/env python3
# ============================================================================
# design_json.py
# Design description of the drill copy, from the root
# ============================================================================

import argparse
import json
import pathlib
import sys


def under(folder, names):
    return [str(pathlib.Path(folder) / name) for name in names]


def main():
    parser = argparse.ArgumentParser(
        description="Write the drill copy's design.json with paths from the project's root.")
    parser.add_argument("source", help="the drill copy, relative to the project's root")
    parser.add_argument("output")
    parser.add_argument("--rtl", help="tree whose RTL is named (default: the copy)")
    parser.add_argument("--cases", help="folder of the bench's cases (default: the copy's)")
    arguments = parser.parse_args()

    source = pathlib.Path(arguments.source)
    rtl = arguments.rtl or arguments.source
    cases = arguments.cases or str(source / "tests" / "cases")
    if not (pathlib.Path(cases) / "tiles.hex").is_file():
        sys.exit(f"design json: no cases in {cases}")
    design = json.loads((source / "design.json").read_text())

    # Design and its documents
    design["files"] = under(rtl, design["files"])
    design["inc"] = under(rtl, design["inc"])
    design["spec"] = str(source / design["spec"])
    design["model"] = str(source / design["model"])

    # The bench runs from the root, so each run is told where its cases are.
    bench = design["bench"]
    bench["files"] = under(source, bench["files"])
    bench["inc"] = under(source, bench["inc"])
    bench["data"] = [cases]
    bench["plusargs"] = {run.lstrip("+"): f"{run} +cases={cases}" for run in bench["plusargs"]}

    pathlib.Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
