.. ==========================================================================
.. clock_tree_structure.rst
.. core_clk tree structure, port branch and root gate
.. ==========================================================================

==================================
Clock tree: structure of core_clk
==================================

1 Tree as built
===============

core_clk enters at the south edge centre. The port net holds two loads,
both placed beside the port: the root gate u_root_gate/u_icg (ICGx5 SLVT),
which drives the datapath branch, and core_clk_always_on_buffer (BUFx12f
SLVT), which drives the always-on branch. In runs a and b below, the m_axis
port registers hang on a third net, core_clk_stream, behind
core_clk_stream_buffer at the east edge. Below these nets the tree builder
builds every level. The runs were made with changed copies of
``flow/cts.tcl`` whose changes are described here. None of them was taken
into the flow, because none met the targets and run b failed badly at
global route (section 5).

Every tree below was built by ``flow/cts.tcl`` from the threshold-swapped
database of the second full run (``9_vt_recover.odb``, 96,297 cells at the
tree) and read before repair from the stage's ``10_cts_*_tree.odb``.

The datapath branch from the port to a col_dft register is ten cells deep
at SS in run b (arrival after each cell, in ps):

.. code-block:: text

   30.05 core_clk (in)
   62.42 u_root_gate/u_icg/GCLK (ICGx5_ASAP7_75t_SL)
   95.85 wire7542/Y (BUFx12f_ASAP7_75t_SL)
  132.42 clkbuf_regs_2_core_clk/Y
  150.95 clkbuf_0_datapath_clock_regs/Y
         ... five more BUFx12f levels, 23 to 35 ps each
  329.76 clkbuf_leaf_236_datapath_clock_regs/Y (BUFx8_ASAP7_75t_SL)
  330.10 u_front/u_col_dft/g_bin[15].term_im[18]$_DFF_P_/CLK

2 Port registers
================

The 84 core_clk registers on m_axis paths are found by timing paths from and
to the stream ports. Before the change, 20 of them sat on the always-on net
64 to 88 um inside the east edge, and the 64 data registers sat behind the
gate u_drain/_2668_ at 216 um. Runs a and b place each register beside its
port, moves the gate beside the data registers, and clocks the 20 ungated
registers and the gate from core_clk_stream. The builder reports the branch
as its own tree:

.. code-block:: text

   Stream port registers: 84, gates 1
   [INFO CTS-0011]  Clock net "core_clk_stream" for macros has 1 sinks.
   [INFO CTS-0011]  Clock net "core_clk_stream_regs" for registers has 20 sinks.

Within the branch the 84 registers now arrive within 3.7 ps of each other
at SS. The branch as a whole still comes 65 to 81 ps after the mean register
arrival, because the whole always-on branch is late (section 3).

3 Causes read from the paths
============================

The arrivals of run a at SS, grouped by module, show that the spread lies
between the branches, not inside the datapath:

.. code-block:: text

   Module              Sinks   First   Median   Last (ps)
   u_front/u_col_dft   3089    328.8   348.1    365.4
   u_front/u_row_dft   2045    329.7   353.1    368.3
   u_wiener            4258    336.1   347.8    374.9
   u_sum_store          274    334.0   342.4    373.5
   u_sequencer         1092    375.7   398.0    419.9
   u_input_fifo          87    384.0   396.6    399.8
   u_drain              596    349.7   419.9    427.4

The tree builder moves the root gate from its place at the port to the
middle of the datapath sinks (141.0, 89.4 um) and buffers the port net up to
it. Once the flow takes the port net buffers out, the port drives 90 um of
bare wire (121 ps of slew at the port in run a), and the always-on buffer
drives 120 um of bare wire to the first buffer of its tree, at the middle of
the always-on sinks:

.. code-block:: text

     67.54 ^ core_clk_always_on_buffer/Y (BUFx12f_ASAP7_75t_SL)
    152.36 ^ clkbuf_0_core_clk_always_on/Y (BUFx12f_ASAP7_75t_SL)
    182.68 ^ clkbuf_1_1_0_core_clk_always_on/Y (BUFx12f_ASAP7_75t_SL)
    199.26 ^ delaybuf_17_core_clk/Y     (three delay buffers, 43 ps)
    245.75 ^ max_length7536/Y (BUFx16f_ASAP7_75t_SL)
    314.59 ^ clkbuf_leaf_20_core_clk_always_on/Y (BUFx8_ASAP7_75t_SL)

From that middle point (120, 104 um) the always-on tree first branches west
to 87 um and then runs back east to the drain at 200 to 280 um, so the drain
and the port branch lie behind three more wire repeaters. Run b puts the
root gate back beside the port after the tree and lets repair_clock_nets
repeat the bare top wires (60 um at most). That kept the gate at the clock
root, as the idle plan needs, but the always-on branch stayed late.

Run c built the tree against the platform's clock wire in place of M5, to
match the wire that the figures read. The builder then balanced to a later
target, and every figure grew, so the change was dropped.

4 Figures after the tree
========================

