#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Gate-level scan shift simulation of every chain
# ============================================================================

import argparse
import csv
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests/scan/scan_shift_tb.sv"
TOP = "scan_shift_tb"
CLOCKS = ("core_clk", "fab_clk")

# Project models come first and win over the kit's. The kit's sequential
# file is left out because its flops are UDPs with zero delay.
PROJECT_MODELS = [
    ROOT / "tests/scan/scan_cells.sv",
    ROOT / "tests/scan/fakeram_256x128.sv",
    ROOT / "tests/models/ICGx1_ASAP7_75t_R.sv",
    ROOT / "tests/models/fakeregfile_64x64.sv",
]
KIT_MODELS = [
    "dff.v",
    "empty.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

CELL = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
GATE = re.compile(r"^ICGx\d+(p\d+)?(DC)?_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^ ([A-Za-z_]\w*) +(\\\S+ |[A-Za-z_]\w*) *\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class ShiftError(Exception):
    pass


class Disagreement(ShiftError):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Shift a pseudo-random pattern through every scan chain of a netlist. "
                    "Exit status 1 is a failing chain or a netlist that disagrees with the "
                    "tables, 2 a run that could not be checked.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path, help="scan_chains.tsv")
    parser.add_argument("order", type=Path, help="scan_order.tsv")
    parser.add_argument("--build", type=Path, default=ROOT / "build/scan_shift/run")
    parser.add_argument("--cells", type=Path,
                        default=ROOT / "build/platform/asap7_7m/verilog/stdcell",
                        help="folder of the kit's standard-cell Verilog models")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--margin", type=int, default=64,
                        help="cycles shifted beyond the longest chain, twice over")
    parser.add_argument("--hold", type=int, default=32,
                        help="cycles each clock stands while the other runs")
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per tool run")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Chain tables
# ----------------------------------------------------------------------------

def read_table(path, columns):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != columns:
        raise ShiftError(f"{path}: header is {rows[0] if rows else 'missing'}, "
                         f"expected {columns}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(columns):
            raise ShiftError(f"{path}:{number}: {len(row)} fields, expected {len(columns)}")
    return rows[1:]


def read_chains(chains_path, order_path):
    chains = []
    for number, (chain, domain, length, inversions) in enumerate(
            read_table(chains_path, ["chain", "domain", "length", "inversions"]), start=2):
        try:
            chain, length, inversions = int(chain), int(length), int(inversions)
        except ValueError:
            raise ShiftError(f"{chains_path}:{number}: not a number")
        if chain != len(chains):
            raise ShiftError(f"{chains_path}:{number}: chain {chain} out of order")
        if domain not in CLOCKS:
            raise ShiftError(f"{chains_path}:{number}: domain {domain} is not one of {CLOCKS}")
        if length < 1 or inversions not in (0, 1):
            raise ShiftError(f"{chains_path}:{number}: length {length}, inversions {inversions}")
        chains.append({"domain": domain, "length": length, "inversions": inversions})
    if not chains:
        raise ShiftError(f"{chains_path}: no chains")

    members = [[] for _ in chains]
    for number, (chain, position, instance) in enumerate(
            read_table(order_path, ["chain", "position", "instance"]), start=2):
        try:
            chain, position = int(chain), int(position)
        except ValueError:
            raise ShiftError(f"{order_path}:{number}: not a number")
        if not 0 <= chain < len(chains):
            raise Disagreement(f"{order_path}:{number}: chain {chain} is not in {chains_path}")
        if position != len(members[chain]) + 1:
            raise Disagreement(f"{order_path}:{number}: chain {chain} position {position} "
                               f"follows {len(members[chain])}")
        members[chain].append(instance)
    for index, chain in enumerate(chains):
        if len(members[index]) != chain["length"]:
            raise Disagreement(f"chain {index}: {len(members[index])} flops in {order_path}, "
                               f"length {chain['length']} in {chains_path}")
        chain["members"] = members[index]
    return chains


# ----------------------------------------------------------------------------
# Netlist survey
# ----------------------------------------------------------------------------

def verilog_name(instance):
    name = instance.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def survey_netlist(path, chains):
    text = path.read_text()
    masters = {}
    names = {}
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        masters[master] = masters.get(master, 0) + 1
        names[name] = master

    for port in ("scan_in", "scan_out"):
        found = re.search(rf"^ (?:input|output) \[(\d+):0\] {port};", text, re.M)
        width = int(found.group(1)) + 1 if found else 0
        if width != len(chains):
            raise Disagreement(f"{path}: {port} is {width} bits wide, "
                               f"{len(chains)} chains in the table")

    # Full scan: every scan flop is on exactly one chain. Spare registers
    # stay off the chains.
    scan_flops = {name for name, master in names.items()
                  if master.startswith("SDF") and not name.lstrip("\\").startswith("spare_")}
    listed = set()
    for index, chain in enumerate(chains):
        for instance in chain["members"]:
            name = verilog_name(instance)
            if name not in scan_flops:
                raise Disagreement(f"chain {index}: {instance} is not a scan flop in {path}")
            if name in listed:
                raise Disagreement(f"chain {index}: {instance} is on two chains")
            listed.add(name)
    if scan_flops - listed:
        missing = sorted(scan_flops - listed)
        raise Disagreement(f"{len(missing)} scan flops of {path} are on no chain, "
                           f"first {missing[0].strip()}")
    return masters


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------

def read_modules(path):
    text = path.read_text()
    return {match.group(1): match.group(0) for match in
            re.finditer(r"^module\s+(\w+)\b.*?^endmodule\b", text, re.M | re.S)}


def write_library(masters, cells, path):
    if not cells.is_dir():
        raise ShiftError(f"{cells}: no cell models (run make flow-platform)")
    models = {}
    for source in [cells / name for name in reversed(KIT_MODELS)] + list(reversed(PROJECT_MODELS)):
        if not source.is_file():
            raise ShiftError(f"{source}: missing")
        models.update(read_modules(source))

    # Flavours share one function, so each master is the RVT model renamed.
    # The flow also resizes the clock gates, and every size takes the x1.
    blocks = []
    missing = []
    for master in sorted(masters):
        found = CELL.match(master)
        base = f"{found.group(1)}R" if found else master
        if GATE.match(master):
            base = "ICGx1_ASAP7_75t_R"
        if base not in models:
            missing.append(master)
            continue
        block = models[base]
        if base != master:
            block = re.sub(rf"^module\s+{base}\b", f"module {master}", block)
        blocks.append(block)
    if missing:
        raise ShiftError(f"no simulation model for {', '.join(missing)}")
    path.write_text("// Cell and macro models for the netlist, written by scan_shift.py\n"
                    "`timescale 1ns/1ps\n\n" + "\n\n".join(blocks) + "\n")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def run(command, log, timeout, cwd=None):
    started = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        raise ShiftError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise ShiftError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise ShiftError(f"{command[0]} exited {result.returncode}, see {log}\n"
                         + "\n".join(tail))
    return time.monotonic() - started


def simulate(arguments, library, chains, cycles, stimulus, trace):
    build = arguments.build
    sources = [str(library), str(arguments.netlist), str(TESTBENCH)]
    plusargs = [f"+stimulus={stimulus}", f"+trace={trace}"]

    if arguments.simulator == "icarus":
        binary = build / "scan_shift.vvp"
        compile_seconds = run(
            ["iverilog", "-g2012", "-o", str(binary), "-s", TOP,
             f"-P{TOP}.CHAINS={len(chains)}", f"-P{TOP}.CYCLES={cycles}"] + sources,
            build / "compile.log", arguments.timeout)
        run_seconds = run(["vvp", "-n", str(binary)] + plusargs,
                          build / "simulate.log", arguments.timeout)

        # Icarus only warns on a port width mismatch or an unreadable
        # stimulus file, so any warning or error stops the check.
        for log in (build / "compile.log", build / "simulate.log"):
            for line in log.read_text().splitlines():
                if re.search(r"warning|error|sorry", line, re.I):
                    raise ShiftError(f"{log}: {line}")
    else:
        # Verilator has two states, so each unknown becomes a fixed value and
        # the check for unknowns can only be made with Icarus.
        objects = build / "obj"
        compile_seconds = run(
            ["verilator", "--binary", "-j", "2", "--threads", "1", "-O1",
             "--top-module", TOP, "--Mdir", str(objects), "-o", "scan_shift",
             f"-GCHAINS={len(chains)}", f"-GCYCLES={cycles}",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
             "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD"] + sources,
            build / "compile.log", arguments.timeout)
        run_seconds = run([str(objects / "scan_shift")] + plusargs,
                          build / "simulate.log", arguments.timeout)
    return compile_seconds, run_seconds


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def write_stimulus(path, chains, margin, hold, seed):
    # Both clocks shift the chains full and on through the margin. Each clock
    # then stops in turn while the other runs, so a chain on the wrong clock
    # or one that mixes the two loses its data. Both clocks then run until
    # every stage has carried more compared bits than the chain has flops.
    flush = max(chain["length"] for chain in chains) + margin
    schedule = ([set(CLOCKS)] * flush + [{"fab_clk"}] * hold + [{"core_clk"}] * hold
                + [set(CLOCKS)] * flush)

    patterns = []
    for index in range(len(chains)):
        generator = random.Random(seed * 1000 + index)
        patterns.append([generator.getrandbits(1) for _ in schedule])

    with open(path, "w") as handle:
        for cycle, running in enumerate(schedule):
            clocks = "".join("1" if clock in running else "0" for clock in CLOCKS)
            bits = "".join(str(patterns[index][cycle]) for index in reversed(range(len(chains))))
            handle.write(clocks + bits + "\n")
    return schedule, patterns


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def read_trace(path, chains, cycles):
    lines = path.read_text().split()
    if len(lines) != cycles + 1 or lines[-1] != "end":
        raise ShiftError(f"{path}: {len(lines)} lines, expected {cycles} cycles and an end mark")
    trace = []
    for number, line in enumerate(lines[:-1], start=1):
        if len(line) != len(chains) or not set(line) <= set("01xzXZ"):
            raise ShiftError(f"{path}:{number}: cannot read '{line}'")
        trace.append(line[::-1].lower())
    return trace


def best_delay(samples, captured):
    # Delay and inversion under which most output bits match, as a hint to
    # where a failing chain went wrong.
    best = (0, 0, 0)
    for delay in range(1, len(captured)):
        for inversion in (0, 1):
            score = sum(seen == str(captured[shifts - delay] ^ inversion)
                        for shifts, seen in samples if shifts >= delay)
            best = max(best, (score, delay, inversion))
    return best


def check_chain(index, chain, schedule, pattern, trace):
    length = chain["length"]
    inversion = chain["inversions"]

    # After a cycle that clocks the chain it has captured that cycle's
    # scan_in bit, and scan_out shows the bit captured length shifts before.
    captured = []
    samples = []
    compared = mismatches = unknowns = 0
    first = None
    for cycle, running in enumerate(schedule):
        if chain["domain"] in running:
            captured.append(pattern[cycle])
        seen = trace[cycle][index]
        samples.append((len(captured), seen))
        if len(captured) < length:
            continue
        compared += 1
        expected = str(captured[len(captured) - length] ^ inversion)
        if seen not in "01":
            unknowns += 1
        elif seen != expected:
            mismatches += 1
        else:
            continue
        if first is None:
            first = (cycle + 1, expected, seen)

    summary = (f"chain {index:2d} {chain['domain']:<8} length {length:4d} "
               f"inversions {inversion} compared {compared:4d}")
    if first is None and compared > length:
        return True, f"{summary} pass"
    if first is None:
        return False, f"{summary} FAIL fewer bits compared than flops"
    cycle, expected, seen = first
    line = (f"{summary} FAIL {mismatches} mismatches, {unknowns} unknown, first in "
            f"cycle {cycle} expected {expected} saw {seen}")
    score, delay, hint = best_delay(samples, captured)
    if score == 0:
        return False, f"{line}; output matches no delay"
    return False, (f"{line}; output best fits {delay} stages with inversions {hint}, "
                   f"matching {score} bits")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    arguments.build.mkdir(parents=True, exist_ok=True)
    for path in (arguments.netlist, arguments.chains, arguments.order):
        if not path.is_file():
            raise ShiftError(f"{path}: missing")

    chains = read_chains(arguments.chains, arguments.order)
    masters = survey_netlist(arguments.netlist, chains)
    library = arguments.build / "cells.v"
    write_library(masters, arguments.cells, library)

    stimulus = arguments.build / "stimulus.mem"
    schedule, patterns = write_stimulus(stimulus, chains, arguments.margin,
                                        arguments.hold, arguments.seed)
    trace_path = arguments.build / "trace.txt"
    trace_path.unlink(missing_ok=True)
    compile_seconds, run_seconds = simulate(arguments, library, chains, len(schedule),
                                            stimulus, trace_path)
    trace = read_trace(trace_path, chains, len(schedule))

    print(f"scan shift: {arguments.netlist}, {len(chains)} chains, {len(schedule)} cycles, "
          f"{arguments.simulator} compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")
    failed = 0
    for index, chain in enumerate(chains):
        passed, line = check_chain(index, chain, schedule, patterns[index], trace)
        print(line)
        failed += not passed
    if failed:
        print(f"scan shift: FAIL, {failed} of {len(chains)} chains")
        return 1
    print(f"scan shift: PASS, {len(chains)} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Disagreement as error:
        print(f"scan shift: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
    except ShiftError as error:
        print(f"scan shift: FAIL, cannot check, {error}", file=sys.stderr)
        sys.exit(2)
