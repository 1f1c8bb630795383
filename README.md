# Stresa-MFNR

Stresa-MFNR is the night-mode burst merge unit of a phone camera ISP. Raw
Bayer tiles arrive on a 64-bit AXI4-Stream at 800 MHz, go through
black-level correction, a window and a 2D real DFT, and each of their 128
packed bins is pulled toward the running estimate of the burst by a Wiener
weight and added to a 32-bit complex sum in eight SRAM macros. Merged bins
leave on a second AXI4-Stream at 1.1 GHz. The block is hardened flat on a
seven-layer ASAP7 stack (M1 to M7).

![Routed layout](runs/routed_layout.png)

The picture is the product's routed database of the fourteenth full run,
with cells coloured by unit, the SRAM macros in dark grey and the M6 and
M7 straps in pale colours below the cells. `make layout-picture` draws it
(`scripts/unit_boxes.py`, then `scripts/unit_picture.py`).

**Status: release 1.3.2 (e59bd3a) is signed off at both levels, the
product (`stresa_mfnr`) and the 1.2 GHz grade (`stresa_mfnr_1200`).** The fourteenth full
run (record `runs/fourteenth_full_run.rst`) was one `make signoff
SIGNOFF_FLAGS=--record` in a clean clone with an empty build folder,
started at 563f28b and started again at e59bd3a, which reused synthesis
to the clock tree and rebuilt both levels from the global route. It gave
SIGNOFF PASS at both levels (28 checks passed at each) and passed every
own check with its failing case. The target figures below come from that
run. Releases 1.0 to 1.3.1 stay buildable from their commits.

The final GDS of every release up to 1.3.1 draws the core_clk pin 48 nm
wide on M5, which breaks the kit's rule M5.W.3 (no M5 width of an even
multiple of 24 nm) at (141.612, 0.200) um. The sign-off's drc check reads
a sample of 10 um windows. The pin is now 24 nm wide (563f28b), and `signoff run --only drc --seed 3`, whose
windows hold the pin, passes at both levels. The sign-off's KLayout deck
also leaves the kit's M1 to M3 tip spacing rules S.2 and S.5 unmeasured
and selects the wrong pairs for S.2 (specification, section 8.4). This is
a fault of the sign-off's deck, listed as `short-edge-gaps` in
`signoff/pending` with the reason starting 'tool:'. `make
short-edge-gaps` measures M2 and M3 over the whole die in its place and
found no marker at either level. The global route keeps wires 25 nm from
the grid's M3 via pads (e59bd3a, specification, section 6.4).

Release 1.3 holds three words in the drain's skid buffer. When
m_axis_tready falls for one cycle inside a tile, the output then sends
nothing for one cycle with ready high, so the stall costs two cycles. No
bin is lost, doubled or reordered. Release 1.3.1 gives the buffer a
fourth word (2da2e94), and the sequencer and drain unit test checks one
bin per cycle after stalls of every length and phase. The eleventh full
run (`runs/eleventh_full_run.rst`) showed that the product's tree then
balanced the always-on branch to the drain's five output-stage gates. The
product now gives the drain's output stage a clock branch of its own from
the port, as the grade does (specification, section 4.3).

In the twelfth full run the grade missed the slew limit on one pin
(0.3384 ns at SS against 0.32 ns), whose net the routed ECO's slew repair
had left alone although it read 346 ps on the routed extraction. The ECO
now sizes up the driver of every net that the repair leaves unchanged
while a load reads over 288 ps on the extraction (378be7e, specification,
section 4.3). In the fourteenth run it sized three drivers at the grade
and found nothing to size at the product. The grade's setup at SS is
+21.5 ps, above the 20 ps floor that the ECO aims at.

## Speed grades

The block is built in two speed grades from one checkout. The 1.1 GHz
product is the level `stresa_mfnr`, and the 1.2 GHz grade for the ISP's
faster sensor modes is the level `stresa_mfnr_1200`. Both share the RTL,
outline, floorplan, grid, scan structure, constraints and flow scripts.
The settings in which they differ (core period, synthesis target, SLVT
budget, the placer's timing reweighting, ECO floors, a second ECO setup pass and
thread count) stand in `flow/grades/GRADE.mk`, and
the grade's build folder is `build/stresa_mfnr_1200` (specification,
section 10).

