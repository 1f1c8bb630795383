.. ==========================================================================
.. seventh_full_run.rst
.. Seventh full run, the first release 1.2 run
.. ==========================================================================

===========================================
Seventh full run: the first release 1.2 run
===========================================

1 Development run
=================

Release 1.2 adds fixed spare cells before global placement, a driver at
every output pin and transition limits on the output ports. The first full
run of that flow was made in the working tree, from the release 1.1
databases up to the scan swap, which stayed equal byte for byte.

Two faults showed before routing. ``flow/detail_place.tcl`` stopped on a
NULL buffer, because ``insert_buffer`` appends a number to the name that it
is given, so the input buffers could not be found by name (only the output
buffers are now kept in the list). ``make spare-grid`` on the placed
database then failed on 67,886 cells, the farthest 171.8 um from a group:
``rows_near`` sorted by distance and then by height, so every group filled
the rows at the bottom of the core. With the sort the other way round the
groups sit in the three rows around their grid points, and the check passed
on the placed database with the farthest cell 24.9 um away (commit 6057b6c).

The run then reached GDS with no global-route overflow and no detailed-route
violation (32 minutes). Its sign-off preview (``make signoff`` in the
working tree) passed 26 checks and failed three.

.. code-block:: text

   FAIL  slack   hold/func/FF: -0.063476 ns, u_drain/buffer_tag[1][9]$_DFF_P_/QN to
                 u_drain/buffer_write_pointer[0]$_SDFFE_PP0P_/SI; 47 of 27134 endpoints miss
   FAIL  clocks  port_skew/func/SS/core_clk: 0.059574 ns (at most 0.04545),
                 u_drain/m_axis_tlast$_SDFFE_PP0P_/CLK at 0.3296, mean 0.2701; 20 of 114 over
                 slew/func/TT: 245.07 ps (at most 60), u_drain/m_axis_tlast$_SDFFE_PP0P_/CLK
   FAIL  record  (no --record in a preview)

With the output buffers at the pins, 20 drain and sequencer port registers
read 322 to 329 ps against the 290.9 ps core_clk mean in the ECO, and the
ECO moved each one up the tree to clknet_1_1_0_core_clk_always_on_regs,
whose driver stands 69 to 90 um away. After routing that net carried 58 fF,
the moved registers saw a 251 ps edge 84 ps late, and the tree below it was
delayed enough to fail hold. Release 1.1's three moves had drivers 1.4 to
2.3 um away. The ECO now takes the step only where the upstream driver
stands within 10 um (commit 5aef98f). An ECO run on the development
database with that rule made 6 moves, and the sign-off's slack, clocks and
electrical groups passed on it, but the project's clock tree figures read
350.2 ps at SS against the 350 ps limit, at the drain counts and the
sequencer's drain commands, two whole gated groups.

Upsizing the eight leaf buffers of those groups (BUFx12f to BUFx16f)
loaded the net above them and read 352.6 ps. Their leaves now hang on the
clock gate's own output instead, and the bypassed buffer is removed, which
read 343.6 ps at SS with 69.4 ps of skew (commit b68eaff). On that ECO run
the sign-off's slack, clocks and electrical groups passed.

The preview also showed four own checks failing on the spares themselves:
the scan shift simulation and the clock tree figures counted the 82 tied
spare registers as scan flops off every chain and as clock pins without a
clock, and the SLVT and spare-grid fault scripts stopped on dont_touch and
FIRM cells. The checks now leave tied spares out and report how many, and
the fault scripts lift the status for their change alone (commit fba1644).

2 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran in a fresh clone
of main with an empty build folder and 12 threads a stage. The clone was
made at fba1644, and was fast-forwarded to b68eaff while global routing
ran, before the ECO stage read ``flow/eco.tcl``. The only flow file that
differs between the two commits is ``flow/eco.tcl``, and the stamp that the
ECO stage recorded holds b68eaff's hash of it. The rest of the difference
is the metal-only ECO section of the Makefile, its scripts and documents,
none of which ``make signoff`` reads. The command exited with status 0
after 2 hours 3 minutes, on a machine shared with the development ECO
runs, CI and the hand-off build, so the stage times are longer than the
sixth run's.

