# ============================================================================
# model_check.py
# Wrapper and slack table for the model check
# ============================================================================

import re
import sys
from pathlib import Path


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
    lines = [f"module context ({', '.join(names)});"]
    lines += [f"  {kind}{width} {name};" for kind, width, name in declarations]
    lines.append("  stresa_mfnr u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    Path(out).write_text("\n".join(lines) + "\n")


def table(folder):
    slack = {}
    for log in sorted(Path(folder).glob("*.log")):
        for line in log.read_text().splitlines():
            match = re.match(r"model check: (netlist|model) (\w+) (\w+) (setup|hold) (\S+)", line)
            if match:
                view, corner, group, check, value = match.groups()
                slack[(corner, group, check, view)] = value
    rows = sorted({key[:3] for key in slack}, key=lambda key: (key[0] != "SS", key[1], key[2] != "setup"))
    print(f"{'corner':6} {'group':14} {'check':5} {'netlist':>8} {'model':>8} {'model - netlist':>15}")
    for corner, group, check in rows:
        netlist = slack.get((corner, group, check, "netlist"), "missing")
        model = slack.get((corner, group, check, "model"), "missing")
        try:
            difference = f"{float(model) - float(netlist):+.1f}"
        except ValueError:
            difference = "-"
        print(f"{corner:6} {group:14} {check:5} {netlist:>8} {model:>8} {difference:>15}")


if sys.argv[1] == "wrapper":
    wrapper(sys.argv[2], sys.argv[3])
else:
    table(sys.argv[2])
