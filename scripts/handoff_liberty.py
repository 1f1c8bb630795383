# ============================================================================
# handoff_liberty.py
# Early and late Liberty models from measured port arcs
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TABLE = re.compile(r"^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition|"
                   r"rise_constraint|fall_constraint)\((\w+)\) \{\s*$")


def read_measurements(path):
    checks = defaultdict(dict)
    trees = {}
    delays = defaultdict(dict)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "check" and len(fields) == 8:
            _, port, edge, check, clock, point, transition, value = fields
            checks[(port, edge, check, clock)][int(point)] = (float(transition), float(value))
        elif fields[0] == "tree" and len(fields) == 6:
            _, port, source_edge, edge, side, value = fields
            trees[(port, source_edge, edge, side)] = float(value)
        elif fields[0] == "delay" and len(fields) == 9:
            _, port, edge, side, clock, point, load, delay, slew = fields
            delays[(port, edge, side)][int(point)] = (clock, float(load), float(delay), float(slew))
        elif fields[0] == "through" and len(fields) == 12:
            _, port, edge, side, source, source_edge, point, load, step, transition, delay, slew = fields
            delays[(port, edge, side, source, source_edge)][(int(step), int(point))] = (
                float(transition), float(load), float(delay), float(slew))
        else:
            sys.exit(f"{path}:{number}: unread line: {line}")
    return checks, trees, delays


def transition_axis(checks):
    axes = {tuple(transition for _, (transition, _) in sorted(points.items())) for points in checks.values()}
    if len(axes) != 1:
        sys.exit(f"the checks were measured on {len(axes)} transition axes")
    axis = list(axes.pop())
    if len(axis) < 3 or axis != sorted(set(axis)):
        sys.exit(f"unusable transition axis {axis}")
    return axis


def number_list(text):
    return [float(value) for value in text.split(",")]


