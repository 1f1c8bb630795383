# Stresa-MFNR

Stresa-MFNR is the night-mode burst merge unit of a phone camera ISP. Raw
Bayer tiles arrive on a 64-bit AXI4-Stream at 800 MHz, go through
black-level correction, a window and a 2D real DFT, and each of their 128
packed bins is pulled toward the running estimate of the burst by a Wiener
weight and added to a 32-bit complex sum in eight SRAM macros. Merged bins
leave on a second AXI4-Stream at 1.1 GHz. The block is hardened flat on a
seven-layer ASAP7 stack (M1 to M7).

![Routed layout](runs/routed_layout.png)

The picture is the routed database of the sixth full run, with cells
coloured by unit, the SRAM macros in dark grey and the M6 and M7 straps in
pale colours below the cells. `make layout-picture` draws it
(`scripts/unit_boxes.py`, then `scripts/unit_picture.py`).

**Status: SIGNOFF PASS, release 1.1.** The sixth full run (record
`runs/sixth_full_run.rst`) was one `make signoff` in a clean clone of
commit 1403885 with an empty build folder, from synthesis to GDS, the
sign-off and the own checks. It gave SIGNOFF PASS with 27 checks passed and
none failed, and every own check passed with its failing case. Its
databases up to detailed routing equal the fifth full run's byte for byte.
The figures below come from the sixth run.

## RTL freeze

The RTL is frozen as of commit fb19f72, the last change to `rtl/`, which
the four-state reset simulation called for. The outline (281.070 by
175.770 um core) is fixed with it. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit.

## Targets

Each target is listed below with the sixth full run's figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench_tile_cycles) | at most 128 | 128.00 | sixth full run, `bench` |
| Setup, func and shift, every corner, routed | no negative slack | +77.5 ps at SS (func) | sixth full run, `slack` |
| Hold, func and shift, every corner, routed | no negative slack | +7.1 ps at FF, +15.8 ps at SS | sixth full run, `slack` |
| Clock insertion delay, every corner | at most 350 ps | 272.8 to 340.3 ps SS, 205.5 to 260.0 ps TT, 166.8 to 217.4 ps FF | sixth full run, `make clock-tree-figures` |
| Clock skew, every corner | at most 80 ps | 67.5 ps SS, 54.5 ps TT, 50.6 ps FF | sixth full run, `make clock-tree-figures` |
| Port-register skew, func | at most 45 ps (core_clk), 62.5 ps (fab_clk) | 24.8 ps core_clk, 8.0 ps fab_clk, at SS | sixth full run, `clocks` |
| Clock-pin slew at TT | at most 60 ps | 51.6 ps | sixth full run, `clocks` |
| Slew at SS | at most 0.32 ns | worst 0.288 ns, none over | sixth full run, `electrical` |
| SLVT share of logic instances | at most 25% | 22.17% | sixth full run, `make slvt-share` |
| Idle cell power against full load | at most 15% | 4.7% | sixth full run, `make idle-power` |
| Grid share of M6 and M7 tracks | at most 35% each | 29.7% (M6), 33.8% (M7) | sixth full run, `make grid-share` |
| Static IR drop per rail | at most 3% | 2.37% VDD, 2.51% VSS (17.6 mV) | sixth full run, `ir` |
| No M8, M9, V7 or V8 shapes in the GDS | none | none | sixth full run, `make gds-layers` |
| Utilisation | 52% | 52.1% | sixth full run, `placement` |
| Die area (frozen outline) | 50,390 to 50,400 um2 | 50,395.1 um2 | sixth full run, `goals` |
| Standard cells | about 100,000 planned (specification, section 3.7), 150,000 allowed | 95,542 after synthesis, 98,221 placed | sixth full run, `size` and `placement` |

## Closed and open

Closed: the specification and interface documents, the reference model,
the RTL (frozen), the self-checking testbench (ten runs, bit-exact against
the model), coverage (99.4% of lines, 98.8% of branches) and mutants at
their bars, the seven-layer platform derivation, constraints for the func
and shift modes, the flow from synthesis to GDS with a routed ECO that
routes only its changed nets, the sign-off, and the timing models with
their check. In the sixth full run the sign-off passed size, structure,
design, bench, coverage, crossings, equivalence, the RTL comparison,
gate-level simulation, placement, macros, grid, power, IR drop, routing,
DRC, LVS, parasitics, corners, slack, electrical, clocks, constraints,
exceptions, SDC, mutants and goals, and recorded `runs/signoff.csv`. The
own checks passed the four-state reset simulation, the scan shift
simulation through all 16 chains, the SLVT share, idle power, the grid
share, the clock tree figures at every corner and the M8 and M9 check,
each with its failing case, and the ECO wire comparison found no held net
with another wire. `make model-check` passed at every port group, mode and
corner on the release views. CI (`.ci/run`, which calls `make -j 3 ci`)
passed in 1,061 s in a clean clone of commit 1403885 with an empty build
folder and an empty HOME.

Open or thin:

- Hold is met with +7.1 ps at FF, and the latest clock sink at SS is
  9.7 ps inside the insertion limit.
- Four mutants survive the top bench (7, 17, 22 and 109). None changes a
  port in any bench run; the FIFO, sequencer and front-end unit tests,
  which run in CI, catch 7, 17 and 109, and 22 breaks no stated rule
  (`runs/mutant_survivors.rst`).
- CI passed in 1,061 s in a clean clone of 1403885, 139 s inside its
  20-minute aim, on a shared machine (`runs/ci_time.rst`). Global placement
  is most of it and runs mostly in one thread, so the margin depends on the
  machine's load.
