# Stresa-MFNR

Stresa-MFNR is the night-mode burst merge unit of a phone camera ISP. Raw
Bayer tiles arrive on a 64-bit AXI4-Stream at 800 MHz, go through
black-level correction, a window and a 2D real DFT, and each of their 128
packed bins is pulled toward the running estimate of the burst by a Wiener
weight and added to a 32-bit complex sum in eight SRAM macros. Merged bins
leave on a second AXI4-Stream at 1.1 GHz. The block is hardened flat on a
seven-layer ASAP7 stack (M1 to M7).

![Routed layout](runs/routed_layout.png)

The picture is the routed database of the fifth full run, with cells
coloured by unit, the SRAM macros in dark grey and the M6 and M7 straps in
pale colours below the cells. `make layout-picture` draws it
(`scripts/unit_boxes.py`, then `scripts/unit_picture.py`).

**Status: SIGNOFF PASS.** The fifth full run (record
`runs/fifth_full_run.rst`) was one `make signoff` in a clean clone of
commit 640c369 with an empty build folder, from synthesis to GDS, the
sign-off and the own checks. It gave SIGNOFF PASS with 27 checks passed and
none failed, and every own check passed with its failing case. Its
databases from the floorplan to the final database equal the fourth full
run's byte for byte, so the two runs give the same figures. The figures
below come from the fifth run unless the row says otherwise.

## RTL freeze

The RTL is frozen as of commit fb19f72, the last change to `rtl/`, which
the four-state reset simulation called for. The outline (281.070 by
175.770 um core) is fixed with it. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit.

## Targets

Each target is listed below with the fifth full run's figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench_tile_cycles) | at most 128 | 128.00 | fifth full run, `bench` |
| Setup, func and shift, every corner, routed | no negative slack | +79.3 ps at SS (func) | fifth full run, `slack` |
| Hold, func and shift, every corner, routed | no negative slack | +6.7 ps at FF, +16.6 ps at SS | fifth full run, `slack` |
| Clock insertion delay, every corner | at most 350 ps | 272.9 to 340.7 ps SS, 205.3 to 260.4 ps TT, 166.7 to 217.9 ps FF | fifth full run, `make clock-tree-figures` |
| Clock skew, every corner | at most 80 ps | 67.8 ps SS, 55.1 ps TT, 51.2 ps FF | fifth full run, `make clock-tree-figures` |
| Port-register skew, func | at most 45 ps (core_clk), 62.5 ps (fab_clk) | 34.6 ps core_clk, 7.8 ps fab_clk, at SS | fifth full run, `clocks` |
| Clock-pin slew at TT | at most 60 ps | 51.3 ps | fifth full run, `clocks` |
| Slew at SS | at most 0.32 ns | worst 0.301 ns, none over | fifth full run, `electrical` |
| SLVT share of logic instances | at most 25% | 22.17% | fifth full run, `make slvt-share` |
| Idle cell power against full load | at most 15% | 4.7% | fifth full run, `make idle-power` |
| Grid share of M6 and M7 tracks | at most 35% each | 29.7% (M6), 33.8% (M7) | fifth full run, `make grid-share` |
| Static IR drop per rail | at most 3% | 2.37% VDD, 2.51% VSS (17.6 mV) | fifth full run, `ir` |
| No M8, M9, V7 or V8 shapes in the GDS | none | none | fifth full run, `make gds-layers` |
| Utilisation | 52% | 52.1% | fifth full run, `placement` |
| Die area (frozen outline) | 50,390 to 50,400 um2 | 50,395.1 um2 | fifth full run, `goals` |
| Standard cells | about 100,000 planned (specification, section 3.7), 150,000 allowed | 95,542 after synthesis, 98,220 placed | fifth full run, `size` and `placement` |

## Closed and open

Closed: the specification and interface documents, the reference model,
the RTL (frozen), the self-checking testbench (ten runs, bit-exact against
the model), coverage (99.4% of lines, 98.8% of branches) and mutants at
their bars, the seven-layer platform derivation, constraints for the func
and shift modes, the flow from synthesis to GDS with its routed ECO, and
the sign-off. In the fifth full run the sign-off passed size, structure,
design, bench, coverage, crossings, equivalence, the RTL comparison,
gate-level simulation, placement, macros, grid, power, IR drop, routing,
DRC, LVS, parasitics, corners, slack, electrical, clocks, constraints,
exceptions, SDC, mutants and goals, and recorded `runs/signoff.csv`. The
own checks passed the four-state reset simulation, the scan shift
simulation through all 16 chains, the SLVT share, idle power, the grid
share, the clock tree figures at every corner and the M8 and M9 check,
each with its failing case. CI (`.ci/run`, which calls `make -j 3 ci`)
passed in a clean clone of commit 640c369 with an empty build folder and
an empty HOME.