def build(writer, measured, early_out, late_out, name):
    checks, trees, delays = read_measurements(measured)
    axis = transition_axis(checks)
    axis_text = ", ".join(f"{value:.5f}" for value in axis)
    used_checks = set()
    used_trees = set()
    templated = False
    used_delays = set()
    outputs = {"early": [], "late": []}

    lines = Path(writer).read_text().splitlines()
    through = ""
    for number, line in enumerate(lines):
        if re.match(r"^\s*timing_type : combinational;", line):
            found = next((re.match(r'^\s*index_1\("([^"]+)"\);', text) for text in lines[number:]
                          if re.match(r'^\s*index_1\(', text)), None)
            through = ", ".join(f"{value:.5f}" for value in number_list(found.group(1)))
            break
    pin = related = kind = sense = table = direction = None
    index = None
    for line in lines:
        copies = {"early": line, "late": line}
        match = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if match:
            pin, related, kind, direction = match.group(1), None, None, None
        elif re.match(r'^\s*bus\("([^"]+)"\)', line):
            pin, related, kind, direction = None, None, None, None
        elif re.match(r"^\s*direction : (\w+);", line):
            direction = re.match(r"^\s*direction : (\w+);", line).group(1)
        elif direction == "output" and re.match(r"^\s*capacitance : ", line):
            # OpenSTA adds an output pin's capacitance to the load of its own
            # arcs, and the measured tables already hold the block's side of
            # the net, so the output pins carry none.
            indent = re.match(r"^(\s*)", line).group(1)
            copies = {"early": indent + "capacitance : 0;", "late": indent + "capacitance : 0;"}
        elif direction == "input" and re.match(r"^\s*capacitance : ", line) and \
                any(key[0] == pin for key in checks):
            # The checks hold over the measured transitions only, so the pin
            # carries the axis' last point as its limit.
            indent = re.match(r"^(\s*)", line).group(1)
            limit = f"{indent}max_transition : {axis[-1]:g};"
            copies = {side: line + "\n" + limit for side in copies}
        elif re.match(r"^\s*lu_table_template\(", line) and not templated:
            template = ["  lu_table_template(input_transition) {",
                        "    variable_1 : constrained_pin_transition;",
                        f'    index_1("{axis_text}");',
                        "  }"]
            # The arcs from inputs to outputs give their own load index.
            if through:
                template += ["  lu_table_template(input_transition_by_load) {",
                             "    variable_1 : input_net_transition;",
                             "    variable_2 : total_output_net_capacitance;",
                             f'    index_1("{axis_text}");',
                             f'    index_2("{through}");',
                             "  }"]
            copies = {side: "\n".join(template + [line]) for side in copies}
            templated = True
        elif re.match(r"^\s*timing\(\) \{", line):
            related = kind = sense = None
        elif re.match(r'^\s*related_pin : "(\w+)";', line):
            related = re.match(r'^\s*related_pin : "(\w+)";', line).group(1)
        elif re.match(r"^\s*timing_sense : (\w+);", line):
            sense = re.match(r"^\s*timing_sense : (\w+);", line).group(1)
        elif re.match(r"^\s*timing_type : (\w+);", line):
            kind = re.match(r"^\s*timing_type : (\w+);", line).group(1)
        elif re.match(r"^library \((\w+)\) \{", line):
            copies["early"] = f"library ({name}_early) {{"
            copies["late"] = f"library ({name}) {{"
        elif re.match(r"^\s*comment\s*:", line):
            text = "Generated by flow/handoff_measure.tcl and scripts/handoff_liberty.py"
            copies["early"] = f'  comment : "{text}, early arcs";'
            copies["late"] = f'  comment : "{text}, late arcs";'
        elif TABLE.match(line):
            table = TABLE.match(line).group(2)
            index = None
            if kind == "combinational":
                indent = TABLE.match(line).group(1)
                text = f"{indent}{table}(input_transition_by_load) {{"
                copies = {side: text for side in copies}
            if kind in ("setup_rising", "hold_rising"):
                if TABLE.match(line).group(3) != "scalar":
                    sys.exit(f"{pin} {kind} {table}: written with a table, expected a scalar")
                indent = TABLE.match(line).group(1)
                text = f"{indent}{table}(input_transition) {{"
                copies = {side: text for side in copies}
        elif table and re.match(r'^\s*index_1\("([^"]+)"\);', line):
            index = number_list(re.match(r'^\s*index_1\("([^"]+)"\);', line).group(1))
            if kind == "combinational":
                copies = {side: None for side in copies}
        elif table and re.match(r'^\s*values\("([^"]+)"\);', line):
            indent = re.match(r"^(\s*)", line).group(1)
            for side, values in replace(pin, related, kind, sense, table, index, axis, checks, trees, delays,
                                        used_checks, used_trees, used_delays).items():
                copies[side] = indent + 'values("' + ",".join(f"{value:.5f}" for value in values) + '");'
                if kind in ("setup_rising", "hold_rising"):
                    copies[side] = f'{indent}index_1("{axis_text}");\n' + copies[side]
                elif kind == "combinational":
                    rows = [values[row * len(index):(row + 1) * len(index)] for row in range(len(axis))]
                    text = '", "'.join(",".join(f"{value:.5f}" for value in row) for row in rows)
                    loads = ", ".join(f"{value:.5f}" for value in index)
                    copies[side] = (f'{indent}index_1("{axis_text}");\n{indent}index_2("{loads}");\n'
                                    f'{indent}values("{text}");')
        elif table and re.match(r"^\s*\}", line):
            table = None
        for side in outputs:
            if copies[side] is not None:
                outputs[side].append(copies[side])

    unused = set(checks) - used_checks
    if unused:
        sys.exit(f"measured checks with no arc in the written model: {sorted(unused)[:5]}")
    if not templated:
        sys.exit("the written model has no table template")
    unused = set(trees) - used_trees
    if unused:
        sys.exit(f"measured clock insertions with no arc in the written model: {sorted(unused)[:5]}")
    unused = set(delays) - used_delays
    if unused:
        sys.exit(f"measured delays with no arc in the written model: {sorted(unused)[:5]}")
    Path(early_out).write_text("\n".join(outputs["early"]) + "\n")
    Path(late_out).write_text("\n".join(outputs["late"]) + "\n")


