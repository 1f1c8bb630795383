.. ==========================================================================
.. fourth_full_run.rst
.. Fourth full run from a clean checkout
.. ==========================================================================

=========================================
Fourth full run: clean checkout to GDS
=========================================

1 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran in a fresh
clone of main at 4874a6e, with an empty build folder, 12 threads a stage.
Against the third run it adds the placement half of the port net name fix,
the floorplan removal of cells without load (unused_logic.rst, section 6)
and the slew repair on extracted parasitics in the ECO. The stage times
follow.

.. code-block:: text

   Stage                         Minutes   Result
   Synthesis                     4         95,542 cells
   Floorplan, taps, grid, swap   2         272 unloaded buffers removed
   Global placement              10
   Stitch, detail, Vt swap       3         SLVT 23.7% to 22.0% of logic cells
   Clock tree and repair         3         3,383 hold buffers
   Global routing and repair     22        no overflow after 49 extra iterations
   Detailed routing              34        0 violations, 608,108 um
   Extraction                    1
   ECO                           38        8 slew nets buffered, 81 hold buffers, block routed again

Each stage's own summary is below, worst slack in ps over all path groups,
with placement or global-route estimates up to the extraction.

.. code-block:: text

   Stage                          Setup SS   Setup FF   Hold SS   Hold FF   Slew misses
   Clock tree, before repair      -157.2     +138.4     -67.9     -57.7     29
   Clock tree, after repair       +25.6      +150.3     +15.4     +6.7      13
   Global routing, before repair  +14.5      +141.2     -4.0      -5.3      1925
   Global routing, after repair   +16.2      +159.0     +17.3     +0.2      1
   Routed, extracted              +20.1      +159.2     +11.8     -2.5      0
   After the ECO, not extracted   +20.1      +159.2     +15.8     +8.0      0

The flow's slew count reads the limit without margin. With the 10% margin
of the ECO's repair, the extracted database had 8 nets over, which
repair_design buffered with 14 cells.

2 Sign-off of the first attempt
===============================

