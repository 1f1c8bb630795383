#!/usr/bin/env python3
# ============================================================================
# derive_platform.py
# Seven-layer ASAP7 platform from the installed kit
# ============================================================================

"""Copy the kit's ASAP7 platform to build/platform/asap7_7m without M8 and M9.

The technology LEF loses M8, M9, V7, V8, V9 and the pad layer with every via
and via rule on them, setRC.tcl their settings (the kit has only the V7 and
V8 resistances), make_tracks.tcl the M8, M9 and pad tracks, and the
extraction rules their tables (the layer count falls to
7 and M7 keeps no coupling to a layer above). The KLayout technology points
at the copy. The two macro Liberty copies lose internal power and leakage.
Nothing else changes, so the kit's DRC and LVS decks still apply.
"""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

REMOVED_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
REMOVED_LEVELS = {8, 9, 10}
TOP_LEVEL      = 7
TECH_LEF       = "lef/asap7_tech_1x_201209.lef"
MACROS         = ["fakeram_256x128", "fakeregfile_64x64"]


RECORD = []


def fail(message):
    sys.exit(f"derive_platform: {message}")


def note(line):
    print(line)
    RECORD.append(line)


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

def strip_tech_lef(text):
    removed = []

    # V9 and Pad stand only on M9, so they go with it. Left in, V9 would join
    # M7 straight to the pad layer and shift the extraction rules' numbering.
    for layer in REMOVED_LAYERS:
        pattern = re.compile(rf"^LAYER {layer}\n.*?^END {layer}\n\n?", re.M | re.S)
        text, count = pattern.subn("", text)
        if count != 1:
            fail(f"the technology LEF has no layer {layer}")
        removed.append(f"layer {layer}")

    for kind in ("VIA", "VIARULE"):
        pattern = re.compile(rf"^{kind} (\S+)[^\n]*\n.*?^END \1\n\n?", re.M | re.S)

        def drop(match):
            layers = set(re.findall(r"^\s*LAYER (\S+) ;", match.group(0), re.M))
            if layers & set(REMOVED_LAYERS):
                removed.append(f"{kind.lower()} {match.group(1)}")
                return ""
            return match.group(0)

        text = pattern.sub(drop, text)

    for layer in REMOVED_LAYERS:
        if re.search(rf"\b{layer}\b", text):
            fail(f"the technology LEF still names {layer} after removal")
    return text, removed


# ----------------------------------------------------------------------------
# Routing-layer settings
# ----------------------------------------------------------------------------

def strip_lines(text, pattern, what):
    kept, removed = [], []
    for line in text.splitlines(keepends=True):
        (removed if re.search(pattern, line) else kept).append(line)
    return "".join(kept), [f"{what}: {line.strip()}" for line in removed]


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------

def strip_rules(text):
    first = re.search(r"^Metal ", text, re.M).start()
    head, body = text[:first].rstrip("\n"), text[first:]
    if not re.search(r"^LayerCount 10$", head, re.M):
        fail("the extraction rules do not count 10 layers")
    head = head.replace("LayerCount 10", f"LayerCount {TOP_LEVEL}")

    trailer = "END DensityModel 0"
    body = body.rstrip()
    if not body.endswith(trailer):
        fail("the extraction rules do not end with their density model")
    body = body[: -len(trailer)]

    blocks = [block for block in re.split(r"\n\s*\n", body) if block.strip()]
    kept, removed = [], 0
    for block in blocks:
        header = block.strip().splitlines()[0].split()
        if header[0] != "Metal":
            fail(f"unexpected rule block {' '.join(header)}")
        level = int(header[1])
        others = {int(word) for word in header[2:] if word.isdigit()}
        if level in REMOVED_LEVELS or others & REMOVED_LEVELS:
            removed += 1
            continue

        # The top layer has nothing above it: no coupling table under a
        # neighbour and no over-under pairs, as in a kit that ends there.
        if level == TOP_LEVEL and header[2:] in (["UNDER"], ["DIAGUNDER"]):
            block = f"Metal {TOP_LEVEL} {header[2]}\nWIDTH Table 0 entries: "
        if level == TOP_LEVEL and header[2:] == ["OVERUNDER"]:
            removed += 1
            continue
        kept.append(block.strip("\n"))

    for level in range(1, TOP_LEVEL + 1):
        if not any(block.startswith(f"Metal {level} RESOVER") for block in kept):
            fail(f"the extraction rules have no tables for metal {level}")
    return head + "\n\n" + "\n\n".join(kept) + "\n" + trailer + "\n", removed