| Command | What it does |
|---|---|
| `make signoff` | builds and signs off both levels side by side, each with its own checks, logs in `build/signoff_LEVEL.log` |
| `make signoff-level GRADE=stresa_mfnr_1200` | builds and signs off one level |
| `make flow-final GRADE=stresa_mfnr_1200` | any flow, hand-off or check target for one grade (default `stresa_mfnr`) |

The grade's targets against the fourteenth full run are listed below where they differ from the product's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at func SS after routing | met; the routed ECO aims at +20 ps | +21.5 ps (Wiener lane distance stage) | fourteenth full run, `slack` |
| Hold, every corner and mode | met | +4.2 ps FF, +16.8 TT, +31.2 SS | fourteenth full run, `slack` |
| Slew at SS | at most 0.32 ns | worst 0.2871 ns, none over | fourteenth full run, `electrical` |
| Clock insertion delay, every corner | at most 350 ps | 266.4 to 325.8 ps SS, 200.5 to 251.4 TT, 165.5 to 212.6 FF | fourteenth full run, `make clock-tree-figures GRADE=stresa_mfnr_1200` |
| Clock skew, every corner | at most 80 ps | 59.3 ps SS, 50.9 TT, 47.0 FF | fourteenth full run, same |
| core_clk port-register skew | at most 41.65 ps (5% of 833) | 18.8 ps SS, 18.0 TT, 17.8 FF | fourteenth full run, `clocks` |
| Clock-pin slew | at most 60 ps | 43.4 ps TT | fourteenth full run, `clocks` |
| SLVT share of logic instances | at most 25% | 6.76% | fourteenth full run, `make slvt-share` |
| Static IR drop per rail, 5.5 and 2.2 mW macros | at most 3% | 2.61% VDD, 2.62% VSS | fourteenth full run, `ir` |
| Idle cell power against full load | at most 15% | 4.4% (2.466 of 56.530 mW) | fourteenth full run, `make idle-power GRADE=stresa_mfnr_1200` |
| Grid share of M6 and M7 tracks | at most 35% | 29.7% M6, 33.8% M7 | fourteenth full run, `make grid-share` |
| Power, whole workload | none | 112.06 mW (48.57 macros, 63.49 cells) | fourteenth full run, `power` |
| Throughput | at most 128 core cycles a tile | 128 | fourteenth full run, `bench` |

## RTL freeze

The RTL was frozen at commit fb19f72 with the outline (281.070 by 175.770
um core), and has changed once since, at 2da2e94: the drain's skid buffer
holds four words instead of three, because the sequencer and drain unit
test's stall scenarios failed on three (`runs/eleventh_full_run.rst`,
section 1). A later RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Targets