Every database from 2_floorplan.odb to 12_detail_route.odb equals the
development run's byte for byte, and 13_eco.odb and final.odb equal those
of the ECO run on the development database with b68eaff's rule. The
databases up to 5_scan_swap.odb equal release 1.1's. The ECO's report read
as follows.

.. code-block:: text

   Port registers on core_clk: 114, mean arrival of its registers 290.9 ps
   Port registers on fab_clk: 1054, mean arrival of its registers 164.3 ps
   Port-register clock moves: 6
   Late leaves moved up: 8, 2 bypassed buffers removed, 60 registers over 345 ps
   Slew repair: 12 new or resized cells
   Hold ECO: 72 new or resized cells, 0 of them mending buffers, 151 nets routed again

3 Sign-off
==========

The sign-off gave SIGNOFF PASS with 28 checks passed (frozen, antenna,
rebuilt, levels, faults and record not applicable) and rewrote
``runs/signoff.csv``. Every own check passed, and each failing case failed
as it must. The spare cells changed no check's verdict. Size counts the
synthesised netlist (89,108 logic cells, as before), equivalence proved
12,939 register next states and 83 outputs with the spares left out of
every cone, structure found no undriven net, and placement counted
99,298 cells.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/core_clk 0.038234 ns (at most 0.04545), u_drain/m_axis_tlast at 0.3082, mean 0.2699
           slew/func/TT 48.564 ps (at most 60)
   PASS  electrical   13 of 13 items passed
           slew/func/SS worst u_sum_store/_4210_/B2 0.2866 ns (at most 0.32)
           slew/func/TT worst m_axis_tuser[9] 0.02049 ns (at most 0.08)
   PASS  ir           drop/VSS 2.3976 % (at most 3), drop/VDD 2.3757 %
   SIGNOFF PASS stresa_mfnr: 28 passed

The own checks read as follows.

.. code-block:: text

   spare cells       943 in 41 groups, 0.95% of 99298 logic instances
   farthest cell    24.9 um (port_buffer_scan_out_7_), limit 30 um
   spare grid: PASS, 0 failures
   scan shift: PASS, 16 chains
   SLVT PASS: 22.15% of 99298 logic instances, limit 25%
   idle / full cell power                         4.7%      15.0%  pass
   M6: 816 of 2747 tracks, 29.7%, limit 35%: PASS
   M7: 1485 of 4392 tracks, 33.8%, limit 35%: PASS
   eco wires: 151 nets on new or changed cells (0.15%), 14 neighbours beside them routed again
   PASS every unchanged net keeps its wires

4 Before and after
==================

The table below sets this run against the sixth full run, the release 1.1
run. Timing figures are the sign-off's at func unless marked.

.. code-block:: text

   Figure                              Sixth run (1.1)        Seventh run (1.2)
   setup WNS, SS                       +77.5 ps               +44.4 ps
   hold WNS, FF / SS                   +7.1 / +15.8 ps        +0.9 / +15.5 ps
   insertion, SS                       272.8 to 340.3 ps      274.2 to 343.6 ps
   insertion, TT                       205.5 to 260.0 ps      206.5 to 262.4 ps
   insertion, FF                       166.8 to 217.4 ps      167.7 to 221.4 ps
   skew, SS / TT / FF                  67.5 / 54.5 / 50.6 ps  69.4 / 55.9 / 53.7 ps
   port skew core_clk, SS / TT / FF    24.8 / 17.4 / 15.1 ps  38.2 / 29.2 / 24.8 ps
   port skew fab_clk, SS               8.0 ps                 11.6 ps
   clock-pin slew, TT                  51.6 ps                48.6 ps
   worst slew, SS                      0.288 ns               0.287 ns
   scan_out transition, SS             393 ps                 43.2 ps (limit 200)
   stream output transition, SS        210 ps                 31.4 ps (limit 80)
   tile_ready transition, SS           47.7 ps                25.6 ps (limit 80)
   IR drop, VDD / VSS                  2.37 / 2.51%           2.38 / 2.40%
   SLVT share                          22.17%                 22.15%
   idle power against full load        4.7%                   4.7%
   full-load power                     103.34 mW              103.28 mW
   grid share, M6 / M7                 29.7 / 33.8%           29.7 / 33.8%
   utilisation                         52.1%                  52.3%
   cell area                           13,829 um2             13,944 um2
   cells, synthesis / placed           95,542 / 98,221        95,542 / 99,298
   spare cells                         none                   943 in 41 groups
   ECO cells / nets routed again       96 / 190               72 / 151
   port-register clock moves           3                      6, and 2 leaf levels removed
   wire length                         608,195 um             613,586 um

