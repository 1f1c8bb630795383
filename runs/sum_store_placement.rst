.. ==========================================================================
.. sum_store_placement.rst
.. Sum-store select logic, upper layers and port buffers
.. ==========================================================================

======================================================
Sum-store select logic, upper layers and port buffers
======================================================

The eight sum-store macros stand in a band along the north edge, in mirrored
pairs around four 14 um channels. Each macro takes its address, chip enable
and write enable on the channel side at the top of the macro, 78 to 83 um
above its bottom edge, so those pins lie at the far end of a channel that
global placement keeps out of. Between the macro pins and the registers that
feed them there is only combinational logic (the per-macro address select
and the enable decode of ``mfnr_sum_store``).

Slack at SS below is with placement parasitics, ideal clocks, the flow SDC's
5% derates (10% on the SRAMs) and uncertainties, unless a global route is
named.

1 Cause
=======

In full run 2 (``8_placed.odb``) the select logic of every macro sat west of
the band, between x = 8 um and x = 82 um, next to the drain's address and
macro registers and the lane's address registers (x = 75 to 87 um). Each
select cell has three or four inputs from that cluster and one output to its
macro pin, and the pin gives no pull into the blocked channel, so
wirelength-driven placement left the cell with its inputs. The first full
run missed setup by 100.5 ps on such a net (``u_drain/drain_macro[0]`` to
``gen_macro[6]`` ``addr_in[7]``), and sign-off counted 78 slew misses at SS
on the address wires, worst 0.890 ns against 0.32 ns.

The table gives, for each macro, the farthest select cell from its pin
(Manhattan distance, through any repair buffers) and the longest net into an
address or enable pin (half perimeter).

.. code-block:: text

   Macro   farthest select cell (um)   longest net into pin (um)
           full run 2    this run      full run 2    this run
   0          37.5          8.3           37.4          8.1
   1          55.3          8.1           52.1          7.9
   2          87.7          8.5           89.0          8.4
   3         153.0          8.3          107.3          8.1
   4         196.0          9.0          180.1          8.8
   5         232.8          8.2          153.9          8.1
   6         261.5          8.2          184.2          8.1
   7         285.8          8.3          114.6          8.1

2 Fix
=====

``flow/global_place.tcl`` finds, for each ``fakeram_256x128`` instance, the
cells that serve that macro alone: starting from the nets on ``addr_in``,
``ce_in`` and ``we_in``, a combinational driver is taken when every load of
its output is the macro or a cell already taken. This gives 19 to 21 cells
a macro (AO21 address selects, AND and OR decode, two buffers). They are
placed in two rows of the channel segment beside the pins, each macro on its
own half of the channel, and held FIRM through global placement, so the
placer works around them. ``flow/detail_place.tcl`` releases them to PLACED
after ``repair_design``, and ``detailed_placement`` legalises them with the
rest. No coordinate is written in the scripts. Rows, tap width and channel
width come from the database and ``CHANNEL_WIDTH``.

.. code-block:: text

   select logic: u_sum_store/gen_macro\[6\].memory/macro        20 cells in 2 rows beside the pins at (251.4, 173.0)
   [INFO GPL-0008] Fixed instances:                  6472

Global placement converged in the usual two timing-driven passes (17
minutes on 3 threads) with no GPL-0305 or GPL-0307, as no region was used.

3 Placed results
================

The run below took ``5_scan_swap.odb`` of full run 2 through the changed
global placement, stitching, detailed placement and threshold swap.

.. code-block:: text

   Figure                                 full run 2         this run
   core_clk WNS / TNS, SS                 -31.3 / -173.4     +119.5 / 0 ps
   fab_clk WNS / TNS, SS                  +300.8 / 0         +273.5 / 0 ps
   path delay group WNS, SS               +14.0              +14.7 ps
   worst slack through address pins       +86.3              +167.3 ps
   address pin slew, worst / mean         212.5 / 98.3       57.0 / 49.9 ps
   max slew violations, placed            9                  0
   SLVT share after the swap              22.0%              22.0%

The WNS figures are from ``vt_recover.rpt`` and ``placed_timing_slow.rpt``,
and the address figures from a session of its own on each ``8_placed.odb``
(``estimate_parasitics -placement``, the 64 ``addr_in`` pins). The worst
address path of this run is shown below.

