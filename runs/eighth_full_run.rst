.. ==========================================================================
.. eighth_full_run.rst
.. Eighth full run, the release 1.2 run with input buffers
.. ==========================================================================

=======================================================
Eighth full run: the release 1.2 run with input buffers
=======================================================

1 Cause and fix
===============

On the views of the seventh full run the model check failed on the reset
ports' input transition (2.6 ps against its 2 ps at func and shift SS).
core_rst_n met an INVx3 39 um inside the south edge, because an input got
a buffer only when one of its loads was not a buffer or an inverter, and
that buffer was left where ``insert_buffer`` put it. Every input but the
two clocks now gets a buffer of its own, placed at its pin like the
outputs' drivers, then FIRM and dont_touch after legalisation, and its port
net is dont_touch as well, so that hold repair buffers behind the pin
buffer and never between it and the pin (``flow/detail_place.tcl``, commit
a877ae4). The resets and the test controls get a BUFx4_ASAP7_75t_R,
because they fan out over the whole block, and the other inputs a
BUFx2_ASAP7_75t_R.

Detailed placement of the seventh run's scan-stitched database then placed
186 port buffers, 87 of them on inputs, each within 2.3 um of its pin.
With a BUFx2 on core_rst_n the flow's placed report read -65.5 ps, against
-39.9 ps before, on the path from core_rst_n through the test bypass to
s_axis_tready. That path exists only with test_mode at 1, where both
clocks run at 10 ns. The flow SDC leaves test_mode free and bounds the
reset at one core period through the bypass too, so the flow times it and
the sign-off does not. With a BUFx4 the placed report read -59.3 ps, the
tree stage -30.6 ps, global routing +1.6 ps and the ECO +15.1 ps on that
path. The development run reached GDS with no global-route overflow, and
``make -j3 handoff`` and ``make -j3 model-check`` on it passed every
figure.

2 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran in a fresh
clone of a877ae4, the release commit, with an empty build folder and 12
threads a stage. The checkout did not move during the run. The command
exited with status 0 after 2 hours 7 minutes, with the development run's
hand-off build on the machine for part of it.

The synthesised netlist equals the development run's but for the source
paths in its attributes. Every database from 2_floorplan.odb to
10_cts.odb, and 12_detail_route.odb, 13_eco.odb and final.odb, equal the
development run's byte for byte, and both runs had 12 threads a stage. 11_global_route.odb differs from the
development run's in one list of four entries, while the global-route
reports of the two runs are equal and the detailed-route database that
follows from it is equal. The ECO's report read as follows.

.. code-block:: text

   Port registers on core_clk: 114, mean arrival of its registers 292.2 ps
   Port registers on fab_clk: 1054, mean arrival of its registers 164.2 ps
   Port-register clock moves: 5
   Late leaves moved up: 8, 2 bypassed buffers removed, 60 registers over 345 ps
   Slew repair: 19 new or resized cells
   Hold ECO: 73 new or resized cells, 0 of them mending buffers, 143 nets routed again

3 Sign-off
==========

The sign-off gave SIGNOFF PASS with 28 checks passed (frozen, antenna,
rebuilt, levels, faults and record not applicable) and rewrote
``runs/signoff.csv``. Every own check passed, and each failing case failed
as it must.

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS 0.05915 ns, u_wiener/estimate_re/result[24] to u_wiener/square_re/sum[17]
           hold/func/FF 0.001325 ns, s_axis_tdata[55] to u_input_fifo/entry[4][55]
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/core_clk 0.038528 ns (at most 0.04545), u_drain/m_axis_tlast at 0.3097, mean 0.2712
           slew/func/TT 45.698 ps (at most 60)
   PASS  electrical   13 of 13 items passed
           slew/func/SS worst u_wiener/square_im/carry[46]/SE 0.2879 ns (at most 0.32)
           port_buffers: 0 ports meet logic with no buffer or pad between
   PASS  ir           drop/VSS 2.398 % (at most 3), drop/VDD 2.3754 %
   SIGNOFF PASS stresa_mfnr: 28 passed

The own checks read as follows.

.. code-block:: text

   spare cells       943 in 41 groups, 0.95% of 99312 logic instances
   farthest cell    24.9 um (port_buffer_scan_out_7_), limit 30 um
   spare grid: PASS, 0 failures
   scan shift: PASS, 16 chains
   SLVT PASS: 22.15% of 99312 logic instances, limit 25%
   idle / full cell power                         4.7%      15.0%  pass
   M6: 816 of 2747 tracks, 29.7%, limit 35%: PASS
   M7: 1485 of 4392 tracks, 33.8%, limit 35%: PASS
   insertion max            346.5 ps   limit 350        (SS)
   eco wires: 143 nets on new or changed cells (0.14%), 18 neighbours beside them routed again
   PASS every unchanged net keeps its wires