def replace(pin, related, kind, sense, table, index, axis, checks, trees, delays, used_checks, used_trees,
            used_delays):
    place = f"{pin} {kind} {table}"
    if kind in ("setup_rising", "hold_rising"):
        edge = "rise" if table == "rise_constraint" else "fall"
        check = kind.split("_")[0]
        key = (pin, edge, check, related)
        if key not in checks:
            sys.exit(f"no measured {check} check against {related} for {place}")
        values = [value for _, (_, value) in sorted(checks[key].items())]
        used_checks.add(key)
        return {"early": values, "late": values}
    if kind == "rising_edge":
        edge = "rise" if table in ("cell_rise", "rise_transition") else "fall"
        found = {}
        for side, library in (("min", "early"), ("max", "late")):
            key = (pin, edge, side)
            points = delays.get(key)
            if not points or sorted(points) != list(range(len(index))):
                sys.exit(f"no measured {side} table for {place}")
            loads = [points[point][1] for point in sorted(points)]
            if any(abs(load - axis) > 1e-3 for load, axis in zip(loads, index)):
                sys.exit(f"{place}: measured at loads {loads}, written at {index}")
            if any(points[point][0] != related for point in points):
                sys.exit(f"{place}: measured from another clock than {related}")
            column = 2 if table.startswith("cell_") else 3
            found[library] = [points[point][column] for point in sorted(points)]
            used_delays.add(key)
        return found
    if kind == "combinational":
        edge = "rise" if table in ("cell_rise", "rise_transition") else "fall"
        opposite = "fall" if edge == "rise" else "rise"
        sources = {"positive_unate": [edge], "negative_unate": [opposite]}.get(sense, [edge, opposite])
        found = {}
        for side, library in (("min", "early"), ("max", "late")):
            tables = []
            for source in sources:
                key = (pin, edge, side, related, source)
                points = delays.get(key)
                if not points:
                    continue
                grid = [(step, point) for step in range(len(axis)) for point in range(len(index))]
                if sorted(points) != grid:
                    sys.exit(f"incomplete {side} table from {source} of {related} for {place}")
                for (step, point), (transition, load, _, _) in points.items():
                    if abs(load - index[point]) > 1e-3 or abs(transition - axis[step]) > 1e-3:
                        sys.exit(f"{place}: measured at {transition} ps and {load} fF, "
                                 f"written at {axis[step]} ps and {index[point]} fF")
                column = 2 if table.startswith("cell_") else 3
                tables.append([points[cell][column] for cell in grid])
                used_delays.add(key)
            if not tables:
                sys.exit(f"no measured {side} table from {related} for {place}")
            pick = min if side == "min" else max
            found[library] = [pick(values) for values in zip(*tables)]
        return found
    if kind in ("min_clock_tree_path", "max_clock_tree_path"):
        edge = "rise" if table == "cell_rise" else "fall"
        opposite = "fall" if edge == "rise" else "rise"
        source = {"positive_unate": edge, "negative_unate": opposite}.get(sense)
        side = kind.split("_")[0]
        key = (pin, source, edge, side)
        if source is None or key not in trees:
            sys.exit(f"no measured {side} clock insertion for {place}")
        used_trees.add(key)
        return {"early": [trees[key]], "late": [trees[key]]}
    sys.exit(f"{place}: no rule for this arc")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("writer")
    parser.add_argument("measured")
    parser.add_argument("early")
    parser.add_argument("late")
    parser.add_argument("--name", required=True)
    arguments = parser.parse_args()
    build(arguments.writer, arguments.measured, arguments.early, arguments.late, arguments.name)


if __name__ == "__main__":
    main()
