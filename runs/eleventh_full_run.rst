.. ==========================================================================
.. eleventh_full_run.rst
.. Eleventh full run, the drain's fourth buffer word at both levels
.. ==========================================================================

============================================================
Eleventh full run: the drain's fourth buffer word
============================================================

1 Cause and fix
===============

The drain sent one bin per cycle only while m_axis_tready stayed high. A
single low cycle of ready inside a tile cost two cycles, because the
output register ran dry for one cycle with ready high. No bin was lost,
doubled or reordered. Drain reads issue on even cycles only and reach the
skid buffer three cycles later, and ``buffer_room`` counts every read in
flight as occupied. With three words, the buffer is still full at the even
cycle after a stall, so the next read slips by two cycles.

The sequencer and drain unit test (``tests/unit/sequencer_run.sh``) got
three scenarios, each with ready driven by a script: one-frame bursts of
one tile with ready low for one cycle at each of the 128 bins, stalls of 2
to 400 cycles at bins 0 to 7 and 60 to 67, and random ready (90%) over four
16-tile bursts. Each checks that a bin leaves in every cycle with ready high
until bin 127, and that every stall cycle held a bin. On the three-word
buffer all three failed:

.. code-block:: text

   ERROR cycle 541: output bubble at bin 8 with m_axis_tready high
   FAIL stalls of 2 to 400 cycles at each phase (40 errors)
   FAIL random stalls, 90% ready (269 errors)
   0 passed, 3 failed

Commit 2da2e94 gives the buffer a fourth word (``BUFFER_DEPTH = 4`` and a
three-bit ``buffer_count`` in ``rtl/mfnr_drain.sv``), in the RTL that both
grades share. All 17 scenarios of the unit test then passed, and the bench
with coverage and mutants passed with the same four survivors as before (7,
17, 22 and 109). The change adds 141 registers (a 128-bit word, its 12-bit
tag and a count bit) and widens the read select from three words to four,
so both levels were laid out again from synthesis.

2 Product run
=============

The run was ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a
fresh clone of 2da2e94 with an empty build folder, the product at its 12
threads and the grade at its 8 beside it. The grade's make was stopped at
global routing (section 3), and the product's ran on. Its stages took the
following minutes, on a machine that carried the grade's run, then two
placement trials and from 20:36 the grade's next run beside it.

.. code-block:: text

   Synthesis to spare cells    8.6     Tree                    14.9
   Global placement           15.7     Global route            36.6
   Stitch, place, thresholds   3.1     Detailed route          80.1
                                       Extraction and ECO      25.8
                                       Final and GDS            4.5

The make ended with status 2 after 260 minutes (``real 260m48.391s``),
having run the sign-off and every own check of the product. The stage
reports read as follows (flow constraints, SS and FF).

.. code-block:: text

   Stage                          setup WNS SS   hold WNS FF   SLVT share
   placement                          +66.6 ps        -            -
   tree, after repair                 +10.4 ps      +8.2 ps        -
   global route, after repair          +1.7 ps      +6.8 ps        -
   routed, extracted (before ECO)     -33.4 ps      -8.0 ps        -
   ECO: recovery at 40 ps, 20,098 cells one threshold slower; 708 setup swaps
   after the ECO, before extraction   +18.8 ps      +8.0 ps      2.97%

The ECO moved the clocks of 58 port registers and 126 late leaves, and
removed 60 bypassed buffers, against 2 and 16 leaves in the tenth run, and
it found 745 registers later than 345 ps.

3 The grade's placement
=======================

In the same run the grade's global placement diverged in its last 40
iterations, after the placer's second timing-driven pass at 19% overflow.
The product's placement of the same netlist ended normally.

.. code-block:: text

   Iteration | Overflow |     HPWL (um) |  HPWL(%)
         390 |   0.1500 |  4.381451e+05 |   +2.09%
         400 |   0.1255 |  5.045881e+05 |  +15.16%
         410 |   0.1284 |  6.052251e+05 |  +19.94%
         420 |   0.1295 |  7.244384e+05 |  +19.70%
         431 |   0.0996 |  8.220077e+05 |
   core_clk   WNS    -638.7 ps  TNS    -55709.4 ps       (8_placed.odb, SS)

The worst paths ran through the Wiener lane's weight and merge stages with
long-wire buffers on them (``u_wiener/weight_packed/distance_normal_6`` to
``quotient_carry``, 1,407 ps of arrival against 833 ps). The tree stage's
repair left -201.3 ps, and the grade's make was stopped at global routing,
while the product's went on.

Two trials of global placement ran on the grade's spare-cell database of
that run, at 4 threads. With the second timing-driven pass moved to 30%
overflow (``-timing_driven_net_reweight_overflow {64 30}``), the placer
converged at iteration 417 with 460.4 mm of wire, as the product's
placement does, and scan stitching and detailed placement gave +18.0 ps
for core_clk at SS, against -47.3 ps in the grade's first run. The other
trial, which kept no resizer changes from the timing passes, was stopped
once the first had passed.