Each target is listed below with the fourteenth full run's figure for
the product.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput (bench_tile_cycles) | at most 128 | 128.00 | fourteenth full run, `bench` |
| Setup, func and shift, every corner, routed | no negative slack | +20.0 ps at SS (func, Wiener weight normalisation) | fourteenth full run, `slack` |
| Hold, func and shift, every corner, routed | no negative slack | +8.3 ps at FF (row DFT), +23.6 ps at SS | fourteenth full run, `slack` |
| Clock insertion delay, every corner | at most 350 ps | 256.5 to 320.4 ps SS, 194.8 to 246.8 ps TT, 161.9 to 208.2 ps FF | fourteenth full run, `make clock-tree-figures` |
| Clock skew, every corner | at most 80 ps | 64.0 ps SS, 52.0 ps TT, 46.3 ps FF | fourteenth full run, `make clock-tree-figures` |
| Port-register skew, func | at most 45 ps (core_clk), 62.5 ps (fab_clk) | 23.1 ps core_clk, 3.4 ps fab_clk, at SS | fourteenth full run, `clocks` |
| Clock-pin slew at TT | at most 60 ps | 47.3 ps | fourteenth full run, `clocks` |
| Slew at SS | at most 0.32 ns | worst 0.288 ns, none over | fourteenth full run, `electrical` |
| Output transition (SDC, every corner) | 80 ps streams and tile_ready, 200 ps scan_out | 20.5 ps m_axis_tuser[9] at TT, none over at any corner | fourteenth full run, `electrical` |
| SLVT share of logic instances | at most 25% | 3.01% | fourteenth full run, `make slvt-share` |
| Full-load cell power at TT | none of its own | 50.976 mW of cells; 101.41 mW with the macros over the whole workload | fourteenth full run, `make power-breakdown`, `power` |
| Standard-cell area | none of its own | 13,675 um2 | fourteenth full run, `placement` |
| Idle cell power against full load | at most 15% | 4.2% (2.129 of 50.974 mW) | fourteenth full run, `make idle-power` |
| Grid share of M6 and M7 tracks | at most 35% each | 29.7% (M6), 33.8% (M7) | fourteenth full run, `make grid-share` |
| Static IR drop per rail | at most 3% | 2.33% VDD, 2.49% VSS (17.4 mV) | fourteenth full run, `ir` |
| No M8, M9, V7 or V8 shapes in the GDS | none | none | fourteenth full run, `make gds-layers` |
| Kit tip spacing on M2 and M3 (S.1 to S.5), whole die | none under | none | fourteenth full run, `make short-edge-gaps` |
| Utilisation | 52% at the floorplan | 51.7% routed, taps included | fourteenth full run, `placement` |
| Die area (frozen outline) | 50,390 to 50,400 um2 | 50,395.1 um2 | fourteenth full run, `goals` |
| Standard cells | about 100,000 planned (specification, section 3.7), 150,000 allowed | 96,003 after synthesis, 97,179 placed with the spares | fourteenth full run, `size` and `placement` |
| Spare cells (specification, section 9.1) | about 1% of logic, every placed cell within 30 um of a group | 943 in 41 groups, 0.97% of 97,179 logic instances, farthest cell 24.9 um | fourteenth full run, `make spare-grid` |

The release 1.3 aims against release 1.2 are listed below, from
`make power-breakdown` (`runs/power_breakdown_release_1_2.txt` and
`runs/power_breakdown_release_1_3.txt`) and the sign-off.

| Aim | Release 1.2 | Release 1.3 | Result |
|---|---|---|---|
| Full-load cell power at TT, at least 1.5 mW lower | 52.386 mW | 50.360 mW (-2.026) | met |
| Cell area below release 1.2's | 13,945.5 um2 | 13,602.3 um2 | met |
| Hold buffers on scan paths, at most 750 | 2,957 | 12 | met |
| Setup at func SS after routing, at least +20 ps | +59.2 ps | +21.2 ps | met |
| Hold at FF, within 1 ps | +1.3 ps input, +7.9 ps between registers | +6.5 ps, +8.1 ps | met |
| Latest SS clock sink, within 1 ps | 346.5 ps | 344.2 ps | met |
| Skew at SS, within 1 ps | 71.1 ps | 71.9 ps | met |
| core_clk port-register skew, within 1 ps | 38.5 ps | 39.1 ps | met |
| Clock-pin slew at TT, within 1 ps | 45.7 ps | 43.7 ps | met |
| Hold in shift mode, every corner | met | +11.3 SS, +9.7 TT, +6.5 FF ps | met |
| IR drop per rail, at most 2.5% | 2.38 / 2.40% | 2.31 / 2.44% | met |
| SLVT share, at most 22.15% | 22.15% | 3.24% | met |
| CI with an empty HOME, within 1,200 s | 1,432 s | 1,071 s (1cd70ab, machine alone); 1,218 s at 7c8944d | met at 1cd70ab |

## Closed and open

