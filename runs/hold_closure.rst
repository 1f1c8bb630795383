.. ==========================================================================
.. hold_closure.rst
.. Hold in both modes and the routed hold ECO
.. ==========================================================================

==========================================
Hold in both modes and the routed hold ECO
==========================================

1 Starting point
================

Sign-off of full run 2 (final.odb, its own extraction, one corner a
session, 5% derates) left hold open in both modes. The worst endpoints and
their counts are given in the table below.

.. code-block:: text

   Mode    Corner   Hold WNS     Failing endpoints   Worst endpoint
   func    FF       -57.7 ps     138                 u_input_fifo/read_binary[4]/SI
   func    SS       -35.3 ps     7
   func    TT       -50.4 ps     36
   shift   SS       -114.7 ps    18                  u_core_reset/u_sync/stage[0]/D
   shift   FF       -92.5 ps     179
   shift   TT       -98.5 ps     58

In shift mode 42 of the 179 FF endpoints start at a reset port (40 at
fab_rst_n, 2 at core_rst_n). The worst path is two cells long.

.. code-block:: text

   0.2693 ^ core_rst_n (in)
   0.2786 v _04_/Y (INVx3_ASAP7_75t_SL)
   0.2832 v u_core_reset/u_sync/stage[0]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
   0.3714 ^ u_core_reset/u_sync/stage[0]$_DFF_P_/CLK
   0.3979   data required time
  -0.1147   slack (VIOLATED)

2 Cause and fix of the shift-mode misses
========================================

The shift constraints drive both reset ports as data at their clock's mean
arrival (minimum delay 0) and check hold from them, into the first reset
stages and, through the test bypass, into every register they reset. The
flow SDC waived hold from both ports and between the two clocks, so no
stage of the flow saw these paths. No hold buffer was refused on them.
On 10_cts.odb with placement estimates the flow reported no path at all.

.. code-block:: text

   report_checks -path_delay min -to u_core_reset/u_sync/stage[0]$_DFF_P_/D
   No paths found.

The flow SDC now gives each reset port an early delay of 0 at its clock's
mean arrival. OpenSTA keeps one reference pin for each clock edge of a
port, so the late delay is put on the falling edge, where the existing
one-period bound sets the required time. The crossing hold exceptions name
the registers of each clock and the synchronisers' first stages, as the
shift constraints do, so a reset port keeps its check into every other
register. The same database then reads as follows.

.. code-block:: text

   Figure (10_cts.odb, placement estimates)   Old flow SDC   New flow SDC
   slow setup WNS                             +12.3 ps       +12.3 ps
   fast setup WNS                             +169.0 ps      +169.0 ps
   slow hold WNS                              +13.1 ps       -58.0 ps
   fast hold WNS                              +7.4 ps        -35.7 ps
   hold endpoints failing, slow / fast        0 / 0          6 / 23

Setup paths and figures are unchanged. A first version that put both
delays on the rising edge moved the late delay to the reference pin too and
raised the failing setup endpoints at the ECO from 42 to 442.

Repairing each mode in turn in one session was tried first. Reading the
shift constraints into a second mode stopped at the port helper:

.. code-block:: text

   Error: stresa_mfnr_shift.sdc, 66 s_axis_tdata[63] already has an input
   delay with a reference pin, which OpenSTA can't replace or unset

With the reset checks in the flow SDC, each repair pass at the tree, at
global routing and in the ECO covers both corners and the shift-mode reset
paths at once.

3 Routed hold ECO
=================

flow/eco.tcl keeps the threshold swaps and then repairs hold with buffers
on the routed database, with the parasitics of the separate extraction
stage. Every unchanged cell is locked for legalisation. The nets on the
pins of new or changed cells lose their wires and are routed again by
incremental global routing and detailed routing. Endpoints that
repair_timing leaves (RSZ-0064) get a chain of BUFx2 cells in front of the
data pin while their setup slack stays above 100 ps.

