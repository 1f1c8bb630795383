.. ==========================================================================
.. clock_trunk.rst
.. Placed trunk for core_clk against the builder's tree
.. ==========================================================================

==================================
Clock tree: placed trunk, not used
==================================

1 Structure tried
=================

The trunk tree keeps the root gate u_root_gate/u_icg (ICGx5 SLVT) and the
always-on buffer (BUFx16f SLVT) beside the core_clk port at the south edge.
The root gate drives one BUFx24 head buffer next to it. Every sink of each
branch is moved to the tap of its group, and each tap is a BUFx16f at the
centre of its sinks. The groups are cut by the sum-store band, as follows:

* datapath: west of the band below it, west of the band beside it, under
  the band up to the middle of its width, under the band east of that, and
  the eight sum-store macro gates at their pins on the north edge
* always-on: west and east of the band's west edge

Each tap is reached through one more BUFx16f, placed so that every register
tap of a branch lies the same rectilinear wire length from the port (the
length of the farthest tap, 210.9 um on the datapath and 176.4 um on the
always-on branch of full run 3). Nearer taps take a detour. The ungated
always-on registers hang on a BUFx8 behind their tap, so they pass a cell
where the gated ones pass their gate. Below the taps the builder ran with
``-clk_nets`` on the 7 tap nets, the 2 ungated nets, the 82 always-on gate
outputs, fab_clk and its gates (108 nets), with the settings of the current
tree. The builder reported, for full run 3:

.. code-block:: text

   Tap datapath_middle         3004 sinks at  142.2   44.3, trunk 210.9 um in 2 stages
   Tap datapath_west_north     2299 sinks at   54.9  125.2, trunk 210.9 um in 2 stages
   Tap datapath_west_south     2506 sinks at   57.7   44.5, trunk 210.9 um in 2 stages
   Tap datapath_east           2344 sinks at  225.0   42.2, trunk 210.9 um in 2 stages
   Tap datapath_store             8 sinks at  211.0  176.5, trunk 244.8 um in 2 stages
   Tap always_on_west           200 sinks at   51.8   87.7, trunk 176.4 um in 2 stages
   Tap always_on_east           183 sinks at  131.0   75.9, trunk 176.4 um in 2 stages
   Clock net "core_clk_datapath_middle_2_net_regs"  Sinks 3004  Leaf buffers 94  Path depth 3 - 4
   Clock net "core_clk_always_on_east_2_net"        Sinks 44    Leaf buffers 0   Path depth 3 - 3

The trunk tree was worse than the current tree on every figure after the
tree and on skew and clock slew at the first global route, so
``flow/cts.tcl`` is unchanged.

2 Figures after the tree
========================

Both trees were built from the threshold-swapped database of full run 3.
The current tree is that run's own ``10_cts_tree.odb``. Figures are from
``scripts/clock_tree_figures.tcl`` at placement estimates (platform clock
wire), late rising arrivals from the core_clk port at 11,869 clock pins. The
port offset is the worst distance of the 84 m_axis registers from the mean
arrival (limit 45 ps), and the slew is the worst at an input pin of a clock
net. The table compares the two trees:

.. code-block:: text

   Corner  Tree      Insertion (ps)   Skew    Port offset (over 45)  Worst clock slew (over 60)
   SS      current   312.1 to 397.9    85.7   27.2 (0)               196.0 ps (23)
           trunk     284.6 to 452.4   167.8   62.8 (20)              217.1 ps (69)
   TT      current   243.0 to 318.3    75.3   26.8 (0)               196.2 ps (13)
           trunk     233.7 to 387.0   153.3   59.9 (20)              219.3 ps (61)
   FF      current   207.4 to 277.9    70.5   27.5 (0)               199.9 ps (12)
           trunk     207.9 to 354.8   146.9   58.4 (20)              227.3 ps (60)

3 Causes read from the paths
============================

In the trunk tree the latest sinks are Wiener registers on the west-north
tap (u_wiener/weight_packed/quotient_carry[25] at 452.4 ps at SS). The
builder's long-wire repair put a BUFx16f (wire7561) on the head buffer's
net, which carries five trunk wires, and each trunk stage of about 105 um
then took 88 to 103 ps at the platform's clock wire:

.. code-block:: text

    40.59 ^ u_root_gate/u_icg/GCLK (ICGx5_ASAP7_75t_SL)
    64.25 ^ core_clk_datapath_head/Y (BUFx24_ASAP7_75t_SL)
   131.77 ^ wire7561/Y (BUFx16f_ASAP7_75t_SL)
   234.70 ^ core_clk_datapath_west_north_1/Y (BUFx16f_ASAP7_75t_SL)
   322.49 ^ core_clk_datapath_west_north_2/Y (BUFx16f_ASAP7_75t_SL)
   447.20 ^ clkbuf_leaf_18_core_clk_datapath_west_north_2_net/Y (BUFx8_ASAP7_75t_SL)