Closed: the specification and interface documents, the reference model,
the RTL, the self-checking testbench (ten runs, bit-exact against
the model), coverage and mutants at their bars, the seven-layer platform
derivation, constraints for the func and shift modes with output
transition limits, the flow from synthesis to GDS with 943 fixed spare
cells and a routed ECO that routes only its changed nets, the metal-only
ECO stage with its drill, the sign-off, the timing models, the scan chains
stitched along the clock tree, the routed ECO's threshold recovery and
the full-load power breakdown. In the fourteenth full run the sign-off of
each level passed size, structure, design, bench, coverage, crossings,
equivalence, the RTL comparison, gate-level simulation, placement, macros,
grid, power, IR drop, routing, DRC, LVS, parasitics, corners, slack,
electrical, clocks, constraints, exceptions, SDC, mutants and goals, and
wrote its figures to `runs/signoff.csv`, which holds both levels' figures
of that run. The own checks of both levels passed the four-state reset simulation,
the scan shift simulation through all 16 chains, the SLVT share, idle
power, the power breakdown, the grid share, the clock tree figures at every corner, the M8 and
M9 check, the ECO wire comparison, the spare-cell rule and the tip spacing
check, each with its failing case. The metal-only drill passed its instance, wire and
base-layer comparisons with the release and its bench, and its own
sign-off gave SIGNOFF PASS with 29 checks, frozen and equivalence among
them, in a run that recorded its figures (`runs/metal_eco_drill.rst`).

Open or thin:

- The sign-off's drc check reads 105 of the die's 522 windows of 10 um
  in each run, and its deck does not measure the kit's M1 to M3 tip
  spacing rules S.2 and S.5 (pending row `short-edge-gaps`, reason
  'tool:'). The own tip spacing check reads M2 and M3 of the whole die.
  No run of the kit's deck over the whole die has been made, so every
  other rule is checked only in the sampled windows.
- The routed ECO's driver sizing reads only the nets that the slew repair
  left unchanged, since only they carry the extraction in the ECO, and
  leaves nets driven by registers or dont_touch cells to the repair. The
  nets that the repair and the hold buffers change are timed first by
  the sign-off's extraction.
- The product's setup at func SS is +20.0 ps after routing, in the
  Wiener lane's weight normalisation, 0.04 ps above the 20 ps floor that
  the routed ECO keeps for a later metal-only change. The drill's change on the output stream was
  last run on release 1.3 and ended at +9.4 ps, on its own new logic
  (`runs/tenth_full_run.rst`, section 7).
- The routed ECO's threshold recovery reads the slack again before each of
  its 22,573 candidates and takes about 12 of the stage's 21 minutes. It
  works in database order, so where two cells of one path compete for the
  same slack the first one takes it.
- Hold is met with +6.8 ps at FF on the s_axis_tdata inputs, whose minimum
  input delay is 0 ps. The latest SS clock sink is 29.6 ps inside the
  insertion limit, and the core_clk port-register skew 24.1 ps inside its
  45.45 ps.
- A chain whose leaves lie under the macro band ends up to about 190 um
  from its scan_out pin on the south edge, and 13 chains take a repeater
  beside their scan_out buffer (specification, section 4.5). Chain 3 ends
  on a flop 25.9 ps after its domain's mean, outside the 15 ps that the
  restitch aims at. The synchroniser rule of the stitch has no failing case
  of its own.
- Four mutants survive the top bench (7, 17, 22 and 109). None changes a
  port in any bench run; the FIFO, sequencer and front-end unit tests,
  which run in CI, catch 7, 17 and 109, and 22 breaks no stated rule
  (`runs/mutant_survivors.rst`).
- CI passed in 1,071 s in a clean clone of 1cd70ab with an empty HOME and
  the machine to itself, after 1,218 s at 7c8944d, where global placement
  alone took 81 s longer (`runs/ci_time.rst`, section 8). The margin under
  20 minutes rests on the machine's speed. The CI run of 33bcb56 had failed
  in synthesis under `make -j 4`.
- CI now also synthesizes the 1.2 GHz grade and runs its early check on
  the synthesized netlist (lock, sdc, constrained, exceptions), and runs
  sum-store-parity-fault. It leaves out the grade's placement, taps,
  floorplan check and scan checks, which use the product's scripts and
  settings but for the period. Three clean-clone runs with the grade in
  passed (d3e40e7, ef5955d, c875863) in 1,334 to 1,716 s, each on a
  machine shared with other runs, the CI run at the landing of 78e82e3
  passed in 1,579 s, and a clean-clone run of ec7b083 with the machine to
  itself passed in 1,499 s. CI misses the 20-minute aim. In that run the
  grade's synthesis and early run ended at 512 s, beside the product's
  flow, and the product's global placement took 867 s, against 716 s
  before the grade came in (`runs/ci_time.rst`, section 9).
