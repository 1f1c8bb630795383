# ============================================================================
# model_check.py
# Wrapper and verdict table for the model check
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

RUNS = ["func_SS", "func_TT", "func_FF", "shift_SS", "shift_FF"]
GROUPS = ["tile_input", "tile_ready", "stream_output", "stream_ready",
          "scan_input", "scan_output", "reset"]
INPUT_GROUPS = {"tile_input", "stream_ready", "scan_input", "reset"}
VIEWS = ["netlist", "context", "model"]
CONTEXTS = ["base", "driver", "ramp"]
MISSING = "missing"

# Limits, in ps and fF
OPTIMISM_LIMIT    = 5.0
PESSIMISM_LIMIT   = 30.0
CONTEXT_LIMIT     = 0.5
CAPACITANCE_LIMIT = 0.01
INSERTION_LIMIT   = 1.0
TRANSITION_LOWER  = 2.0
TRANSITION_UPPER  = 10.0


def wrapper(netlist, out):
    header = []
    with open(netlist) as source:
        for line in source:
            if line.strip().startswith("wire") or line.strip() == "":
                if header and header[-1].strip().endswith(";") and "input" in "".join(header):
                    break
            header.append(line)
    text = "".join(header)
    ports = re.search(r"module stresa_mfnr \((.*?)\);", text, re.S).group(1)
    names = [name.strip() for name in ports.split(",")]
    declarations = re.findall(r"^ (input|output)( \[\d+:0\])? (\w+);", text, re.M)
    if len(declarations) != len(names):
        sys.exit(f"{netlist}: {len(names)} ports but {len(declarations)} declarations")
    lines = [f"module context ({', '.join(names)});"]
    lines += [f"  {kind}{width} {name};" for kind, width, name in declarations]
    lines.append("  stresa_mfnr u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def read_figures(folder, runs):
    figures = {}
    problems = []
    for run in runs:
        for view in VIEWS:
            log = Path(folder) / f"{view}_{run}.log"
            if not log.exists():
                problems.append(f"{run}: no {view} log")
                continue
            for line in log.read_text().splitlines():
                match = re.match(r"model check: (\w+) (\w+) (\w+) (\w+) (\S+)$", line)
                if match and match.group(1) == view:
                    _, context, group, figure, value = match.groups()
                    figures[(run, context, group, figure, view)] = None if value == "none" else float(value)
    return figures, problems


def verdict(figure, context, values):
    netlist, context_value, model = (values[view] for view in VIEWS)
    # Away from the sign-off's context the netlist in that context is the
    # reference, and the block's own constraints have no figure.
    reference = netlist if context == "base" else context_value
    if MISSING in (reference, context_value, model):
        return "FAIL missing", "-"
    if figure in ("setup", "hold"):
        if reference is None and context_value is None and model is None:
            return "no check", "-"
        if None in (reference, context_value, model):
            return "FAIL missing", "-"
        difference = model - reference
        if abs(context_value - reference) > CONTEXT_LIMIT:
            return "FAIL context", f"{difference:+.1f}"
        if difference > OPTIMISM_LIMIT:
            return "FAIL optimistic", f"{difference:+.1f}"
        if difference < -PESSIMISM_LIMIT:
            return "FAIL pessimistic", f"{difference:+.1f}"
        return "pass", f"{difference:+.1f}"
    if None in (reference, context_value, model):
        return "FAIL missing", "-"
    difference = model - reference
    if figure == "capacitance":
        passed = abs(difference) <= CAPACITANCE_LIMIT
        return ("pass" if passed else "FAIL capacitance"), f"{difference:+.3f}"
    if figure == "transition_input":
        passed = abs(difference) <= TRANSITION_LOWER
        return ("pass" if passed else "FAIL transition"), f"{difference:+.1f}"
    if figure.endswith("_transition"):
        # The clock pin's transition differs with the port net's resistance,
        # which the wrapper lacks, and no table is indexed by it.
        return "not compared", f"{difference:+.1f}"
    if figure.endswith(("_min", "_max")):
        passed = abs(difference) <= INSERTION_LIMIT and abs(context_value - reference) <= CONTEXT_LIMIT
        return ("pass" if passed else "FAIL insertion"), f"{difference:+.1f}"
    if figure == "transition_late":
        passed = -TRANSITION_LOWER <= difference <= TRANSITION_UPPER
    else:
        passed = -TRANSITION_UPPER <= difference <= TRANSITION_LOWER
    return ("pass" if passed else "FAIL transition"), f"{difference:+.1f}"


def rows(figures, run):
    for context in CONTEXTS:
        for group in GROUPS:
            names = ["setup", "hold"]
            names += ["capacitance", "transition_input"] if group in INPUT_GROUPS \
                else ["transition_late", "transition_early"]
            for figure in names:
                yield context, group, figure
    # The clock insertions are compared at the sign-off's context, one row
    # for each clock, edge and side that the netlist reports.
    names = sorted({key[3] for key in figures if key[0] == run and key[2] == "clock_tree"})
    if not names:
        yield "base", "clock_tree", "insertion"
    for figure in names:
        yield "base", "clock_tree", figure


def table(folder, out, runs):
    figures, problems = read_figures(folder, runs)
    lines = [
        "# Generated by scripts/model_check.py from the sessions of make model-check",
        "# (scripts/model_check.tcl). Slack and transition in ps, capacitance in fF.",
        f"# Limits: model - netlist slack within +{OPTIMISM_LIMIT:g} and -{PESSIMISM_LIMIT:g} ps, "
        f"context - netlist within {CONTEXT_LIMIT:g} ps,",
        f"# capacitance within {CAPACITANCE_LIMIT:g} fF, output transition from the early or late "
        f"library within {TRANSITION_LOWER:g} ps on the fast side and {TRANSITION_UPPER:g} ps on the slow side,",
        f"# input transition within {TRANSITION_LOWER:g} ps, clock insertion within {INSERTION_LIMIT:g} ps.",
        "# Contexts: base is the sign-off's drivers and loads. driver and ramp were measured at no",
        "# table point, and there the netlist in the same context is the reference.",
        "",
        f"{'mode':5} {'corner':6} {'context':7} {'group':14} {'figure':22} {'netlist':>9} {'context':>9} "
        f"{'model':>9} {'difference':>10}  verdict",
    ]
    failures = len(problems)
    for run in runs:
        mode, corner = run.split("_")
        for context, group, figure in rows(figures, run):
            values = {view: figures.get((run, context, group, figure, view), MISSING) for view in VIEWS}
            if context != "base" and values["netlist"] == MISSING:
                values["netlist"] = None
            state, difference = verdict(figure, context, values)
            if state.startswith("FAIL"):
                failures += 1
            digits = 3 if figure == "capacitance" else 2
            shown = [values[view] if values[view] in (None, MISSING) else f"{values[view]:.{digits}f}"
                     for view in VIEWS]
            shown = ["none" if value is None else value for value in shown]
            if context != "base":
                shown[0] = "-"
            lines.append(f"{mode:5} {corner:6} {context:7} {group:14} {figure:22} {shown[0]:>9} {shown[1]:>9} "
                         f"{shown[2]:>9} {difference:>10}  {state}")
    lines.append("")
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append(f"model check: {'PASS' if failures == 0 else f'FAIL, {failures} figures'}")
    text = "\n".join(lines) + "\n"
    Path(out).write_text(text)
    print(text, end="")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrap = commands.add_parser("wrapper")
    wrap.add_argument("netlist")
    wrap.add_argument("out")
    verdicts = commands.add_parser("table")
    verdicts.add_argument("folder")
    verdicts.add_argument("out")
    verdicts.add_argument("--runs", nargs="+", default=RUNS, choices=RUNS)
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        wrapper(arguments.netlist, arguments.out)
        return 0
    return table(arguments.folder, arguments.out, arguments.runs)


if __name__ == "__main__":
    sys.exit(main())