.. code-block:: text

   Startpoint: u_drain/drain_read$_SDFF_PP0_
   Endpoint: u_sum_store/gen_macro[6].memory/macro
        21   31.57  105.17   78.73  312.31 v u_sum_store/place7225/Y (BUFx3_ASAP7_75t_L)
         3   18.72   21.25   72.24  445.94 v u_sum_store/wire8085/Y (BUFx16f_ASAP7_75t_R)
         1    6.05   53.77   41.82  663.38 v u_sum_store/_3677_/Y (AO21x1_ASAP7_75t_SL)
                  40.37    1.29  664.67 v u_sum_store/gen_macro[6].memory/macro/addr_in[3] (fakeram_256x128)
                                 167.33   slack (MET)

The long wire now lies between the shared registers and the select cells.
``u_drain/drain_address[3]`` is placed at (86.6, 141.9) and feeds the select
cells of all eight macros, the farthest at (258, 173), about 203 um away.
Those nets are repaired as buffered trees and met timing at placement. If
they miss once routed, a register stage between the drain and lane outputs
and the store, one copy per region under the band, would cut that distance
to about 100 um. The RTL is frozen, so this is left as a proposal.

4 Routing layers
================

With one adjustment of 0.25 on every layer, the first route of full run 2
placed 72% of the wire demand on M2 and M3 and 0.4% of M7's capacity in use,
although M6 and M7 have a quarter of the resistance per micron of M2.
``routing_layers`` in ``flow/tree_common.tcl`` now derates M2 to 0.45, M3 to
0.40, M4 to 0.30 and M5 to M7 to 0.15, and the first ``global_route`` in
``flow/global_route.tcl`` runs with ``-resistance_aware``. The effect was
measured by routing full run 2's tree database (``10_cts.odb``) once more,
to the first route only, on one thread.

.. code-block:: text

   Layer usage, first route     full run 2     same database, new settings
   M2                           43.86%         47.80%
   M3                           37.06%         42.41%
   M4                           19.80%         28.29%
   M5                            6.45%          9.13%
   M6                           13.89%         17.12%
   M7                            0.42%          3.21%
   wire on M5 to M7             13.2%          21.0% of demand
   total wirelength             938,760 um     931,407 um
   overflow                     0              0
   slow setup WNS after route   -347.0 ps      -6.6 ps
   max slew violations          2652           2550

The usage of M2 and M3 rises because their derated capacity falls faster
than their demand (432,734 to 338,113 on M2). On this database the worst
path through the address pins after the first route was ``drain_read`` to
``gen_macro[6]`` ``addr_in[5]``, slack -4.6 ps, slew 115.6 ps at the pin,
and the worst address pin slew was 511 ps, on the old placement.

The new placement was routed the same way from ``9_vt_recover.odb``, before
any clock tree, only to read the layers. Its clock nets are single
unbuffered nets, so its timing is not meaningful. Its worst address pin slew
was 69 ps (mean 53 ps).

.. code-block:: text

   M2 30.34%  M3 23.63%  M4 16.75%  M5 4.80%  M6 33.30%  M7 9.97%  total 18.54%  overflow 0

5 Port buffers
==============

Sign-off of full run 2 reported ``10 ports meet logic with no buffer or pad
between: s_axis_tlast, s_axis_tready, s_axis_tvalid, scan_in[10],
scan_in[11] and 5 more``. Stitching joins every scan port straight to a
flop, so all 16 chains are exposed until later repair happens to buffer
some. ``flow/detail_place.tcl`` now gives each bare port a BUFx2 of its own
after stitching. Inputs use ``insert_buffer`` by name. An output is wired by
hand, so the buffer drives the port alone and the flop keeps its other
loads. Clock ports are skipped. The run added 101 buffers. Afterwards only
``core_clk`` and ``fab_clk`` reach a gate directly, and the early sign-off
run on ``9_vt_recover.odb`` passed placement, constrained, exceptions and
sdc, as it did on full run 2. The early run does not make the port check.

6 Not checked
=============

The tree, the repair route, detailed route and sign-off were not run on this
placement, so routed slack, the slew count and the port check at sign-off
are not known. The first-route comparison changes two settings at once (the
adjustments and ``-resistance_aware``), and the new placement's route had no
tree. The address pin slews on full run 2's own first route were not
measured. The write-data registers of the lane (``lane_write_data``) still
sit as far west as x = 2 um, up to 155 um from their pins.
