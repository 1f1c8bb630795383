.. ==========================================================================
.. third_full_run.rst
.. Third full run with the closure fixes
.. ==========================================================================

==========================================
Third full run: the closure fixes together
==========================================

1 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` ran in a clone of
main on 15 cores, with 12 threads a stage. It takes together the register
names of the DFT accumulators, the cross-hierarchy trim, the sum-store
select placement and port buffers, the wider M5 grid at a denser M7 pitch,
the hold timing of the reset ports in the flow SDC and the routed
hold-buffer ECO. The clock tree script is that of the second run.

The clone was brought up to date between stages, and each stage ran only
when its inputs had changed. Two stopped attempts set the last two flow
changes:

- The first global route on the grid with 14-cut M2 to M5 stacks ran 49
  extra iterations without clearing its overflow and was stopped. M3 had
  1,532,512 tracks before derating against 1,796,872 in the second run.
  The stacks were limited to three columns (a6dcdac, recorded in
  power_grid_sizing.rst), and the run restarted at the grid stage.
- The next first route still kept 538 overflows after its extra
  iterations, 412 of them on M6 in the region-0 sum-store channel at x of
  93 to 105 um, where the select logic, the lane's write data and the
  addresses meet the macro pins. M6 keeps its whole capacity since
  73360fc (the routing layer settings in ``flow/tree_common.tcl``), and
  the run restarted at the tree, whose script reads those settings.

The stage times follow.

.. code-block:: text

   Stage                         Minutes   Result
   Synthesis                     4         95,552 cells
   Floorplan, taps, grid, swap   2
   Global placement              12        core_clk WNS +81.7 ps, TNS 0 at placement
   Stitch, detail, Vt swap       2         no unconstrained cell left to swap
   Clock tree and repair         3         2,889 hold buffers
   Global routing and repair     12        no overflow after 10 extra iterations
   Detailed routing              31        0 violations, 630,231 um, 1,088,902 vias
   Extraction                    1         12_detail_route.spef
   ECO                           43        90 hold buffers, whole block routed again, 0 violations

2 Timing through the stages
===========================

Each stage's own summary is below, worst slack over all path groups in ps,
with placement or global-route estimates.

.. code-block:: text

   Stage                          Setup SS   Setup FF   Hold SS   Hold FF   Slew misses
   Clock tree, before repair      -6.3       +144.6     -46.8     -39.5     44
   Clock tree, after repair       +19.9      +154.2     +22.8     +7.3      0
   Global routing, before repair  +14.1      +153.1     +18.4     +4.4      1449
   Global routing, after repair   +21.7      +160.0     +19.2     +8.0      3
   Routed, extracted              +43.7      +173.4     +10.6     +2.1      10
   After the ECO, not extracted   +43.7      +173.4     +21.1     +8.0      10

Against the second run's global routing after repair (-347.0 ps setup and
-57.6 ps hold), setup and hold are met at both corners at this stage. The
first route's layer use is listed below.

.. code-block:: text

   Layer   Resource (derated)   Demand    Usage
   M2      709399               299711    42.25%
   M3      1011140              333054    32.94%
   M4      911652               231946    25.44%
   M5      1070208              66029     6.17%
   M6      1038510              151749    14.61%
   M7      750132               18100     2.41%

M5 and M7 still carry little wire. The derates and the resistance-aware
route moved demand off M2, but the long nets of the block are few.

3 Routed ECO
============

The ECO found no failing setup endpoint and no hold endpoint below zero
with the flow's constraints, so it swapped no threshold. Hold repair at an
8 ps margin found 91 endpoints and inserted 90 buffers. The first attempt
of the stage, which routed only the changed nets and their row neighbours,
stopped on DRT-1231 three minutes into detailed routing (hold_closure.rst),
and the stage now routes every signal net again from its guide. That route
followed the first detailed route closely:

.. code-block:: text

   Iteration          0        1       2       3     4     5     6     7
   First route        39,112   3,322   2,242   116   6     0
   ECO route          39,250   3,265   2,098   61    3     2     2     0

4 Port net name
===============

The first sign-off run on this database failed structure, equivalence and
the RTL comparison through one output:

.. code-block:: text

   fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (port_buffer_s_axis_tready)
   fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": s_axis_tready
   fail outputs: 1 of 83 outputs differ from the synthesised netlist: s_axis_tready
   fail registers: 1049 of 12939 registers' next states differ from the synthesised netlist: u_input_fifo.discard, ...

The placement stage gives every bare output a buffer by hand. It moved the
port s_axis_tready to a new net behind the buffer, but the core-side net
kept the name s_axis_tready, and the netlist writer took that net for the
port:

.. code-block:: text

   BUFx2_ASAP7_75t_SL port_buffer_s_axis_tready (.A(s_axis_tready), .Y(s_axis_tready_port));
   assign s_axis_tready = s_axis_tready_port;

The database's connections were right, and LVS passed on the GDS, so only
the written netlist was wrong. The placement stage now renames the core
side (24bed3d), and the final stage renames any net that carries a port's
name without being that port's net. This run took only the final stage's
rename: its placement is that of the script before 24bed3d, and it ran
again from the final stage. The placement fix was run once on this run's
``7_scan_stitch.odb`` alone: it added the same 101 buffers, and every port's
net then carries the port's name. It has not been through a full run.

5 Sign-off
==========

The sign-off ran again on the final database with the rename
(``signoff run -j 6 --record``, about 28 minutes). It passed 22 checks and
failed rtl, ir, slack, clocks and record only on their pending rows, under
which nothing failed any more, so those rows were removed. The one open
check is electrical:

.. code-block:: text

   fail slew/func/SS: 9 pins over; worst u_sum_store/_4179_/B2 0.3634 ns (at most 0.32),
        u_sum_store/capture_select[0][3]$_DFF_P_/D 0.3537 ns (at most 0.32)
   SIGNOFF FAIL stresa_mfnr (not signed off): 22 passed; failed: rtl, ir, slack, clocks, record;
        open: electrical

The main figures of the run are listed below, against the second run.

.. code-block:: text

   Figure                          Second run             Third run
   Setup slack, SS                 met                    +56.0 ps
   Hold slack, FF (func, shift)    -57.7, -114.7 ps       +4.6 ps
   Port-register skew              103 ps                 28.4 ps
   Clock-pin slew at TT            178 ps                 57.9 ps
   Slew misses at SS               78, worst 0.890 ns     9, worst 0.363 ns
   Ports without a buffer          10                     0
   Static IR drop, worst rail      3.17%                  2.58% (18.1 mV)
   Register comparison             172 differ             pass
   Wire length                     758,920 um             630,435 um
   Cells after synthesis           98,353                 95,542
   Total power (workload)          -                      104.2 mW

The M7 and M6 wire (58,594 and 173,737 um) is now 37% of the total. The
rtl check's register mismatch is gone with the accumulator names, and its
remaining alternatives proved every point.

6 Own checks
============

The own checks ran beside the sign-off on the same final files. All of
them passed, each with its failing case failing, except the failing case
of the SLVT share: its input, the placed database before the threshold
swap, now holds 23.55% SLVT cells and passes. The failing case was
replaced by a database with every third logic cell swapped to SLVT, which
reads 48.01% and fails (tests/faults/slvt_heavy.py), and that case was run
on this run's database by hand.

.. code-block:: text

   Check                  Figure                                       Limit
   Clock tree, SS         265.0 to 330.8 ps, skew 65.8 ps              350, 80 ps
   Clock tree, TT         201.6 to 252.3 ps, skew 50.7 ps              350, 80 ps
   Clock tree, FF         167.8 to 210.5 ps, skew 42.7 ps              350, 80 ps
   SLVT share             22.28% of 98,205 logic instances             25%
   Grid share             29.7% (M6), 33.8% (M7)                       35%
   Idle power             4.7% of full load                            15%
   Scan shift             16 chains, 2,316 cycles                      pass
   Four-state reset       pass
   M8 and M9 in the GDS   none                                         none

The same clock tree script as in the second run meets the tree targets
here. The trimmed netlist, the select logic at the macro pins and the
resized grid changed the sink spread, and the routed tree arrived 90 ps
earlier at its latest sink than in the second run.

7 Not run or not checked
========================

The run is not a single clean checkout: its clone was brought forward
between stages, and the placement fix of 24bed3d did not run in it. The
hand-off views were built from this run (``make handoff``), and the model
check was not repeated on them. CI time was not measured.