The setup margin fell by 33 ps. The worst setup path at SS runs
from the core reset's synchroniser output to a column-DFT accumulator
(u_core_reset/u_sync/data_out to u_front/u_col_dft/accumulator_im[9][16]),
a reset fan-out path across the placement that the spare groups changed.
The port-register skew rose because the drain's output registers, now
placed nearer the east edge, keep their clock (their upstream drivers stand
69 to 90 um away) and read up to 38.2 ps after the mean, inside the 45.45
ps limit. The thinnest hold is the s_axis_tdata input at FF with its 0 ps
minimum input delay.

5 Views, models and the drill
=============================

``make -j3 handoff`` built every view from the final database in 24 min
46 s, with the GDS layer check and the SDC read-back check passing and the
read-back's failing case failing. Its first attempt stopped in the
read-back, because ``check_setup -no_clock`` lists the 82 spare registers,
whose clocks are tied by design. The read-back now sets that list aside
when every pin in it is a spare register's CLK and says so (commit
c5918ba), and the clone was fast-forwarded to that commit during the
sign-off, which reads neither file that it changed.

``make -j3 model-check`` took 6 min 9 s and failed on three figures of the
451 compared, all on the reset ports' input transition at the sign-off's
context.

.. code-block:: text

   func  SS  base  reset  transition_input  43.05  43.05  40.40  -2.6  FAIL transition
   func  TT  base  reset  transition_input  29.18  29.18  26.89  -2.3  FAIL transition
   shift SS  base  reset  transition_input  43.05  43.05  40.40  -2.6  FAIL transition
   model check: FAIL, 3 figures

core_rst_n now meets its first cell, an INVx3, 39 um inside the south edge,
with no buffer at its pin (in release 1.1 a hold buffer stood at the pin),
so its port net carries 6.2 fF against 0.87 fF before. A lumped pin
capacitance driven by the BUFx2 reads a 2.6 ps faster edge than that RC net
does, against the check's 2 ps. Every setup, hold, capacitance, output
transition and clock figure passed in all three contexts, and the output
transitions read 31.4 ps (stream), 25.6 ps (tile_ready) and 43.2 ps
(scan_out) at SS. The miss stands in signoff/pending. A buffer at every
input pin, as the outputs now have, is the fix, and needs a new run from
detailed placement. ``make model-check-fault`` found the planted 40 ps arc
in all three contexts, but its own assertion of exactly those failures
fails on the standing reset miss.

The drill ran on the final database in the same clone ("Metal-only ECO
drill: the layout side", section 8): eight spares taken, 19 nets routed
again, every instance, every wire but those 19 nets, and every layer below
M1 equal to the release's. The drill's own sign-off passed 29 checks,
frozen (base layers included) and equivalence with the drill's own
synthesis among them, and failed only the record check, which had no
figures recorded for the drill to compare with. A second run with
``--record`` gave SIGNOFF PASS with 29 checks and wrote the drill's rows
of ``runs/signoff.csv`` (that record, section 9).

``signoff run signoff/stresa_mfnr.toml --release`` in the same clone
gave SIGNOFF PASS with 29 checks passed in 34 minutes, the comparison with
the ``runs/signoff.csv`` that this run recorded included.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS stresa_mfnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME) passed in a clean clone of b194811 in
1,321 s, with the release run, the ECO runs and the hand-off build on the
machine at the same time. A first attempt failed in the sign-off's mutants
group, where the harness could not start a bench script ("Text file busy"),
and the second passed the group with 2 of 2 items.

6 Not checked
=============

- The clean run's checkout moved twice during the run (section 2). Its
  databases equal a run of the release commit, because every flow file
  that the stages read is the same at both commits and the ECO read b68eaff's
  eco.tcl, but no run started at the release commit from an empty folder.
- The development run's own checks were not rerun on the development
  database after their fixes. They passed in this run.
- The latest-sink rule of the ECO is tuned to this tree (345 ps, groups
  behind one gate). It was run on this database only.

The reset transition miss was mended by a buffer at every input pin, and
release 1.2 was signed off again by the run recorded in "Eighth full run:
the release 1.2 run with input buffers".