The ECO ran once on a copy of 12_detail_route.odb and 12_detail_route.spef
of full run 2, with 4 threads, before the chain and the neighbour rule
below were added.

.. code-block:: text

   Setup pass 0: 42 failing endpoints, 172 swaps, 369 clock drivers passed over
   Hold pass 0: 180 failing endpoints, 61 swaps, 1646 clock drivers passed over
   Hold pass 1: 165 failing endpoints, 28 swaps, 2914 clock drivers passed over
   [INFO RSZ-0046] Found 217 endpoints with hold violations.
       final |  0 |  29 |  0 |  +0.1% | -51.532 | -51.532 | u_core_reset/u_sync/stage[0]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Hold ECO: 484 new or resized cells, 935 nets to route
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 30% with 294 violations.
       Completing 60% with 567 violations.
   [ERROR DRT-1231] Pin u_front/u_row_dft/accumulator_im\[0\]\[16\]$_SDFFCE_PP0P_/SE does not have access point

The results of that run are listed in the table below.

.. code-block:: text

   Figure                                 ECO run on 12_detail_route.odb
   hold buffers from repair_timing        29
   cells legalised, maximum displacement  484, 5.8 um
   nets routed again                      935
   pin access                             7 min 41 s
   violations in the 0th iteration        567 at 60%
   stop                                   DRT-1231, 12 min into routing
   wall time, peak memory                 34 min 24 s, 19.5 GB

The 0th iteration reached a few hundred violations, not the 1.4 million of
the earlier ECO whose extraction ran in the same session. The input
database here was written before extraction. That agrees with the patch
shapes as the cause, but the markers' layers, the patch shapes in either
database and the pin access were not compared.

The buffer chain was then run alone, without legalisation or routing, on a
copy of 13_eco.odb of full run 2 with 12_detail_route.spef, the flow SDC
and both corners. It mended the 51 worst endpoints with 232 buffers. New
nets carried no parasitics.

.. code-block:: text

   Figure (13_eco.odb, chain only)   Before       After
   slow setup WNS                    +25.2 ps     +25.2 ps
   fast setup WNS                    +160.3 ps    +160.3 ps
   slow hold WNS                     -119.5 ps    -18.8 ps
   fast hold WNS                     -96.8 ps     -48.9 ps

With eight buffers u_core_reset/u_sync/stage[0] was left at -8.6 ps at
the fast corner, where the chain's limit of eight stopped it. Its clock
arrives 260.4 ps after the edge at the fast corner, against a mean of
172.3 ps at the port's reference register, because the always-on branch
carries six delay buffers (delaybuf_23 to delaybuf_28). That lateness is
what the reset path has to cover.

The scan enable pin of DRT-1231 belongs to a cell next to the new cells.
The ECO then also routed again the signal nets of every cell within 0.5 um
of a new cell in its row, and retried the route on DRT-1231 after
unrouting the named pin's nets. In the third full run that ECO inserted
90 hold buffers, unrouted 589 nets with 154 neighbours, and stopped again
three minutes into detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_wiener/total_im_pipe\[0\]\[117\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 328 DRT-1231

The retry never ran, because the error reaches Tcl as its code alone and
the pin name is only in the log. The ECO now destroys every signal wire
once any cell has changed and routes the whole block again from its
guides, which is the approach that routed clean where a partial reroute
stopped. Its result is in the third run's record.

4 Not checked
=============

The full ECO with the buffer chain and the neighbour rule has not been run, so
no routed database, extraction or sign-off-like timing after a hold ECO
exists yet. Hold after the ECO at FF and SS, its DRC count and its run time
are therefore open. The global-route repair was not run with the new flow
SDC, and neither was a full flow. The 455 changed cells beyond the 29
buffers were not identified. Cells whose master changed to another flavour
of the same footprint are routed again although their pins did not move.
TT was not timed.