- `make -n signoff` is not a dry run: make executes recipe lines that
  call `$(MAKE)`, and the sign-off recipes are such lines.
- The timing models are measured in the same routed netlist that the
  check compares them with, so their agreement at the sign-off's context is
  partly built in. The check also compares at a driver and a ramp context
  that no table point holds, but no table follows the clock pins'
  transition (`runs/model_check.rst`).
- The ECO's clock changes are local rules for this tree. Port registers
  more than 30 ps after their clock's mean move up one buffer only where
  that buffer's driver stands within 10 um, and the latest gated groups
  lose one buffer level. In the twelfth to fourteenth runs neither rule
  found a register to move at either level.
- The metal-only drill's spare register is off the scan chains, and the
  metal-only stage times the func mode at SS and FF only
  (`runs/metal_eco_drill.rst`).
- `scripts/spare_grid.py` repeats the unit boxes of `scripts/unit_boxes.py`.
  This release changes neither. The wire holding of the two ECO stages and
  the final views of the final and metal-only stages are now one set of
  procedures each, and the change alone moved no database, netlist or DEF
  (`runs/tenth_full_run.rst`, section 2).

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

Release 1.2 is the design at commit a877ae4, signed off by the eighth
full run (`runs/eighth_full_run.rst`), one clean-checkout `make signoff
SIGNOFF_FLAGS=--record` at that commit. In the same clone `make -j3
handoff` built every view with its read-back checks, `make model-check`
passed all 451 figures, the drill ran on the final database with its own
recorded sign-off, and `signoff run signoff/stresa_mfnr.toml --release`
gave SIGNOFF PASS with 29 checks passed, the comparison with the
`runs/signoff.csv` that this run recorded included.

The first run of release 1.2, the seventh full run at c5918ba
(`runs/seventh_full_run.rst`), passed the sign-off, but its model check
failed on the reset ports' input transition, and its checkout moved during
the run. The RTL and the outline are those of release 1.0. What changed:

- 41 groups of 23 spare cells (943, 0.95% of the logic instances) are placed and fixed
  before global placement, tied off, dont_touch and off the scan chains
  (specification, section 9.1). `make spare-grid` checks the rule on the
  final database.
- Every port but the clocks has its own buffer at its pin, and the SDCs
  limit the output transition of each port group (integration datasheet,
  section 5). In release 1.1 scan_out switched in 393 ps at SS and the
  output stream in 210 ps, and core_rst_n met its first cell 39 um inside
  the edge.
- The timing models' setup and hold follow the input transition, their
  clock tree arcs are measured on the routed tree, and `make model-check`
  also compares at two contexts that no table was measured at.
- The ECO moves a port register's clock only to a buffer driven within
  10 um, and takes one buffer level out of the latest gated groups.
- A metal-only ECO stage and a drill that uses it (below).

Release 1.3 is the design at commit 30c23e8, signed off by the tenth full
run (`runs/tenth_full_run.rst`), one clean-checkout `make signoff
SIGNOFF_FLAGS=--record` at that commit. In the same clone `make -j3
handoff` built every view with its read-back checks, `make model-check`
passed all 451 figures, the drill ran on the final database with every
check passing and its own recorded sign-off giving SIGNOFF PASS with 29
checks, and `signoff run signoff/stresa_mfnr.toml --release` gave SIGNOFF
PASS with 29 checks, the comparison with the recorded `runs/signoff.csv`
included. The RTL, the testbench, the cases and the outline are those of
release 1.2.

The first run of release 1.3, the ninth full run at 7c8dfc3
(`runs/ninth_full_run.rst`), passed the sign-off, but its full-load power
was only 1.23 mW below release 1.2's and its setup at SS +8.0 ps. What
changed against release 1.2:

