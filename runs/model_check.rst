.. ==========================================================================
.. model_check.rst
.. Liberty views against the routed netlist
.. ==========================================================================

================================
Model check of the Liberty views
================================

1 Setup
=======

The func models of the release run (``stresa_mfnr_func_SS.lib`` and
``stresa_mfnr_func_FF.lib``, written by ``make handoff`` from the final
database of the fifth full run) were timed against the routed netlist of
the same database with its SPEF, at SS and FF. The run was ``make
model-check`` on the views of that build. The fourth full run's views,
from a final database equal to the fifth's byte for byte, gave the same
table. The shift models and TT were not checked. The same check on the
second run's views is summarised in section 3.

Both views sit as ``u_block`` in one wrapper, with the same context: clocks
ideal at the ports and propagated inside, the specification's uncertainties,
a BUFx2_ASAP7_75t_L at every input and 4 fF at every output, and the port
budgets of the func SDC (625 ps in and 560 ps out on the tile input, 360 ps
both ways on the output stream, 364 or 500 ps on scan). Those budgets count
from the block's reference registers, which the model does not hold, so
they become delays from the port clock, shifted by the early or late
arrival of the reference register as the netlist view measured it.

.. code-block:: text

   model check: core_clk reference arrival 208.2 ps early, 246.5 ps late    (SS)
   model check: fab_clk reference arrival 124.3 ps early, 149.6 ps late     (SS)
   model check: core_clk reference arrival 138.8 ps early, 161.7 ps late    (FF)
   model check: fab_clk reference arrival 81.4 ps early, 95.7 ps late       (FF)

The netlist view applies the block's derates. The model view does not,
since the model's arcs already hold them.

2 Results
=========

The worst slack of each port group is listed below, in ps, as written by
``scripts/model_check.py``.

.. code-block:: text

   Corner  Group          Check  Netlist  Model   Model - netlist
   SS      tile_input     setup    261.0   283.0   +22.0
   SS      tile_input     hold      27.3    32.7    +5.4
   SS      tile_ready     setup    424.2   428.8    +4.6
   SS      tile_ready     hold     105.4   166.6   +61.2
   SS      stream_output  setup    228.2   227.2    -1.0
   SS      stream_output  hold      60.3   135.0   +74.7
   SS      stream_ready   setup    129.6   180.8   +51.2
   SS      stream_ready   hold      45.5    40.6    -4.9
   SS      scan_input     setup    270.2   330.1   +59.9
   SS      scan_input     hold      21.3    -0.2   -21.5
   SS      scan_output    setup    255.7   169.0   -86.7
   SS      scan_output    hold      55.2   148.4   +93.2
   SS      reset          setup    500.7   742.6  +241.9
   FF      tile_input     setup    405.6   417.9   +12.3
   FF      tile_input     hold       6.9     9.6    +2.7
   FF      tile_ready     setup    520.9   523.7    +2.8
   FF      tile_ready     hold      54.9    91.6   +36.7
   FF      stream_output  setup    363.0   364.8    +1.8
   FF      stream_output  hold      31.8    71.8   +40.0
   FF      stream_ready   setup    294.4   322.1   +27.7
   FF      stream_ready   hold      18.8    19.2    +0.4
   FF      scan_input     setup    363.0   399.3   +36.3
   FF      scan_input     hold       0.2    -3.2    -3.4
   FF      scan_output    setup    392.0   317.8   -74.2
   FF      scan_output    hold      14.4    73.4   +59.0
   FF      reset          setup    670.9   832.8  +161.9

The reset ports have no hold check in either view.

3 Findings
==========

The models err optimistic on hold at every output group, by 37 to 93 ps
(tile_ready, stream_output and scan_output), so a chip that reads output
hold from the models alone would miss real violations. Each output has a
single clock-to-output arc (``rising_edge``), taken from the late path, so
hold at the chip sees the late delay. At the inputs the models agree within
6 ps on the tile input and the output stream's ready, and are 3 to 22 ps
pessimistic on scan_in.

On setup the models agree within 5 ps on tile ready and the output stream,
and are optimistic by 12 to 22 ps on the tile input, 28 to 51 ps on
m_axis_tready and 36 to 60 ps on scan_in, and pessimistic by 74 to 87 ps on
scan_out. The reset bound (set_max_delay -ignore_clock_latency in the
block's SDC) does not survive into the model, whose setup check on the reset
ports is 162 to 242 ps looser.

The second run's views, checked the same way, were optimistic on hold at
every group, inputs included (by 11 to 91 ps). The input groups now agree
within 22 ps. The cause of that change was not traced.

The integration datasheet therefore asks for hold at the block's outputs,
and setup at m_axis_tready and scan_in, to be signed off flat with the
netlist and SPEF, or with at least 93 ps of hold margin and 60 ps of setup
margin on the models.

4 Unchecked
===========

The context is not the sign-off's own timing. With plain delays in place of
reference pins it gets no common-path credit between the reference register
and the endpoint, so its netlist figures are lower than the sign-off's. Paths between the two clocks inside the
block run without the block's crossing exceptions in this context (the
timer warns that the clocks have no common period). No port group was
checked for a path that those exceptions would have covered. The shift
models, the TT model and the models' output slew and pin capacitance were
not compared.