The sign-off gave SIGNOFF FAIL with 25 checks passed and two failed.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 803 s
           fail pending/*: nothing fails under the pending row stresa_mfnr:electrical: remove the row
   FAIL  clocks       15 of 16 items passed, 1054 s
           fail port_skew/func/SS/core_clk: 0.046107 ns (at most 0.04545), u_sequencer/regions/frame_count[0][61]$_SDFF_PN0_/CLK at 0.3148, mean 0.2687; 1 of 114 port registers over

Every slew limit was met, so the slew repair closed the last electrical
miss of the third run (9 pins, worst 0.363 ns), and its pending row was
removed.

The port-register skew miss is 0.65 ps. The flop is the last of scan chain
10 and drives scan_out[10], which is timed in the func mode as well. It
sits behind an inferred clock gate of the region sequencer, two buffers
below the gate, on the always-on branch whose delay buffers balance it
against the datapath tree. The same trace in OpenROAD gave its clock pin at
337.5 ps against 289.5 ps at the datapath register that the scan_out
budget counts from. The third run placed the same chain's last flop
elsewhere and met the limit with 28.4 ps.

3 Fix
=====

The ECO now finds each clock's port registers by tracing one cell from
every signal port, takes their mean clock arrival on the extracted
database, and moves a register more than 30 ps after that mean to the
input net of its clock buffer, one buffer at a time, while the buffer keeps
another sink. The register stays on the same gated clock. On the first
attempt's routed database the step moved exactly that flop.

.. code-block:: text

   Port register u_sequencer/regions/frame_count\[0\]\[61\]$_SDFF_PN0_: 338.0 ps against a core_clk mean of 298.3 ps, clock moved to clknet_0_u_sequencer\/regions\/_2716_

The run was then continued in the same clone at 1a3df0a, whose only flow
change is the ECO script, so make redid the ECO, the final stage and the
sign-off from the first attempt's routed database.

4 Sign-off after the fix
========================

The ECO took 35 minutes (30 of them detailed routing, 0 violations, 608,203
um). Its report reads as below.

.. code-block:: text

   Port registers on core_clk: 81, mean arrival 298.3 ps
   Port registers on fab_clk: 338, mean arrival 160.9 ps
   Port-register clock moves: 1
   Slew repair: 14 new or resized cells
   Hold ECO: 95 new or resized cells, 0 of them mending buffers, 99080 nets routed again

The sign-off passed every check, and every own check passed with its
failing case.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 723 s
   PASS  clocks       16 of 16 items passed, 1059 s
   SIGNOFF PASS stresa_mfnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The closure figures before and after are listed below. The third run's
column is that run's sign-off (third_full_run.rst).

.. code-block:: text

   Figure                                   Third run        Fourth, first     Fourth, final
   Slew misses at SS (limit 0.32 ns)        9, worst 0.363   0                 0, worst 0.301
   Port-register skew, func SS core_clk     28.4 ps          46.1 ps (FAIL)    34.6 ps
   Setup, func SS                           +56.0 ps         +76.9 ps          +79.3 ps
   Hold, FF                                 +4.6 ps          +6.3 ps           +6.7 ps
   Clock-pin slew at TT (limit 60 ps)       57.9 ps          51.8 ps           51.3 ps
   Insertion at SS (own script)             265.0-330.8 ps   272.3-339.8 ps    272.9-340.7 ps
   Skew at SS (own script)                  65.8 ps          67.5 ps           67.8 ps
   IR drop, VSS                             2.58%            2.51%             2.51%
   Placed cells                             98,205           98,220            98,220
   Total power, TT workload                 104.2 mW         103.3 mW          103.3 mW

The placed count is 98,220 against 98,205 with 272 buffers fewer from the
floorplan, because this run's clock tree and repairs added 494 more hold
buffers (3,383 against 2,889).

5 Release run and views
=======================

In the same clone at 1a3df0a, ``signoff run signoff/stresa_mfnr.toml -j 5
--release --out build/signoff/release`` ran on the final database in 27
minutes and compared the figures with ``runs/signoff.csv``.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS stresa_mfnr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make handoff`` then built the views from that database in about 9
minutes. Its checks printed the lines below, the last being the planted
failing case.

.. code-block:: text

   result PASS
   sdc check: PASS build/handoff/stresa_mfnr_func.sdc reads cleanly with the netlist and SPEF
   sdc check: PASS build/handoff/stresa_mfnr_shift.sdc reads cleanly with the netlist and SPEF
   sdc check: FAIL build/handoff/fault/missing_port.sdc: 1 lines of warnings or findings

``make model-check`` on those views is recorded in model_check.rst.

6 Not checked
=============

- The run is not one clean checkout at 1a3df0a. Its routed database came
  from a clean checkout at 4874a6e and its ECO from 1a3df0a. Both commits
  have the same flow up to the ECO, and the stages are redone by content.
  A fresh clone of c218bff with an empty build was run through the clock
  tree to test that. Its databases from 2_floorplan.odb to 10_cts_tree.odb
  equal this run's byte for byte, and 1_synth.v differs only in the clone's
  path inside the source attributes. 10_cts.odb holds the same instances,
  masters, locations and net connections, and differs in 3 bytes that were
  not traced. Global routing was repeated too. Its database holds the same
  instances, masters, locations and net connections, its stage report
  (slack, hold and slew lines) is identical and its final congestion line
  reads the same demand (1,062,570), but the file is 48 bytes shorter, so
  the stored guides were not compared. Detailed routing and the ECO were
  not repeated, so their repeatability at 12 threads is not shown.
- The ECO's port-register search traces one cell from each port and found
  81 core_clk registers where the sign-off counts 114. Its mean was 29.6 ps
  later than the sign-off's, because its arrivals carry the late derate.
  Registers further from a port than one cell are not seen.
- Hold stays thin at +6.7 ps (FF), and the latest sink at SS is 9.3 ps
  inside the 350 ps insertion limit.