- The tree stage stitches the scan chains again along the clock tree
  (specification, section 4.5). Links between clock leaves fell from
  6,362 to 697, and hold buffers on scan paths from 2,957 to 12.
- The tree and global-route stages recover power on paths with slack
  (`repair_timing -recover_power 100`), then repair slew and setup again.
  About 9,800 cells were resized, and the cell area fell from 13,946 to
  13,602 um2.
- The routed ECO moves each logic cell with at least 40 ps of setup slack
  one threshold up, 20,233 cells in the tenth run, and then repairs setup
  to a floor of +20 ps (specification, section 4.3). The SLVT share fell to
  3.24%, the SS leakage from 2.53 to 1.17 mW, and the full-load cell power
  from 52.39 to 50.36 mW.
- The flow SDC gives the core_rst_n to s_axis_tready path through the test
  bypass the shift mode's 2,000 ps budget.
- `make power-breakdown` writes the full-load power by group, unit and
  inserted class with SS leakage by threshold, among the own checks.
- The grid's connectivity check runs as its own target beside placement,
  CI runs the flow at 12 threads with `make -j 4`, and the two synthesis
  goals run in separate calls so that the parallel make cannot race them.
- The two ECO stages hold wires through one set of procedures
  (`flow/wire_hold.tcl`), and the final and metal-only stages write their
  views through one.

