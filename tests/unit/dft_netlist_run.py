#!/usr/bin/env python3
# ============================================================================
# dft_netlist_run.py
# The row and column DFTs' RTL against their synthesised netlist, register by
# register and cycle by cycle, in Icarus
# ============================================================================
"""Builds a bench that runs one DFT unit's RTL and its module of the
hierarchical netlist (build/flow/1_synth.v) on the same inputs, and compares
each netlist flip-flop, every cycle, with the RTL register of the same name
(the instance name without Yosys's $_..._ suffix), and each output port with
the RTL's. An X in the RTL matches either value, as in the sign-off rtl check.

A flip-flop that differs is then looked up among the RTL's array bits: the
ones it equals in every cycle where both are known are printed, which shows
a register that holds the right value under another register's name.

Exit status 1 on any difference. --plant NAME inverts the D input of the
netlist flip-flop NAME (a name as printed), to see the bench catch it.
"""

import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]

UNITS = {
    "col_dft": {"module": "mfnr_col_dft", "path": "u_front.u_col_dft",
                "rtl": ["mfnr_pkg.sv", "mfnr_dft_products.sv", "mfnr_col_dft.sv"]},
    "row_dft": {"module": "mfnr_row_dft", "path": "u_front.u_row_dft",
                "rtl": ["mfnr_pkg.sv", "mfnr_dft_products.sv", "mfnr_dft_add3.sv", "mfnr_row_dft.sv"]},
}

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$|\$_[A-Z0-9_]+_\$.*$")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def split_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+(\\\S+|\w+)\s*\(.*?^endmodule\b", text, re.S | re.M):
        modules[match[1].lstrip("\\")] = match[0]
    return modules


def unit_netlist(netlist, unit):
    """{module name: text} for the unit's module and all it instantiates."""
    modules = split_modules(netlist.read_text())
    top = f"{UNITS[unit]['module']}$stresa_mfnr.{UNITS[unit]['path']}"
    if top not in modules:
        sys.exit(f"{netlist} has no module {top} (it must be the hierarchical netlist)")
    wanted, queue = {}, [top]
    while queue:
        name = queue.pop()
        if name in wanted:
            continue
        wanted[name] = modules[name]
        for cell in re.findall(r"^\s+(\\\S+|\w+)\s+(?:\\\S+|\w+)\s*\(", modules[name], re.M):
            if cell.lstrip("\\") in modules:
                queue.append(cell.lstrip("\\"))
    return top, wanted


def flip_flops(modules, top):
    """[(netlist path, register name, output pin, module text key, instance name)], walking the hierarchy from top."""
    found = []

    def walk(name, prefix, rtl_prefix):
        text = modules[name]
        for cell, instance, body in re.findall(r"^\s+(\\\S+|\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", text, re.M | re.S):
            cell, instance = cell.lstrip("\\"), instance.strip()
            bare = instance.lstrip("\\")
            if cell in modules:
                walk(cell, prefix + [instance + " " if instance.startswith("\\") else instance], rtl_prefix + [bare])
            elif re.match(r"DFF|SDF|ASYNC_DFF", cell):
                pin = "QN" if re.search(r"\.QN\(", body) else "Q"
                register = SUFFIX.sub("", bare)
                found.append((".".join(prefix + [instance + " " if instance.startswith("\\") else instance]), pin,
                              ".".join(rtl_prefix + [register]), name, instance, bare))

    walk(top, ["gl"], [])
    return found


# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