- The timing models agree with the routed netlist within 0.2 ps of slack
  at every port group, but they are measured in that same netlist, and the check
  compares them only at the sign-off's port context (4 fF loads, BUFx2
  drivers). Their clock-tree arcs are the model writer's nominal values
  (`runs/model_check.rst`).
- The ECO routes again, besides the nets on its new cells, the nets whose
  M1 or M2 wiring lies within 0.1 um of a new cell (30 in release 1.1,
  28 of them clock leaf nets). DRT-1231 did not occur once other nets were
  held, so its fix rests on the traced mechanism (`runs/eco_routing.rst`).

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
| Timing models | late `stresa_mfnr_func_{SS,TT,FF}.lib`, `stresa_mfnr_shift_{SS,FF}.lib` (read_liberty -max), early `stresa_mfnr_func_{SS,TT,FF}_early.lib`, `stresa_mfnr_shift_{SS,FF}_early.lib` (read_liberty -min) |
| Constraints | `stresa_mfnr_func.sdc`, `stresa_mfnr_shift.sdc`, resolved, read back by `handoff-sdc-check` |
| Pins | `stresa_mfnr_pins.csv` |

The integration datasheet is `doc/integration.rst`, and the grid datasheet
`doc/power_grid.rst`. The seven-layer platform is derived at build time by
`scripts/derive_platform.py` (`make flow-platform`). Every figure of the
timing models is measured in the routed netlist with its SPEF, and `make
model-check` holds each port group's setup and hold slack through the
models to within 5 ps better and 30 ps worse than the netlist's, at every
mode and corner (`runs/model_check.txt`). The chip times the block's ports
through the models alone, with the block's instance left out of its own
cell derates (integration datasheet, section 10).

## Release

Release 1.0 is the design at commit 640c369, signed off by the fifth full
run (`runs/fifth_full_run.rst`), one clean-checkout `make signoff` at that
commit, with `signoff run signoff/stresa_mfnr.toml --release` passing 28
checks and `make handoff` building its views in the same clone. It stays
buildable from that commit.

Release 1.1 is the design at commit 1403885, signed off by the sixth full
run (`runs/sixth_full_run.rst`), one clean-checkout `make signoff
SIGNOFF_FLAGS=--record` at that commit. In the same clone `signoff run
signoff/stresa_mfnr.toml --release` then gave SIGNOFF PASS with 28 checks passed, `runs/signoff.csv` compared
included, and `make
handoff` built every view in the table above from its final database, with
the GDS layer check and the SDC read-back check passing. `make
model-check` passed on those views and `make model-check-fault` failed
where it had to. The RTL, the constraints and every flow stage up to
detailed routing are those of release 1.0. What changed:

- The timing models are measured in the routed netlist with SPEF, as a
  late and an early library for each mode and corner, with the reset
  ports' bound in their arcs. Release 1.0's models were optimistic on
  output hold by up to 93 ps and asked the chip to time the ports flat.
- The routed ECO routes again 190 nets on its 96 new or resized cells and
  30 free neighbours, where release 1.0's routed all 99,080 signal nets.
  Every other wire is held exactly, and the stage takes 7 minutes instead
  of 41.
- The ECO finds the 114 core_clk and 1,054 fab_clk port registers that the
  sign-off counts (81 and 338 before), and the worst core_clk port-register
  skew at SS fell from 34.6 ps to 24.8 ps.
- CI runs the flow first with four threads and the early run in one wave,
  1,061 s against 1,334 s.

Later commits change only documents and records. The lock check is not
applicable in the clone and passes in the project's own checkout
(`signoff lock`).

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator
5, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts and the ASAP7
platform in `$FLOW_HOME`, Icarus Verilog and Python 3. Nothing else is
fetched.

## Use

| Command | What it does |
|---|---|
| `make -j 3 ci` | the test command: flow through placement at 4 threads, `signoff run --early`, floorplan check, bench with coverage and mutants, unit tests, model tests, case check |
| `make model-test` | unit tests of the reference model |
| `make unit` | unit tests of the FIFO, sequencer and drain, front end, Wiener lane and sum store |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make flow-final` | synthesis to the final database, netlist and GDS under `build/flow/` |
| `make slvt-share`, `make grid-share` | the SLVT share and grid track share checks on the placed design |
| `make signoff` | the flow to GDS, `signoff run` and the own checks; fails where any of them fails |
| `make layout-picture` | `runs/routed_layout.png` from the final database, cells coloured by unit |
| `make handoff` | the integration views in `build/handoff` from the final files, with the SDC and GDS layer checks |
| `make model-check` | the timing models against the routed netlist with SPEF at every mode and corner, failing on an optimistic or far too pessimistic group; writes `runs/model_check.txt` (`make model-check-fault` shows it failing) |
| `make eco-wires` | the ECO's nets routed again, failing on any other net whose wire differs from the detailed route's (`make eco-wires-fault` shows it failing) |
| `make flow-platform` | the seven-layer platform derived from the installed ASAP7 platform |


## Documents

- `doc/specification.rst`: Stresa-MFNR burst merge specification
- `doc/interface.rst`: Stresa-MFNR interface specification
- `doc/design_review.rst`: review findings and their coverage
- `doc/integration.rst`: integration datasheet (ports, clocks, resets, budgets, supplies, views)
- `doc/power_grid.rst`: power grid as built, track shares and IR figures
- `runs/`: run records and the run table