# ----------------------------------------------------------------------------
# Macro Liberty without internal power
# ----------------------------------------------------------------------------

def strip_power(text, name):
    groups = 0
    while (start := text.find("internal_power(")) >= 0:
        depth, index = 0, text.index("{", start)
        while True:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
            if depth == 0:
                break
        line_start = text.rfind("\n", 0, start) + 1
        text = text[:line_start] + text[index:].lstrip(" ").removeprefix("\n")
        groups += 1
    if groups == 0:
        fail(f"{name}.lib has no internal power to remove")

    # Leakage goes too, so that power.macro_mw is the macro's whole figure.
    text, leakage = re.subn(r"(?<!_)cell_leakage_power\s*:\s*[\d.eE+-]+\s*;", "cell_leakage_power : 0.0;", text)
    if leakage != 1:
        fail(f"{name}.lib does not state its leakage once")
    return text, groups


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--out", type=Path, default=root / "build/platform")
    args = parser.parse_args()

    kit = args.kit.resolve()
    platform = args.out.resolve() / "asap7_7m"
    macros = args.out.resolve() / "macros"
    if not (kit / TECH_LEF).is_file():
        fail(f"no technology LEF under {kit}")

    # Copy
    if platform.exists():
        shutil.rmtree(platform)
    shutil.copytree(kit, platform, symlinks=False)
    note(f"copied {kit} to {platform}")

    # Technology LEF
    lef = platform / TECH_LEF
    text, removed = strip_tech_lef(lef.read_text())
    lef.write_text(text)
    for item in removed:
        note(f"{TECH_LEF}: removed {item}")

    # Routing-layer settings
    edits = [
        ("setRC.tcl",               r"^set_layer_rc -(layer|via) (M8|M9|V7|V8|V9|Pad)\b"),
        ("openRoad/make_tracks.tcl", r"^make_tracks (M8|M9|Pad)\b"),
    ]
    for name, pattern in edits:
        path = platform / name
        text, removed = strip_lines(path.read_text(), pattern, name)
        if not removed:
            fail(f"{name} names none of the removed layers")
        path.write_text(text)
        for item in removed:
            note(f"removed {item}")

    config = platform / "config.mk"
    text = config.read_text()
    if not re.search(r"^export MAX_ROUTING_LAYER\s+\?= M7$", text, re.M):
        fail("config.mk does not end routing on M7")
    fastroute = (platform / "fastroute.tcl").read_text()
    if re.search(r"\bM[89]\b", fastroute):
        fail("fastroute.tcl names M8 or M9")

    # Paths
    old_base = "./platforms/asap7/"
    lyt = platform / "KLayout/asap7.lyt"
    text = lyt.read_text()
    if old_base not in text:
        fail("asap7.lyt has no platform path to adjust")
    lyt.write_text(text.replace(old_base, f"{platform}/"))
    note(f"KLayout/asap7.lyt: paths now under {platform}")

    # Extraction rules
    rules = platform / "rcx_patterns.rules"
    text, count = strip_rules(rules.read_text())
    rules.write_text(text)
    note(f"rcx_patterns.rules: removed {count} tables of metal 8, 9 and the pad layer; LayerCount {TOP_LEVEL}")

    # Macro Liberty
    macros.mkdir(parents=True, exist_ok=True)
    for name in MACROS:
        source = kit / "lib/NLDM" / f"{name}.lib"
        text, groups = strip_power(source.read_text(), name)
        (macros / f"{name}.lib").write_text(text)
        note(f"{name}.lib: removed {groups} internal power groups and the leakage, written to {macros}")

    # The record is written last, so make takes its date as the platform's.
    (args.out.resolve() / "derived.txt").write_text("\n".join(RECORD) + "\n")


if __name__ == "__main__":
    main()