The table gives, for each run, the insertion range and skew from
``scripts/clock_tree_figures.tcl`` (``CLOCK_ESTIMATE=1``, placement
estimates with the platform's clock wire), the worst offset of a port
register from the mean register arrival from the same arrivals (limit
45 ps), and the worst slew at an input pin of a clock net at TT (limit
60 ps). The first row is the tree of the second full run
(its ``10_cts_tree.odb``), built by the flow's ``flow/cts.tcl``.

.. code-block:: text

   Run     Change                                Corner  Insertion (ps)   Skew   Port offset (over)  Clock slew TT
   full 2  flow as it stands                     SS      330.0 to 427.6   97.6   73.0 (64 of 84)     194.0 ps, 47 pins over
                                                 TT      261.1 to 356.8   95.8   72.6 (64 of 84)
                                                 FF      222.8 to 321.9   99.0   72.7 (64 of 84)
   a       port branch, leaf diameter 30 um      SS      328.8 to 427.4   98.6   65.2 (84 of 84)     -
                                                 TT      260.4 to 347.1   86.7   -
                                                 FF      222.9 to 306.9   84.0   -
   b       a, root gate at the port, top wires   SS      330.1 to 445.0   114.9  81.4 (84 of 84)     67.2 ps, 13 pins over
           repeated                             TT      262.7 to 351.5   88.8   60.1 (84 of 84)
                                                 FF      226.5 to 302.7   76.2   47.0 (84 of 84)
   c       b, built against the platform wire    SS      335.5 to 480.6   145.0  77.5 (84 of 84)     -
                                                 TT      263.4 to 371.3   107.9  57.5 (84 of 84)
                                                 FF      225.4 to 313.1   87.7   45.1 (3 of 84)

In the full run's tree the worst clock slew was at
clkbuf_leaf_19_core_clk_always_on/A, at the end of the long always-on wire.
The port registers there arrived over 49 ps (378.3 to 427.6 ps at SS), and
over 3.7 ps in runs a and b.

Hold repair in the stage inserted 4,090 buffers in run a, 4,654 in run b
and 5,783 in run c. The stage's setup and hold after repair in run b, at
placement estimates:

.. code-block:: text

   After repair
     slow  setup WNS     15.5 ps  hold WNS     11.2 ps
     fast  setup WNS    165.1 ps  hold WNS      7.3 ps
     max slew 0  max cap 0

5 Global routing
================

The tree of run b was taken through the first global route of
``flow/global_route.tcl`` (same layers, pin access and congestion
iterations, 3 threads) without its repair, and the router's parasitics
were written with ``estimate_parasitics -global_routing -spef_file`` and
read by the figures script (``CLOCK_SPEF``). The route had no overflow
(974,481 um). The always-on branch fails badly there:

.. code-block:: text

   Corner  Insertion (ps)   Skew    Port offset (over)   Worst clock slew
   SS      317.1 to 736.8   419.7   359.1 (84 of 84)     285.0 ps at wire7543/A
   TT      242.6 to 601.9   359.3   309.9 (84 of 84)     279.0 ps, 15 pins over 60
   FF      203.4 to 530.1   326.7   282.3 (84 of 84)     276.5 ps

The latest sinks are drain registers (u_drain/buffer_data[2][5] at
736.8 ps at SS). The worst slews are at the inputs of wire7543 (a BUFx4f
LVT repeater that repair_clock_nets added) and
clkbuf_1_0_0_core_clk_always_on_regs. The net ahead of wire7543
(clknet_1_1_0_core_clk_always_on) has its guides on M5 and M6 from 5 to
106 um in y, because the always-on tree sends one branch from the middle of
its sinks back to the south edge. At placement estimates the output of
wire7543 had 28 ps of slew. Why the router's estimate gives about ten times
as much at its input was not found. The full run's global route also
counted 2,652 slew misses before repair, so that estimate is far more
pessimistic than placement here. The same measurement was not made for the full run's tree,
so the global-route figures have no before column. The stage summary at
this point read:

.. code-block:: text

   At global routing
     slow  setup WNS   -764.0 ps  hold WNS   -274.5 ps
     fast  setup WNS   -477.7 ps  hold WNS   -247.6 ps
     max slew 2626  max cap 8

against -347.0, -57.6, -28.5 and -96.5 ps in the second full run's global
route log. The worst setup path at SS runs from u_wiener/merge_re/result[0]
to u_sum_store/gen_macro[7].memory/macro (-758.4 ps), with clock arrivals of
333.7 and 319.0 ps at its ends, so its data path and not the tree sets it.
Hold repair in run b inserted 4,654 buffers, against 4,090 in run a; where
they went was not read.

6 Not checked
=============

No tree of this record was routed in detail or extracted, so none of the
routed targets (insertion 350 ps, skew 80 ps, port skew 45 ps, clock-pin
slew 60 ps at TT) is shown met or missed here. The sign-off ``clocks`` and
``electrical`` checks were not run. The port offset counts the 84
registers that the flow finds by timing paths, against the mean of every
core_clk register pin. The global-route figures of section 5 come from the
router's estimate after the first route, without the repair of
``flow/global_route.tcl``, and the full stage was not run. Run b moves 84
registers up to 88 um from their logic, and its effect on the stream
paths was not read (m_axis_tvalid drives 16 fF at 213 ps of slew at SS).

The designed top level (a placed spine of strong buffers to the centres of
the sink groups, with the builder run on the tap nets only) was not built.
It is the next step read from section 3: the always-on branch needs its own
trunk from the port to its groups, in place of the builder's tree from the
middle of its sinks. Width rules on the clock nets were not tried, because
every routing layer of the seven-layer stack has a width table in which
twice the default width is not an entry. The clock rule stays at double
spacing on M5 to M7.