Open or thin:

- CI time. `.ci/run` took 1,334 s (22.2 minutes) in that clean clone of
  640c369, over its 20-minute aim. Global placement took 12.4 of those
  minutes, and 12 again when run alone on the idle machine, against 8.2
  minutes for the same stage with the same result in the fifth full run
  earlier the same day. CI passed in 939 s at the landing of 046945a,
  before the unit tests (91 s alone) joined it.
- Hold is met with +6.7 ps at FF, and the latest clock sink at SS is
  9.3 ps inside the insertion limit.
- Four mutants survive the top bench (7, 17, 22 and 109). None changes a
  port in any bench run; the FIFO, sequencer and front-end unit tests,
  which run in CI, catch 7, 17 and 109, and 22 breaks no stated rule
  (`runs/mutant_survivors.rst`).
- The Liberty models err optimistic on hold at the outputs
  (`runs/model_check.rst`).

## Hand-off views

`make handoff` writes the integration views into `build/handoff` from the
final database of `make signoff`, without running the flow again. None of
them is committed.

| View | Files |
|---|---|
| Layout | `stresa_mfnr.gds` (M1 to M7 only, checked by `handoff-gds-layers`) |
| Abstract | `stresa_mfnr.lef`, pins on their edges, obstructions on M1 to M7, supply pins at the strap ends |
| Netlist | `stresa_mfnr.v` (logic), `stresa_mfnr_physical.v` (with fill, taps and decap) |
| Parasitics | `stresa_mfnr_SS.spef`, `stresa_mfnr_TT.spef`, `stresa_mfnr_FF.spef` |
| Timing models | `stresa_mfnr_func_{SS,TT,FF}.lib`, `stresa_mfnr_shift_{SS,FF}.lib` |
| Constraints | `stresa_mfnr_func.sdc`, `stresa_mfnr_shift.sdc`, resolved, read back by `handoff-sdc-check` |
| Pins | `stresa_mfnr_pins.csv` |

The integration datasheet is `doc/integration.rst`, and the grid datasheet
`doc/power_grid.rst`. The seven-layer platform is derived at build time by
`scripts/derive_platform.py` (`make flow-platform`). The models err
optimistic on hold at the outputs by up to 93 ps (`runs/model_check.rst`),
so hold at the block's ports is timed flat at the chip level.

## Release

Release 1.0 is the design at commit 640c369, signed off by the fifth full
run (`runs/fifth_full_run.rst`), one clean-checkout `make signoff` at that
commit. In the clone of that run, `signoff run signoff/stresa_mfnr.toml
--release` then gave SIGNOFF PASS with 28 checks passed, `runs/signoff.csv`
compared included, and `make handoff` built every view in the table above
from its final database, with the GDS layer check and the SDC read-back
check passing. The lock check is not applicable in that clone and passes
in the project's own checkout (`signoff lock`). Later commits change only
documents and records.

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator
5, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts and the ASAP7
platform in `$FLOW_HOME`, Icarus Verilog and Python 3. Nothing else is
fetched.

## Use

| Command | What it does |
|---|---|
| `make -j 3 ci` | the test command: model tests, case check, unit tests, bench with coverage and mutants, flow through placement, `signoff run --early`, floorplan check |
| `make model-test` | unit tests of the reference model |
| `make unit` | unit tests of the FIFO, sequencer and drain, front end, Wiener lane and sum store |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make flow-final` | synthesis to the final database, netlist and GDS under `build/flow/` |
| `make slvt-share`, `make grid-share` | the SLVT share and grid track share checks on the placed design |
| `make signoff` | the flow to GDS, `signoff run` and the own checks; fails where any of them fails |
| `make layout-picture` | `runs/routed_layout.png` from the final database, cells coloured by unit |
| `make handoff` | the integration views in `build/handoff` from the final files, with the SDC and GDS layer checks |
| `make model-check` | the Liberty models against the routed netlist with SPEF (record `runs/model_check.rst`) |
| `make flow-platform` | the seven-layer platform derived from the installed ASAP7 platform |


## Documents

- `doc/specification.rst`: Stresa-MFNR burst merge specification
- `doc/interface.rst`: Stresa-MFNR interface specification
- `doc/design_review.rst`: review findings and their coverage
- `doc/integration.rst`: integration datasheet (ports, clocks, resets, budgets, supplies, views)
- `doc/power_grid.rst`: power grid as built, track shares and IR figures
- `runs/`: run records and the run table
