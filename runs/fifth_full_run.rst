.. ==========================================================================
.. fifth_full_run.rst
.. Fifth full run, the release run
.. ==========================================================================

=====================================
Fifth full run: the release run
=====================================

1 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran in a fresh
clone of main at 640c369, with an empty build folder and 12 threads a
stage, from synthesis to GDS, the sign-off and the own checks in one
command. It exited with status 0 after 2 hours 42 minutes. Against the
fourth run's final state (1a3df0a) the commit adds only the unit tests to
CI and records, so the flow and its inputs are those of the fourth run's
ECO. The stage times follow.

.. code-block:: text

   Stage                         Minutes   Result
   Synthesis                     3         95,542 cells
   Floorplan, taps, grid, swap   2
   Global placement              8
   Stitch, detail, Vt swap       2
   Clock tree and repair         3
   Global routing and repair     21        no overflow
   Detailed routing              38        0 violations
   Extraction                    1
   ECO                           41        1 clock move, 14 slew cells, 95 hold cells
   Final, GDS                    2
   Sign-off and own checks       41        run side by side

The ECO's report read as in the fourth run.

.. code-block:: text

   Port registers on core_clk: 81, mean arrival 298.3 ps
   Port registers on fab_clk: 338, mean arrival 160.9 ps
   Port-register clock moves: 1
   Slew repair: 14 new or resized cells
   Hold ECO: 95 new or resized cells, 0 of them mending buffers, 99080 nets routed again

2 Sign-off
==========

The sign-off passed every check and rewrote ``runs/signoff.csv`` with the
same 14 figures that the fourth run had recorded.

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1451 s
   PASS  mutants      2 of 2 items passed, 1530 s
   PASS  drc          3 of 3 items passed, 1648 s
   PASS  routing      7 of 7 items passed, 1981 s
   SIGNOFF PASS stresa_mfnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed, and each one's failing case failed.

.. code-block:: text

   SLVT PASS: 22.17% of 98220 logic instances, limit 25%
   GRID SHARE PASS
   RESET PASS
   scan shift: PASS, 16 chains
   insertion max            340.7 ps   limit 350      (SS)
   skew                      67.8 ps   limit 80       (SS)
   IDLE POWER PASS

3 Repeatability
===============

The run reproduced the fourth run exactly. Every database from
2_floorplan.odb to final.odb, and final.v, equals the fourth run's byte
for byte, detailed routing and the ECO included. final.gds has the same
size and differs in 1,254 bytes, all in the date fields of the library
and structure headers. The 88 figures of the sign-off's report are equal
but for the RTL simulation time, and the own clock tree reports differ
only in the database's path. Every figure that the fourth run's record
gives therefore holds for this run too.

4 Release run and views
=======================

In the same clone, ``signoff run signoff/stresa_mfnr.toml -j 5 --release
--out build/signoff/release`` ran on the final database and compared the
figures with ``runs/signoff.csv``. It took 37 minutes.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS stresa_mfnr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make handoff`` built the views from the same final database in 13
minutes, while the release run went on. Its checks printed the lines
below, the last being the planted failing case. Every view but the GDS
and SPEF files equals the fourth run's view byte for byte, and those differ
only in their date fields.

.. code-block:: text

   result PASS
   sdc check: PASS build/handoff/stresa_mfnr_func.sdc reads cleanly with the netlist and SPEF
   sdc check: PASS build/handoff/stresa_mfnr_shift.sdc reads cleanly with the netlist and SPEF
   sdc check: FAIL build/handoff/fault/missing_port.sdc: 1 lines of warnings or findings

``make model-check`` on those views gave the fourth run's table exactly,
and is recorded in model_check.rst. ``make layout-picture`` drew a picture
equal to the committed routed_layout.png byte for byte.

5 Not checked
=============

- The unit tests that this commit adds to CI are not part of ``make
  signoff``. They passed in ``.ci/run`` in a clean clone of this commit,
  which took 1,334 s in all, over the 20-minute aim (README, open items).
- Hold stays thin at +6.7 ps (FF), and the latest sink at SS is 9.3 ps
  inside the 350 ps insertion limit.
- The ECO's port-register search still traces one cell from each port
  (81 core_clk registers against the sign-off's 114).