def rtl_facts(files):
    """(registers assigned with <= in each module, unpacked arrays {name: (entries, bits)} of each module)."""
    constants = {}
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", (ROOT / "rtl/mfnr_pkg.sv").read_text()):
        constants[match[1]] = match[2]

    def value(expression, scope):
        for _ in range(10):
            expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"({scope[m[0]]})" if m[0] in scope else m[0], expression)
        return int(eval(expression, {}, {}))  # noqa: S307 -- constants of our own RTL

    registers, arrays = {}, {}
    for file in files:
        text = re.sub(r"//.*", "", (ROOT / "rtl" / file).read_text())
        for module in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            body, scope = module[2], dict(constants)
            for match in re.finditer(r"(?:localparam|parameter)\s+int\s+(\w+)\s*=\s*([^;,)]+)", body):
                scope[match[1]] = match[2]
            registers[module[1]] = set(re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*<=", body))
            arrays[module[1]] = {}
            for match in re.finditer(r"logic\s+(?:signed\s+)?\[([^\]:]+):0\]\s+(\w+)\s+\[(\w+)\]\s*;", body):
                arrays[module[1]][match[2]] = (value(match[3], scope), value(match[1], scope) + 1)
    return registers, arrays


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

def ports(text):
    """[(direction, width, name)] of a netlist module."""
    return [(d, int(hi) - int(lo) + 1 if hi else 1, name)
            for d, hi, lo, name in re.findall(r"^\s+(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M)]


def stimulus(unit, cycles, seed):
    """Per cycle {input: value}. A directed impulse at index 1 first, aimed at bin 1, then random frames with gaps."""
    rng = random.Random(seed)
    rows = []
    reset = 12
    if unit == "col_dft":
        # A tile is 8 columns of 16 rows; bin ky of a column sums W16^(ky*row) * x[row]
        def tile(values, gaps):
            for index, (re_, im) in enumerate(values):
                while gaps and rng.random() < 0.2:
                    rows.append(dict(column_valid=0, column_first=0, column_re=rng.getrandbits(19), column_im=rng.getrandbits(19)))
                rows.append(dict(column_valid=1, column_first=int(index == 0), column_re=re_ & 0x7FFFF, column_im=im & 0x7FFFF,
                                 tile_info=rng.getrandbits(72), tile_mean=rng.getrandbits(12), tile_drop=rng.getrandbits(1)))
        for _ in range(reset):
            rows.append(dict(core_reset=1, column_valid=0, column_first=0, column_re=0, column_im=0))
        impulse = [(0, 0)] * 128
        impulse[1] = (1000, -300)       # column 0, row 1: bin 1 gets rot(x, 1), bin 8 gets -x
        impulse[16 + 1] = (-77, 5)      # column 1, row 1
        tile(impulse, False)
        tile([(rng.randrange(-(1 << 18), 1 << 18), rng.randrange(-(1 << 18), 1 << 18)) for _ in range(128)], False)
        while len(rows) < cycles:
            tile([(rng.randrange(-(1 << 18), 1 << 18), rng.randrange(-(1 << 18), 1 << 18)) for _ in range(128)], True)
        for _ in range(60):
            rows.append(dict(column_valid=0, column_first=0))
    else:
        # A row is 8 pairs; bin k sums W^(2hk)-rotated pairs
        for _ in range(reset):
            rows.append(dict(core_reset=1, sample_valid=0, sample_even=0, sample_odd=0))
        for pair in range(16):
            even, odd = (900, -250) if pair in (1, 9) else (0, 0)
            rows.append(dict(sample_valid=1, sample_even=even & 0x7FFF, sample_odd=odd & 0x7FFF))
        while len(rows) < cycles:
            valid = int(rng.random() < 0.8)
            rows.append(dict(sample_valid=valid, sample_even=rng.getrandbits(15), sample_odd=rng.getrandbits(15)))
        for _ in range(60):
            rows.append(dict(sample_valid=0))
    held, out = {}, []
    for row in rows:
        held = {**held, "core_reset": 0, **row}
        out.append(dict(held))
    return out


def bench(unit, top, modules, facts, out, cycles, seed):
    registers, arrays = facts
    text = modules[top]
    port_list = ports(text)
    rtl_module = UNITS[unit]["module"]
    inputs = [(w, n) for d, w, n in port_list if d == "input" and n != "clock"]
    outputs = [(w, n) for d, w, n in port_list if d == "output"]

    # Pairs by name; a name that is no register of the RTL is not compared by name
    pairs, skipped = [], []
    for gl_path, pin, rtl_name, module, instance, bare in flip_flops(modules, top):
        parts = rtl_name.split(".")
        base = re.sub(r"\[.*", "", parts[-1])
        owner = module.split("$")[0].lstrip("\\")
        if re.fullmatch(r"_\d+_", bare) or base not in registers.get(owner, ()):
            skipped.append(bare)
            continue
        value = f"{gl_path}.{pin}"
        pairs.append((rtl_name, f"~{value}" if pin == "QN" else value, "rtl." + rtl_name))

    # Every bit of the RTL's arrays of registers, for the look-up
    candidates = []
    for name, (entries, bits) in sorted(arrays.get(rtl_module, {}).items()):
        if name in registers.get(rtl_module, ()):
            candidates += [f"{name}[{i}][{b}]" for i in range(entries) for b in range(bits)]

    rows = stimulus(unit, cycles, seed)
    width = sum(w for w, _ in inputs)

    def packed(row):
        word = 0
        for w, n in inputs:
            word = word << w | row.get(n, 0) & ((1 << w) - 1)
        return f"{word:0{(width + 3) // 4}x}\n"

    (out / "stimulus.hex").write_text("".join(map(packed, rows)))

    lines = ["`timescale 1ns/1ps", "module dft_netlist_tb;", "  logic clock = 1'b0;"]
    lines += [f"  logic [{w - 1}:0] {n};" for w, n in inputs]
    lines += [f"  wire [{w - 1}:0] rtl_{n}, gl_{n};" for w, n in outputs]
    lines += [f"  logic [{width - 1}:0] stimulus [{len(rows)}];"]
    lines += [f"  {rtl_module} rtl (.clock(clock), " + ", ".join(f".{n}({n})" for _, n in inputs) + ", "
              + ", ".join(f".{n}(rtl_{n})" for _, n in outputs) + ");"]
    lines += [f"  \\{top} gl (.clock(clock), " + ", ".join(f".{n}({n})" for _, n in inputs) + ", "
              + ", ".join(f".{n}(gl_{n})" for _, n in outputs) + ");"]
    gl_bits = [g for _, g, _ in pairs] + [f"gl_{n}" for _, n in outputs]
    rtl_bits = [r for _, _, r in pairs] + [f"rtl_{n}" for _, n in outputs] + [f"rtl.{c}" for c in candidates]
    wide = sum(w for w, _ in outputs) - len(outputs)
    lines += [f"  wire [{len(gl_bits) + wide - 1}:0] gl_state = {{" + ", ".join(gl_bits[::-1]) + "};"]
    lines += [f"  wire [{len(rtl_bits) + wide - 1}:0] rtl_state = {{" + ", ".join(rtl_bits[::-1]) + "};"]
    concatenation = "{" + ", ".join(n for _, n in inputs) + "}"
    starts = [f"    {path}.{pin} = $random(seed);" for path, pin, *_ in flip_flops(modules, top)]
    lines += ["  integer trace, cycle, seed;", "  initial begin", f"    seed = {seed};", *starts,
              f"    $readmemh(\"{out}/stimulus.hex\", stimulus);",
              f"    trace = $fopen(\"{out}/trace.txt\", \"w\");",
              f"    for (cycle = 0; cycle < {len(rows)}; cycle = cycle + 1) begin",
              f"      {concatenation} = stimulus[cycle];",
              "      #5 clock = 1'b1;", "      #5 clock = 1'b0;",
              "      $fwrite(trace, \"%b %b\\n\", gl_state, rtl_state);",
              "    end", "    $fclose(trace);", "    $finish;", "  end", "endmodule", ""]
    (out / "dft_netlist_tb.v").write_text("\n".join(lines))
    names = [n for n, _, _ in pairs] + [f"output {n}[{b}]" for w, n in outputs for b in range(w)]
    return names, candidates, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", type=pathlib.Path, default=ROOT / "build/flow/1_synth.v")
    parser.add_argument("--unit", choices=[*UNITS, "both"], default="both")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/unit_dft_netlist")
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--plant", help="invert the D input of this netlist flip-flop (its register name)")
    parser.add_argument("--show", type=int, default=6, help="differences to print in full")
    args = parser.parse_args()
    failed = False
    for unit in UNITS if args.unit == "both" else [args.unit]:
        failed |= run(unit, args)
    print("FAIL dft_netlist" if failed else "PASS dft_netlist")
    return int(failed)


def run(unit, args):
    out = (args.out / unit).resolve()
    out.mkdir(parents=True, exist_ok=True)
    top, modules = unit_netlist(args.netlist, unit)
    planted = False
    if args.plant:
        for name, text in modules.items():
            pattern = re.compile(r"(\\" + re.escape(args.plant) + r"\$_\w+_\s+\(\s*\.CLK\([^)]*\),\s*\.D\()([^)]*)\)")
            if pattern.search(text):
                modules[name], planted = pattern.sub(r"\1~\2)", text, count=1), True
    netlist = "".join(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text) + "\n" for text in modules.values())
    (out / "netlist.v").write_text(netlist)
    facts = rtl_facts(UNITS[unit]["rtl"])
    names, candidates, skipped = bench(unit, top, modules, facts, out, args.cycles, args.seed)
    # Icarus takes no unpacked array parameters: the package's tables go, which
    # the column DFT does not read. The project's clock gate model replaces the
    # kit's.
    package = (ROOT / "rtl/mfnr_pkg.sv").read_text()
    (out / "mfnr_pkg.sv").write_text(re.sub(r"^\s*localparam[^;=]*\w+\s*\[\d+\]\s*=\s*'\{.*?\};", "", package, flags=re.S | re.M))
    # The flip-flops are ORFS's dff.v, whose QN is a reg that the bench sets at
    # random before the first clock, as the sign-off gatesim does: the kit's
    # UDPs start at X, which the netlist's reset logic does not always clear.
    models, replaced = [str(MODELS / "dff.v")], ["ICGx1_ASAP7_75t_R"] + re.findall(r"^module\s+(\w+)", (MODELS / "dff.v").read_text(), re.M)
    for file in MODEL_FILES:
        text = (MODELS / file).read_text()
        for cell in replaced:
            text = re.sub(r"`celldefine\s*module " + cell + r"\b.*?endmodule\s*`endcelldefine", "", text, flags=re.S)
        (out / file).write_text(text)
        models.append(str(out / file))
    sources = [str(out / "mfnr_pkg.sv")] + [str(ROOT / "rtl" / f) for f in UNITS[unit]["rtl"] if f not in ("mfnr_pkg.sv", "mfnr_row_dft.sv")]
    if unit == "row_dft":
        sources.append(str(row_copy(package, out)))
    sources += models
    sources += [str(ROOT / "tests/models/ICGx1_ASAP7_75t_R.sv"), str(out / "netlist.v"), str(out / "dft_netlist_tb.v")]
    build = subprocess.run(["iverilog", "-g2012", "-o", str(out / "sim"), "-s", "dft_netlist_tb", *sources],
                           capture_output=True, text=True)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        print(build.stdout + build.stderr)
        sys.exit(f"{unit}: the bench does not build; see {out}/build.log")
    sim = subprocess.run(["vvp", "-n", str(out / "sim")], capture_output=True, text=True)
    (out / "sim.log").write_text(sim.stdout + sim.stderr)
    if sim.returncode:
        sys.exit(f"{unit}: the simulation failed; see {out}/sim.log")
    return compare(unit, out, names, candidates, skipped, args, planted)


def row_copy(package, out):
    """The row DFT with its three constant tables written out as flat vectors, read as slices, since Icarus takes
    no array parameters and cannot elaborate the functions that build them. The rest of the file is as it stands."""
    def table(name):
        body = re.search(name + r"\s*\[16\]\s*=\s*'\{(.*?)\};", package, re.S)[1]
        return [int(v) for v in re.findall(r"-?\d+", body)]

    def code(constant):
        return {16384: 1, 15137: 2, 11585: 3, 6270: 4}.get(abs(constant), 0)

    cos, sin = table("TWIDDLE_COS"), table("TWIDDLE_SIN")
    cos_code = [code(c) for c in cos[:8]]
    sin_code = [1] + [code(c) for c in sin[1:8]]
    negative = [int(c < 0) for c in cos[:8]]

    def packed(name, bits, values):
        return (f"localparam logic [{8 * bits - 1}:0] {name} = {{"
                + ", ".join(f"{bits}'d{v}" for v in reversed(values)) + "};")

    text = (ROOT / "rtl/mfnr_row_dft.sv").read_text()
    text, count = re.subn(r"  function automatic code_table_t build_codes.*?localparam sign_table_t COS_NEGATIVE = build_signs\(TWIDDLE_COS\);",
                          "\n  ".join([packed("COS_CODE", 3, cos_code), packed("SIN_CODE", 3, sin_code), packed("COS_NEGATIVE", 1, negative)]),
                          text, flags=re.S)
    for name, bits in (("COS_CODE", 3), ("SIN_CODE", 3), ("COS_NEGATIVE", 1)):
        text = re.sub(name + r"\[(\w+)\]", lambda m: f"{name}[{bits} * {m[1]} +: {bits}]", text)
    if count != 1:
        sys.exit("mfnr_row_dft.sv: its constant tables are no longer where the bench expects them")
    (out / "mfnr_row_dft.sv").write_text(text)
    return out / "mfnr_row_dft.sv"


def compare(unit, out, names, candidates, skipped, args, planted):
    trace = [line.split() for line in (out / "trace.txt").read_text().splitlines()]
    count = len(names)
    gl = [row[0][::-1] for row in trace]
    rtl = [row[1][::-1] for row in trace]
    first, known = {}, [False] * count
    for cycle, (g, r) in enumerate(zip(gl, rtl)):
        for index in range(count):
            if r[index] in "01":
                known[index] = True
                if g[index] != r[index] and index not in first:
                    first[index] = cycle
    prefix = f"{unit}:"
    print(f"{prefix} {count} bits compared by name over {len(trace)} cycles"
          f" ({sum(not n.startswith('output') for n in names)} flip-flops, {sum(n.startswith('output') for n in names)} output bits);"
          f" {len(skipped)} netlist flip-flops bear no RTL register's name" + (f"; planted: {args.plant}" if planted else ""))
    never = [names[i] for i in range(count) if not known[i]]
    if never:
        print(f"{prefix} {len(never)} never known in the RTL, so not compared: {', '.join(never[:6])}{' ...' * (len(never) > 6)}")
    wrong = sorted(first, key=lambda i: (first[i], names[i]))
    if not wrong:
        print(f"{prefix} every flip-flop and output equals the RTL in every cycle")
        return False
    registers = [i for i in wrong if not names[i].startswith("output")]
    stems = {}
    for i in wrong:
        stems.setdefault(re.sub(r"\[\d+\]$", "", names[i]), []).append(i)
    print(f"{prefix} {len(wrong)} differ ({len(registers)} flip-flops): "
          + ", ".join(f"{stem} ({len(v)} bits)" for stem, v in sorted(stems.items())))
    offset = len(rtl[0]) - len(candidates)
    for i in wrong[:args.show]:
        c = first[i]
        line = f"{prefix}   {names[i]}: first differs in cycle {c}: netlist {gl[c][i]}, RTL {rtl[c][i]}"
        follows = [candidates[k] for k in range(len(candidates))
                   if all(r[offset + k] not in "01" or g[i] == r[offset + k] for g, r in zip(gl, rtl))
                   and any(r[offset + k] in "01" for r in rtl)]
        if not names[i].startswith("output"):
            line += f"; it equals in every cycle the RTL's {', '.join(follows[:4]) or 'no array bit'}"
        print(line)
    return True


if __name__ == "__main__":
    sys.exit(main())