The earliest sinks are sequencer registers behind small gates
(u_sequencer/regions/frame_count[1][57] at 284.6 ps). With ``-clk_nets``
the builder builds each gated net on its own and no longer balances a gate
against its siblings, so the small sequencer gates and the drain gates of
up to 140 registers land 123 ps apart (sequencer 284.6 to 366.0 ps, drain
292.9 to 407.9 ps at SS). In the current tree the builder balances them,
and the always-on branch spans 312.1 to 397.9 ps with the datapath inside
it (327.6 to 379.3 ps).

The equal-length trunk costs the nearer datapath taps a detour of up to
166 um, so every datapath tap arrives as late as the farthest one. At the
global route the wires get their layer resistance (M5 to M7, about a third
of the platform's clock wire), which shortens the trunk stages. It does not
remove the spread between the gated always-on groups, which comes from the
missing balance.

4 Figures at the first global route
===================================

Both trees of full run 3 (after the stage's repair) were taken through the
first route of ``flow/global_route.tcl`` (same layers, adjustments, pin
access, 50 congestion iterations, resistance-aware, 2 and 3 threads)
without its repair. The router's parasitics were written by
``estimate_parasitics -global_routing`` and read by the figures script
(``CLOCK_SPEF``). In both routes the router disabled the clock rule on two
leaf nets to remove overflow (GRT-0273), and ended at 842,337 um (current)
and 839,496 um (trunk). The table compares the two trees:

.. code-block:: text

   Corner  Tree      Insertion (ps)   Skew   Port offset (over 45)  Worst clock slew (over 60)
   SS      current   286.0 to 349.6   63.6   5.4 (0)                125.0 ps (6)
           trunk     234.4 to 330.4   96.0   15.0 (0)               102.6 ps (32)
   TT      current   217.0 to 265.8   48.8   5.3 (0)                86.8 ps (4)
           trunk     183.4 to 266.9   83.5   10.6 (0)               96.4 ps (27)
   FF      current   178.8 to 221.1   42.3   5.4 (0)                67.6 ps (3)
           trunk     156.7 to 233.8   77.2   10.0 (0)               95.9 ps (24)

The current tree meets the insertion, skew and port targets at every
corner, by 0.4 ps of insertion at SS. Its latest and earliest sinks are
both sequencer groups (last_frame at 349.6 ps, frame_count at 286.0 ps at
SS), and its worst clock slew is at the root gate's input, at the end of
the bare wire from the port to the gate, which the builder moves to the
middle of the datapath sinks.

With the layer resistance the trunk's insertion falls below the current
tree's, but its skew stays over the limit at SS and TT. The latest sinks
are again Wiener registers (u_wiener/total_im_pipe[1][105] at 330.4 ps)
and the earliest again the small sequencer gates (frame_count at
234.4 ps). Its worst slew is at the input of a drain gate (u_drain/_2666_).
The stage summaries read:

.. code-block:: text

   Tree     At global routing
   current    slow  setup WNS    -29.4 ps  hold WNS     14.2 ps
              fast  setup WNS    153.7 ps  hold WNS      1.5 ps
              max slew 1755  max cap 0
   trunk      slow  setup WNS     11.2 ps  hold WNS     19.6 ps
              fast  setup WNS    154.4 ps  hold WNS     -7.4 ps
              max slew 1657  max cap 1

5 Repair in the stage
=====================

The stage's own summary after repair, at placement estimates, and the hold
buffers inserted by its repair are listed below:

.. code-block:: text

   Tree     Hold buffers  Setup SS   Hold SS   Setup FF   Hold FF
   current  2,889         +19.9 ps   +22.8 ps  +154.2 ps  +7.3 ps
   trunk    3,963         +19.5 ps   +26.8 ps  +153.9 ps  +7.7 ps

6 Earlier builds
================

Two builds on the threshold-swapped database of full run 2 led to the
structure above. With the root gate driving the trunk wires directly and
every tap 220.5 um from the port, SS gave 316.7 to 414.8 ps (skew 98.2 ps,
port offset 26.1 ps) against 330.0 to 427.6 ps (97.6 ps, 73.0 ps) for the
tree of that run. Splitting each trunk into four stages of about 55 um took
the worst trunk slew down at the far taps but added stages. The datapath
came later (374.9 to 450.9 ps) and the skew rose to 152.1 ps.

7 Not checked
=============

Neither tree was routed in detail or extracted. The sign-off ``clocks`` and ``electrical`` checks were not run.
The port offset counts the 84 m_axis registers found from timing paths,
against the mean of every core_clk clock pin. Balancing the gated always-on
groups by hand below a trunk was not tried. The current tree's one miss at
the global route, the root gate's input slew, is a separate fix: a
repeater on the port wire, or the gate kept at the port with the builder
started from its output.