Commit f9d1f20 makes the overflows a grade setting,
``GPL_REWEIGHT_OVERFLOW = 64 30`` in ``flow/grades/stresa_mfnr_1200.mk``,
which ``flow/global_place.tcl`` passes to the placer where it is set
(specification, section 10.1). The product's settings file does not set
it, so its placement command is unchanged. The product's global placement
was run again with the script of f9d1f20 from this run's spare-cell
database (4 threads), and its ``6_global_place.odb`` is byte-identical to
this run's. Every later product stage reads only that database and
scripts that f9d1f20 does not change, so the product's databases of this
run stand for f9d1f20.

4 Product sign-off and own checks
=================================

The sign-off of the product read as follows.

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1577 s
           fail hold/func/FF: -0.012215 ns (at least 0), u_sequencer/decoder/input_beat[6]$_DFF_P_/QN to u_sequencer/decoder/burst_frames[6]$_SDFFE_PP1P_/D; 13 of 27417 endpoints miss, by 0.111 ns in all
           fail hold/shift/FF: -0.012215 ns (at least 0), same path; 13 of 27420 endpoints miss, by 0.111 ns in all
   FAIL  clocks       11 of 16 items passed, 1983 s
           fail port_skew/func/SS/core_clk: 0.074121 ns (at most 0.04545), u_drain/buffer_count[2]$_SDFF_PP0_/CLK at 0.3489, mean 0.2748; 27 of 115 port registers over
           fail slew/func/TT: 118.24 ps (at most 60), u_drain/m_axis_tdata[8]$_DFF_P_/CLK; 54 of 13067 pins over
           fail port_skew/func/TT/core_clk: 0.059433 ns (at most 0.04545), ... 27 of 115 port registers over
           fail port_skew/func/FF/core_clk: 0.055943 ns (at most 0.04545), u_drain/m_axis_tdata[4]$_DFF_P_/CLK at 0.2302, mean 0.1743; 26 of 115 port registers over
           fail slew/shift/TT: 118.24 ps (at most 60), u_drain/m_axis_tdata[8]$_DFF_P_/CLK; 54 of 13067 pins over
   SIGNOFF FAIL stresa_mfnr (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack of each corner and mode, from the sign-off's timing
reports, is listed below in ps.

.. code-block:: text

   Mode    Check    SS       TT       FF
   func    setup    +2.5     +216.7   +293.9
   func    hold     +17.7    +1.3     -12.2
   shift   setup    +1384.9  -        +1640.0
   shift   hold     +17.7    +1.3     -12.2

The own checks read as follows. Each failing case failed as it must.

.. code-block:: text

   Check                    Figure
   SLVT share               2.97% of 97,187 logic instances (limit 25%), pass
   Grid share               29.7% of M6, 33.8% of M7 tracks (limit 35%), pass
   Four-state reset         pass
   Scan shift               16 chains, pass
   Clock tree SS            insertion 247.3 to 388.7 ps, skew 141.4 ps, FAIL
   Clock tree TT            insertion max 302.3 ps, skew 114.3 ps, FAIL
   Clock tree FF            insertion max 256.9 ps, skew 100.8 ps, FAIL
   No M8 or M9 shapes       0 shapes on either layer, pass
   Idle power               4.3% of full load, pass
   Power breakdown          pass
   ECO wires                every held net keeps its wires, 189 nets routed again, pass
   Spare cells              943 in 41 groups, farthest logic cell 24.9 um (limit 30), pass

5 Causes of the product's misses
================================

Clock tree. The latest core_clk sinks are the always-on registers of the
FIFO read side, the sequencer and the reset synchroniser, and the
earliest are the sum-store capture registers:

.. code-block:: text

   insertion min            247.3 ps   (u_sum_store/capture[0][70], SS)
   insertion max            388.7 ps   limit 350   (u_input_fifo/read_binary[1], SS)
   skew                     141.4 ps   limit 80

The tree stage's report already gave 394.6 ps for the latest register
(``u_sequencer/regions/last_frame``) against 155.4 ps for the earliest, so
the tree, not the ECO, set the figures. The pattern is the one that the
grade's first full run showed (grade_1200_second_run.rst, section 1),
where the drain's output-stage gates hung deep on the always-on gate tree
with no delay buffer above them, the builder balanced the always-on
branch to them and delayed every other always-on register to match. The
drain now has five such gates (140 registers each) against four. No
gate-group probe of this run was made, so that the same mechanism sets
this tree is inferred from the pattern and from the trial below.

A tree-only trial on this run's ``9_vt_recover.odb`` with the grade's
setting ``CTS_DRAIN_BRANCH=1`` given on the make command line (4 threads,
scratch folder) moved the drain to its own branch, where its latest
register read 327.9 ps against a register mean of 329.4 ps with two delay
buffers kept, and the reset synchroniser's register, the tree report's
latest source, fell from 398.6 to 321.7 ps. In the trial's tree report
(placement estimates, SS) the latest register arrived at 348.8 ps against
394.6 ps in the run, the earliest at 155.4 ps in both, and setup after the
tree's repair read +9.7 ps against +10.4 ps. The trial was not routed, and
the product's settings file was not changed.

Port registers and clock-pin slew. With the always-on branch late, 27 of
the 115 core_clk port registers were more than 45.45 ps after the register
mean at SS, the worst the drain's ``buffer_count[2]`` at 348.9 ps against
274.8 ps. The routed ECO moves a port register more than 30 ps after the
mean up one buffer where that buffer's driver is within 10 um. It moved 58
of them, 57 with the m_axis data registers among them onto
``clknet_0_u_drain/_2019_``, the net above one of the drain's gate
branches, and 54 clock pins then switched in up to 118.2 ps at TT against
the 60 ps limit (``u_drain/m_axis_tdata[8]`` the worst).

Hold. The 13 hold misses at FF lie on short paths into registers of the
always-on register branch, whose clock comes through nine delay buffers
and a leaf buffer with 32 loads (255.1 ps at FF), from registers on
gated branches (175.9 ps). The worst:

.. code-block:: text

   hold/func/FF: -0.012215 ns, u_sequencer/decoder/input_beat[6] to u_sequencer/decoder/burst_frames[6]; 13 of 27417 endpoints miss, by 0.111 ns in all

The ECO read +8.0 ps at FF after its hold repair, before extraction. Its
clock moves had put a drain port register
(``u_drain/read_delay_tag[0][16]``) on
``clknet_1_1_0_core_clk_always_on_regs``, the net above that leaf buffer,
and moved a leaf off it. The ECO reads the routed database's extraction
once, before its clock moves, so the new wire to the moved register had no
extracted parasitics in its view, and the sign-off's extraction of the
rerouted net made the capture clock later. That the whole 20.2 ps comes
from this net was not measured.

Setup. The sign-off's worst setup path at func SS is +2.5 ps, from
``u_input_fifo/read_binary[0]`` to ``u_input_fifo/read_data[52]``, launched
by one of the latest sinks of the tree. The ECO had read +18.8 ps before
extraction, and the 20 ps floor that it aims at is missed.

6 The grade's run at f9d1f20
============================

``make signoff-level GRADE=stresa_mfnr_1200 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` started at 20:36 in a fresh clone of f9d1f20 with
an empty build folder, at the grade's 8 threads. Its placement repeated the
trial's (460.4 mm at iteration 417, +18.0 ps for core_clk at SS), and its
stages read as follows up to the point this record was written.

.. code-block:: text

   Stage                          setup WNS SS   hold WNS FF
   placement                          +18.0 ps        -
   tree, after repair                 -38.3 ps      +8.2 ps
   global route, after repair         -25.1 ps      +2.5 ps
   detailed route                     29,852, 2,071 and 63 violations after passes 1, 3 and 4

The grade's run was stopped there, unfinished, and the grade is not
signed off at f9d1f20. Its figures after the tree and the route are
behind those of its second run (-17.9 and -9.9 ps).

7 Before and after
==================

The table below sets the product of this run against release 1.3 (the
tenth full run). Timing figures are the sign-off's at func.

.. code-block:: text

   Figure                              Tenth run (3 words)    Eleventh run (4 words)
   setup WNS, SS                       +21.2 ps               +2.5 ps
   hold WNS, FF / SS                   +6.5 / +11.3 ps        -12.2 / +17.7 ps
   insertion, SS                       272.2 to 344.2 ps      247.3 to 388.7 ps
   skew, SS / TT / FF                  71.9 / 58.0 / 52.8 ps  141.4 / 114.3 / 100.8 ps
   SLVT share                          3.24%                  2.97%
   idle power against full load        4.3%                   4.3%
   ECO port-register clock moves       2                      58
   ECO late leaves moved up            16                     126
   port skew core_clk, SS / TT / FF    39.1 / 30.2 / 25.8 ps  74.1 / 59.4 / 55.9 ps
   clock-pin slew, TT                  43.7 ps                118.2 ps
   IR drop, VDD / VSS                  2.31 / 2.44%           2.50 / 2.50%
   sign-off power figure               100.78 mW              101.48 mW
   cell area                           13,602 um2             13,667 um2
   cells after synthesis               95,542                 96,003
   timed endpoints                     54,488                 55,054
   wire length                         613,060 um             614,003 um

The fourth word adds 461 cells after synthesis, 65 um2 of cell area and
0.70 mW to the sign-off's power figure. Every clock figure moved with the
tree of section 5. The sign-off recorded these figures in the clone's
runs/signoff.csv. The project's copy keeps the figures of release 1.3,
since this run did not pass.

8 Not run or not met
====================

- Neither level is signed off with the four-word drain. The product
  misses hold at FF, insertion, skew, port-register skew and clock-pin
  slew, and the ECO's setup floor (signoff/pending), and the grade's run
  at f9d1f20 did not finish.
- The product's hand-off views were started beside the sign-off and
  stopped once the sign-off had failed. No view, model check or
  ``signoff run --release`` was made for this run.
- The fix of the product's tree was tried at the tree stage only
  (section 5), with the grade's drain-branch setting given on the command
  line. The product's settings file was not changed, and no routed run
  with it was made.
- The ECO's hold view after its clock moves was not compared with an
  extraction of the ECO's own database net by net.
- The metal-only drill was not run on this layout.
- CI was not run on these commits before they landed.