Release 1.3.1 is the design at commit 9fa7e53, built by the twelfth full
run (`runs/twelfth_full_run.rst`), one clean-checkout `make signoff
SIGNOFF_FLAGS=--record` at that commit. The product's verdict there failed
only on the eleventh run's pending rows, and a second `signoff run
signoff/stresa_mfnr.toml` on the same build after 93cfd3b gave SIGNOFF
PASS with 29 checks passed. In the same clone `make -j3 handoff` built the
product's views and `make model-check` passed all 451 figures. The
`signoff run signoff/stresa_mfnr.toml --release` started there did not
finish in that session. The thirteenth full run rebuilt the product's ECO
and final databases byte for byte, and the release run on them passed
(below). What changed against release 1.3:

- The drain's skid buffer holds four words, so a stall of m_axis_tready
  costs no cycle beyond the stall (2da2e94).
- The product's drain output stage takes a clock branch of its own from
  the port (`CTS_DRAIN_BRANCH = 1`), as the grade's does, which put the
  latest SS sink at 320.4 ps and the skew at 61.9 ps.

The design at commit c15e861 is signed off at both levels by the
thirteenth full run (`runs/thirteenth_full_run.rst`), one `make signoff
SIGNOFF_FLAGS=--record` in a clean clone of c15e861 on the twelfth run's
build folder. Only the routed ECO's script changed against 9fa7e53, so the
run rebuilt each level from the routed ECO on, and the stages before it
are the twelfth run's from an empty folder. Both levels gave SIGNOFF PASS
(28 checks, the record written), every own check passed, both levels'
hand-off views passed the model check, and `signoff run --release` gave
SIGNOFF PASS with 29 checks at each level. The product's databases are
release 1.3.1's. Neither level was built from an empty folder at this
commit, so the design at c15e861 is not named a release. What changed
against 9fa7e53:

- The routed ECO sizes up the driver of each net that its slew repair
  left unchanged while a load reads over 288 ps on the extraction
  (378be7e). At the grade it sized one BUFx2, which took the twelfth run's
  one slew miss from 0.3384 ns to under the limit.

Release 1.3.2 is the design at commit e59bd3a, built by the fourteenth
full run (`runs/fourteenth_full_run.rst`), one `make signoff
SIGNOFF_FLAGS=--record` in a clean clone with an empty build folder,
started at 563f28b and started again at e59bd3a from the global route.
Both levels gave SIGNOFF PASS (28 checks, the record written) and every
own check passed. In the same clone `signoff run --release` gave SIGNOFF
PASS with 29 checks at each level, and `make -j3 handoff` built both
levels' views, on which `make model-check` passed all 451 figures at each
level.
What changed against c15e861:

- The core_clk pin is 24 nm wide on M5, the track width, instead of
  48 nm, which broke the kit's rule M5.W.3 (563f28b).
- The global route keeps wires 25 nm from the grid's M3 via pads with
  routing blockages that the final stage removes (e59bd3a).
- `make short-edge-gaps` measures the kit's M2 and M3 tip spacing over
  the whole die, among the own checks (72901c9).

### Metal-only ECO

A change after tape-out is written as a change script in the form of
`eco/drill/change.tcl`: it creates nets and connects pins of spare cells,
tie cells and existing logic, and nothing else. `make drill-layout
METAL_CHANGE=SCRIPT` runs `flow/metal_eco.tcl` on `build/flow/final.odb`,
takes the nearest free spares, routes only the changed nets with every
other wire held, mends slew and hold with spare buffers alone, and writes
`build/drill/final.{odb,def,v,spef,gds}`. `make drill-instances`,
`drill-base-layers` and `drill-wires` then show that no instance changed,
that every layer below M1 is equal shape for shape, and that only the
changed nets have other wires (specification, section 9.2). Any RTL change
goes in `eco/` as a patch applied to a copy, as the drill's does, and the
change gets a sign-off configuration of its own with a `[frozen]` table,
like `signoff/stresa_mfnr_drill.toml`. The drill itself, tile parity on
m_axis_tuser[11], is described in section 9.3 of the specification and
recorded in `runs/metal_eco_drill.rst`. It is not a product change, and
it stays outside `make signoff` and CI. It last ran at 30c23e8, on release
1.3's final database, and was not run on the layouts of releases 1.3.1
and 1.3.2, to which its patch still applies.

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator
5, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts and the ASAP7
platform in `$FLOW_HOME`, Icarus Verilog and Python 3. Nothing else is
fetched.

## Use

| Command | What it does |
|---|---|
| `make -j 4 ci` | the test command: flow through placement at 12 threads, `signoff run --early`, floorplan check, bench with coverage and mutants, unit tests, model tests, case check |
| `make model-test` | unit tests of the reference model |
| `make unit` | unit tests of the FIFO, sequencer and drain, front end, Wiener lane and sum store |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make flow-final` | synthesis to the final database, netlist and GDS under `build/flow/` |
| `make slvt-share`, `make grid-share` | the SLVT share and grid track share checks on the placed design |
| `make signoff` | the flow to GDS, `signoff run` and the own checks; fails where any of them fails |
| `make layout-picture` | `runs/routed_layout.png` from the final database, cells coloured by unit |
| `make handoff` | the integration views in `build/handoff` from the final files, with the SDC and GDS layer checks |
| `make model-check` | the timing models against the routed netlist with SPEF at every mode and corner, failing on an optimistic or far too pessimistic group; writes `runs/model_check.txt` (`make model-check-fault` shows it failing) |
| `make spare-grid` | the spare-cell rule on the final database (`make spare-grid-fault` shows it failing) |
| `make power-breakdown` | full-load power of the final database by group, unit and inserted class, with SS leakage by threshold, from the idle-power check's activity (`make power-breakdown-fault` shows it failing) |
| `make drill-source drill-synth drill-layout` | the metal-only ECO drill: patched copy, its synthesis, the ECO on the final database |
| `make drill-bench drill-bench-released` | the drill's bench, which must pass on its RTL and fail on the released cases |
| `make drill-instances drill-base-layers drill-wires` | the drill against the release: instances, layers below M1, wires (each with a `-fault` target) |
| `make eco-wires` | the ECO's nets routed again, failing on any other net whose wire differs from the detailed route's (`make eco-wires-fault` shows it failing) |
| `make flow-platform` | the seven-layer platform derived from the installed ASAP7 platform |


## Documents

- `doc/specification.rst`: Stresa-MFNR burst merge specification
- `doc/interface.rst`: Stresa-MFNR interface specification
- `doc/design_review.rst`: review findings and their coverage
- `doc/integration.rst`: integration datasheet (ports, clocks, resets, budgets, supplies, views)
- `doc/power_grid.rst`: power grid as built, track shares and IR figures
- `runs/`: run records and the run table
