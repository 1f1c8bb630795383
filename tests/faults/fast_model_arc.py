# ============================================================================
# fast_model_arc.py
# Liberty model with one pin's clock-to-output arc made faster
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--pin", required=True)
parser.add_argument("--faster", type=float, required=True)
arguments = parser.parse_args()

lines = Path(arguments.source).read_text().splitlines()
pin = kind = table = None
changed = 0
for number, line in enumerate(lines):
    match = re.match(r'^\s*pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
    match = re.match(r"^\s*timing_type : (\w+);", line)
    if match:
        kind = match.group(1)
    match = re.match(r"^\s*(cell_rise|cell_fall)\(\w+\) \{", line)
    if match:
        table = match.group(1)
    match = re.match(r'^(\s*)values\("([^"]+)"\);', line)
    if match and table and pin == arguments.pin and kind == "rising_edge":
        values = [float(value) - arguments.faster for value in match.group(2).split(",")]
        lines[number] = match.group(1) + 'values("' + ",".join(f"{value:.5f}" for value in values) + '");'
        changed += 1
    if re.match(r"^\s*\}", line):
        table = None

# One delay table for each output edge
if changed != 2:
    sys.exit(f"{arguments.pin}: {changed} delay tables changed, expected 2")
Path(arguments.out).write_text("\n".join(lines) + "\n")
