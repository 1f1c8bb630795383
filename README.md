# Stresa-MFNR

Stresa-MFNR is the night-mode burst merge unit of a phone camera ISP. Raw
Bayer tiles arrive on a 64-bit AXI4-Stream at 800 MHz, go through
black-level correction, a window and a 2D real DFT, and each of their 128
packed bins is pulled toward the running estimate of the burst by a Wiener
weight and added to a 32-bit complex sum in eight SRAM macros. Merged bins
leave on a second AXI4-Stream at 1.1 GHz. The block is hardened flat on a
seven-layer ASAP7 stack (M1 to M7).

![Routed layout](runs/routed_layout.png)

The picture is the routed database of the third full run, with cells coloured
by unit, the SRAM macros in dark grey and the M6 and M7 straps in pale
colours below the cells. `make layout-picture` draws it
(`scripts/unit_boxes.py`, then `scripts/unit_picture.py`).

**Status: not signed off.** The first full run of `make signoff` from a
clean checkout (commit 4fab35e with three script fixes, record
`runs/first_full_run.rst`) gave SIGNOFF FAIL. A second run restarted from
its placed database met setup at every corner and passed routing, DRC and
LVS; hold, the clock tree targets, slew, IR drop and the register
comparison stayed open, and `signoff/pending` lists that run's figures.
The figures below come from those two runs unless the row says otherwise.

A third full run takes the closure fixes together (register names of the
DFT accumulators, the cross-hierarchy trim, the sum-store select
placement, the resized grid, the reset-port hold constraints and the
routed hold ECO). At global routing it met setup and hold at both corners
with no overflow; its routed and signed-off figures are recorded in
`runs/third_full_run.rst` as they come.

## RTL freeze

The RTL is frozen as of commit fb19f72, the last change to `rtl/`, which
the four-state reset simulation called for. The outline (281.070 by
175.770 um core) is fixed with it. A later RTL change needs a reason from
a report, a review or a failing test, named in its commit.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench_tile_cycles) | at most 128 | 128.00 | first full run, `bench` |
| Setup at SS, func, routed | no negative slack | -100.5 ps, 2 endpoints (sum-store address) | first full run, `slack` |
| Hold at SS and FF, func, routed | no negative slack | +0.7 ps at SS, -54.1 ps at FF (18 endpoints) | first full run, `slack` |
| Hold, shift mode | no negative slack | -194.4 ps at SS (core_rst_n into its synchroniser) | first full run, `slack` |
| Clock insertion delay, every corner | at most 350 ps | 514.0 ps SS, 405.1 ps TT, 342.7 ps FF | first full run, `make clock-tree-figures` |
| Clock skew, every corner | at most 80 ps | 193.3 ps SS, 166.9 ps TT, 153.9 ps FF | first full run, `make clock-tree-figures` |
| SLVT share of logic instances | at most 25% | 20.24% | first full run, `make slvt-share` |
| Idle cell power against full load | at most 15% | 4.1% (2.379 mW idle, 57.835 mW full) | first full run, `make idle-power` |
| Grid share of M6 and M7 tracks | at most 35% each | 29.7% (M6), 29.3% (M7) | first full run, `make grid-share` |
| Static IR drop per rail | at most 3% | 3.01% VDD, 3.10% VSS | first full run, `ir` |
| No M8, M9, V7 or V8 shapes in the GDS | none | none | first full run, `make gds-layers` |
| Utilisation after scan swap | 52% | 52% (54% after global routing) | first full run, stage logs |
| Standard cells | about 100,000 planned (specification, section 3.7), 150,000 allowed | 95,552 after synthesis; 106,043 logic instances routed in the first full run | `size`; first full run, `make slvt-share` |

## Closed and open

Closed: the specification and interface documents, the reference model,
the RTL (frozen), the self-checking testbench (ten runs, bit-exact against
the model), coverage (99.4% of lines, 98.8% of branches) and mutants at
their bars in CI, the seven-layer platform derivation, constraints for the
func and shift modes, and the flow from synthesis to GDS: scan swap and
stitching, a threshold swap, the clock tree with its root gate and
always-on branch, routing on M2 to M7 with no overflow and no violations by the router's own
count, a threshold-swap ECO on the routed database, fill and the GDS.
In the first full run the sign-off passed size, structure, antenna (the kit
has no antenna rules), design, bench, placement, equivalence, coverage,
crossings, grid, gate-level simulation, parasitics, corners, mutants,
macros, power, exceptions, constraints and SDC, and the own checks passed
the four-state reset simulation, the scan shift simulation through all 16
chains, the SLVT share, idle power, the grid share and the M8 and M9
check, each with its failing case.

Open, each listed in `signoff/pending` with its figure from the second
run: hold at FF and in shift mode, clock insertion, skew, clock-pin slew
and port-register skew, slew on the sum-store address wires, IR drop just
over 3%, the register comparison against the RTL and the run record.
Routing, DRC and LVS, open in the full run because its ECO dropped the
router's patches, passed in the second run. The causes
read so far are in `runs/first_full_run.rst`. The planned size is corrected to
about 100,000 cells at 2 pixels per cycle, derived by unit in the
specification, section 3.7. `make
-j 3 ci` took 23 minutes from a clean clone of c5c4cc4, over its 20-minute
aim, mostly in global placement.

The datapath width is 2 pixels per cycle. A width of 1 would halve the
datapath but take 256 cycles per tile, over the 128-cycle throughput limit,
so it is not built.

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

The integration datasheet is `doc/integration.rst`. The models err
optimistic on hold at the ports (`runs/model_check.rst`), so hold at the
block's ports is timed flat at the chip level.

## Release

Release 1.0 has not been made. It waits for a clean-checkout `make
signoff` that gives SIGNOFF PASS, or for every open item to carry three
recorded attempts, and is then built with `make handoff` at the release
commit.

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator
5, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts and the ASAP7
platform in `$FLOW_HOME`, Icarus Verilog and Python 3. Nothing else is
fetched.

## Use

| Command | What it does |
|---|---|
| `make -j 3 ci` | the test command: model tests, case check, bench with coverage and mutants, flow through placement, `signoff run --early`, floorplan check |
| `make model-test` | unit tests of the reference model |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make flow-final` | synthesis to the final database, netlist and GDS under `build/flow/` |
| `make slvt-share`, `make grid-share` | the SLVT share and grid track share checks on the placed design |
| `make signoff` | the flow to GDS, `signoff run` and the own checks; fails where any of them fails |
| `make layout-picture` | `runs/routed_layout.png` from the final database, cells coloured by unit |
| `make handoff` | the integration views in `build/handoff` from the final files, with the SDC and GDS layer checks |
| `make model-check` | the Liberty models against the routed netlist with SPEF (record `runs/model_check.rst`) |
| `make flow-platform` | the seven-layer platform derived from the installed ASAP7 platform |

Unit tests of the blocks run with `make -C tests/unit all`,
`tests/unit/front_run.sh`, `tests/unit/sequencer_run.sh` and
`python3 tests/unit/fifo_run.py`; they are not part of CI.

## Documents

- `doc/specification.rst`: Stresa-MFNR burst merge specification
- `doc/interface.rst`: Stresa-MFNR interface specification
- `doc/design_review.rst`: review findings and their coverage
- `doc/integration.rst`: integration datasheet (ports, clocks, resets, budgets, supplies, views)
- `doc/power_grid.rst`: power grid as built, track shares and IR figures
- `runs/`: run records and the run table