4 Before and after
==================

The table below sets this run against the seventh full run. Timing
figures are the sign-off's at func unless marked.

.. code-block:: text

   Figure                              Seventh run            Eighth run
   setup WNS, SS                       +44.4 ps               +59.2 ps
   hold WNS, FF / SS                   +0.9 / +15.5 ps        +1.3 / +23.9 ps
   hold between registers, FF          +8.0 ps                +7.9 ps
   insertion, SS                       274.2 to 343.6 ps      275.4 to 346.5 ps
   insertion, TT                       206.5 to 262.4 ps      205.4 to 263.0 ps
   insertion, FF                       167.7 to 221.4 ps      166.7 to 221.0 ps
   skew, SS / TT / FF                  69.4 / 55.9 / 53.7 ps  71.1 / 57.5 / 54.4 ps
   port skew core_clk, SS / TT / FF    38.2 / 29.2 / 24.8 ps  38.5 / 29.4 / 24.9 ps
   port skew fab_clk, SS               11.6 ps                11.2 ps
   clock-pin slew, TT                  48.6 ps                45.7 ps
   worst slew, SS                      0.287 ns               0.288 ns
   scan_out transition, SS             43.2 ps                43.0 ps (limit 200)
   stream output transition, SS        31.4 ps                31.0 ps (limit 80)
   tile_ready transition, SS           25.6 ps                25.5 ps (limit 80)
   inputs with a buffer at the pin     none of their own      all 87 but the clocks
   reset port capacitance, SS model    6.224 fF               0.688 fF
   reset input transition, model less  -2.6 ps (FAIL)         +0.2 ps
     netlist, SS
   model check                         3 of 451 figures fail  451 pass
   IR drop, VDD / VSS                  2.38 / 2.40%           2.38 / 2.40%
   SLVT share                          22.15%                 22.15%
   idle power against full load        4.7%                   4.7%
   full-load power                     103.28 mW              103.28 mW
   grid share, M6 / M7                 29.7 / 33.8%           29.7 / 33.8%
   utilisation                         52.3%                  52.3%
   cell area                           13,944 um2             13,946 um2
   cells, synthesis / placed           95,542 / 99,298        95,542 / 99,312
   spare cells                         943 in 41 groups       943 in 41 groups
   ECO cells / nets routed again       72 / 151               73 / 143
   port-register clock moves           6                      5
   wire length                         613,586 um             613,655 um

The worst setup path moved from the core reset's fan-out into the Wiener
lane, and setup rose by 14.8 ps. The latest SS clock sink came 2.9 ps
closer to the 350 ps limit, at 346.5 ps. The thinnest hold is still the
s_axis_tdata input at FF with its 0 ps minimum input delay, now through
the input's own buffer.

5 Views, models and the drill
=============================

In the same clone, ``make -j3 handoff`` built every view from the final
database in 29 min 55 s, with the GDS layer check and the SDC read-back
check passing and the read-back's failing case failing. ``make -j3
model-check`` passed all 451 figures in 6 min 34 s ("Model check of the
Liberty views", section 7), and ``make model-check-fault`` found the
planted arc in all three contexts, with its count of exactly those
failures passing.

The drill ran on the final database in the same clone ("Metal-only ECO
drill: the layout side", section 10): eight spares taken, 19 nets routed
again, 99,401 held, and every instance, every wire but those 19 nets and
every layer below M1 equal to the release's. The drill's bench passed on
its RTL and failed on the released cases on m_axis_tuser[11] alone.

The drill's own sign-off, run with ``--record``, gave SIGNOFF PASS with 29
checks, frozen (base layers included, 0 changes) and equivalence with the
drill's own synthesis among them, and renewed the drill's rows of
``runs/signoff.csv``. Its timing equals the release's.

``signoff run signoff/stresa_mfnr.toml --release`` in the same clone
gave SIGNOFF PASS with 29 checks passed in 29 minutes, the comparison with
the ``runs/signoff.csv`` that this run recorded included.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS stresa_mfnr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6 Not checked
=============

- The flow SDC times the reset bypass to s_axis_tready at one core
  period, a path that only shift mode has, at 10 ns. It is the flow's
  worst setup path (+15.1 ps after the ECO) and was left as it is.
- 11_global_route.odb of two runs with the same inputs and thread count
  differed in one list. The cause was not traced.
- CI (``.ci/run`` with an empty HOME) passed in a clean clone of 5efc888,
  which holds the release commit's code, in 1,432 s, over its 20-minute
  aim, with global placement at four threads taking 818 s. That clone stood
  outside the project's folder, so its lock check had nothing to compare.
