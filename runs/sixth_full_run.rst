.. ==========================================================================
.. sixth_full_run.rst
.. Sixth full run, the release 1.1 run
.. ==========================================================================

=========================================
Sixth full run: the release 1.1 run
=========================================

1 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran in a fresh
clone of main at 1403885, with an empty build folder and 12 threads a
stage, from synthesis to GDS, the sign-off and the own checks in one
command. It exited with status 0 after 1 hour 51 minutes (6,657 s). Against release
1.0 (640c369) the commit changes the routed ECO (only the changed nets are
routed again, and every port register is found), the timing models and
their check, and the CI order and threads. The RTL, the constraints and
every flow stage before the ECO are unchanged. The stage times follow.

.. code-block:: text

   Stage                         Minutes   Result
   Synthesis                     3.5       95,542 cells
   Floorplan, taps, grid, swap   2
   Global placement              10
   Stitch, detail, Vt swap       2
   Clock tree and repair         3
   Global routing and repair     21        no overflow
   Detailed routing              31        0 violations
   Extraction                    1
   ECO                           7         3 clock moves, 14 slew cells, 96 cells in all, 190 nets routed again
   Final, GDS                    1
   Sign-off and own checks       29        run side by side

Every database from 2_floorplan.odb to 12_detail_route.odb equals the
fifth full run's byte for byte. 1_synth.v differs only in the checkout's
path in its source attributes. 13_eco.odb, final.odb and final.v equal
those of the ECO run recorded in "Routed ECO that keeps every unchanged
wire", section 4.2, byte for byte. The ECO's report read as follows.

.. code-block:: text

   Port registers on core_clk: 114, mean arrival of its registers 289.7 ps
   Port registers on fab_clk: 1054, mean arrival of its registers 161.9 ps
   Port-register clock moves: 3
   Slew repair: 14 new or resized cells
   Hold ECO: 96 new or resized cells, 0 of them mending buffers, 190 nets routed again
   Neighbours left free for the route: 248
   [INFO DRT-0267] cpu time = 00:15:13, elapsed time = 00:01:36, memory = 13511.02 (MB), peak = 13956.12 (MB)

2 Sign-off
==========

The sign-off passed every check and rewrote ``runs/signoff.csv``. Against
the fifth run's record the setup slack moved from 0.079254 to 0.077459 ns,
the hold slack from 0.006682 to 0.007083 ns, the cell area by 0.1 um2 and
the wire length by 8 um, and the other ten figures are equal.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 746 s
   PASS  clocks       16 of 16 items passed, 1006 s
   PASS  drc          3 of 3 items passed, 1170 s
   PASS  mutants      2 of 2 items passed, 1198 s
   PASS  ir           2 of 2 items passed, 1214 s
   PASS  routing      7 of 7 items passed, 1517 s
   SIGNOFF PASS stresa_mfnr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check passed, and each one's failing case failed. The ECO wire
comparison is new in this run.

.. code-block:: text

   SLVT PASS: 22.17% of 98221 logic instances, limit 25%
   GRID SHARE PASS
   RESET PASS
   scan shift: PASS, 16 chains
   insertion max            340.3 ps   limit 350      (SS)
   skew                      67.5 ps   limit 80       (SS)
   IDLE POWER PASS
   eco wires: 190 nets on new or changed cells (0.19%)
   eco wires: 30 neighbours beside them routed again
   PASS every unchanged net keeps its wires

The 30 neighbours are the free neighbours of the ECO whose wire data
changed, 28 of them clock leaf nets ("Routed ECO that keeps every
unchanged wire", section 4.2).

3 Before and after
==================

The table below sets this run against the fifth full run, the release 1.0
run. Timing figures are the sign-off's at func unless marked.

.. code-block:: text

   Figure                              Fifth run (1.0)        Sixth run (1.1)
   setup WNS, SS                       +79.3 ps               +77.5 ps
   hold WNS, FF / SS                   +6.7 / +16.6 ps        +7.1 / +15.8 ps
   insertion, SS                       272.9 to 340.7 ps      272.8 to 340.3 ps
   insertion, TT                       205.3 to 260.4 ps      205.5 to 260.0 ps
   insertion, FF                       166.7 to 217.9 ps      166.8 to 217.4 ps
   skew, SS / TT / FF                  67.8 / 55.1 / 51.2 ps  67.5 / 54.5 / 50.6 ps
   port skew core_clk, SS / TT / FF    34.6 / 26.3 / 22.2 ps  24.8 / 17.4 / 15.1 ps
   port skew fab_clk, SS               7.8 ps                 8.0 ps
   port registers, ECO's count         81 / 338               114 / 1054 (sign-off 114 / 1054)
   clock-pin slew, TT                  51.3 ps                51.6 ps
   worst slew, SS                      0.301 ns               0.288 ns
   IR drop, VDD / VSS                  2.37 / 2.51%           2.37 / 2.51%
   SLVT share                          22.17%                 22.17%
   idle power against full load        4.7%                   4.7%
   grid share, M6 / M7                 29.7 / 33.8%           29.7 / 33.8%
   cells, synthesis / placed           95,542 / 98,220        95,542 / 98,221
   ECO stage                           41 min                 7 min
   ECO detailed routing                36 min 20 s            1 min 36 s
   nets routed again                   99,080                 190, and 30 free neighbours
   held nets with other wires          (none held)            0
   make signoff, clean clone           2 h 42 min             1 h 51 min

4 Views and models
==================

``make -j3 handoff`` built every view from the final database in 876 s, with
the read-back checks passing and their failing case failing.

.. code-block:: text

   result PASS
   sdc check: PASS build/handoff/stresa_mfnr_func.sdc reads cleanly with the netlist and SPEF
   sdc check: PASS build/handoff/stresa_mfnr_shift.sdc reads cleanly with the netlist and SPEF
   sdc check: FAIL build/handoff/fault/missing_port.sdc: 1 lines of warnings or findings

``make -j3 model-check`` then took 154 s and passed, and wrote
``runs/model_check.txt``. Over the seven port groups, the model's slack
less the netlist's lies between 0.0 and +0.2 ps on setup and at 0.0 ps on
hold at every mode and corner, and the widest transition difference is
-1.1 ps (stream_output, early, at SS). The reset ports have no hold check
in func mode. ``make model-check-fault`` failed on the planted arc alone.

.. code-block:: text

   model check: PASS
   func  SS     tile_ready     setup               438.88    438.88    478.89      +40.0  FAIL optimistic
   model check: FAIL, 1 figures

``make layout-picture`` drew ``runs/routed_layout.png`` from the final
database.

In the same clone, ``signoff run signoff/stresa_mfnr.toml -j 5 --release
--out build/signoff/release`` then ran on the final database, beside the
views, and compared the figures with the ``runs/signoff.csv`` that the run
had recorded. It took 27 minutes.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS stresa_mfnr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The CI run of the same commit, in another clean clone beside this run's
first stages, passed in 1,061 s ("CI time", section 6).

5 Not checked
=============

- Hold stays thin at +7.1 ps (FF), and the latest sink at SS is 9.7 ps
  inside the 350 ps insertion limit.
- The models are measured in the routed netlist that the model check
  times, so the check shows that the libraries are complete and read
  correctly, not that the measurement is independent. Outputs were compared
  only at 4 fF and inputs only with the BUFx2 driver. No chip netlist has
  read the models.
- DRT-1231 did not occur. The ECO has been run only on this database,
  with 96 changed cells.
- The shift-mode list of port registers was not compared with the ECO's
  search, which follows the func mode.
