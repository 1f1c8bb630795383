.. ==========================================================================
.. model_check.rst
.. Liberty views against the routed netlist
.. ==========================================================================

================================
Model check of the Liberty views
================================

1 Setup
=======

The func models of run 2 (``stresa_mfnr_func_SS.lib`` and
``stresa_mfnr_func_FF.lib``, written by ``make handoff`` from the final
database of the second full run) were timed against the routed netlist of
the same database with its SPEF, at SS and FF. The run was ``make
model-check`` on the views of that build, once. The shift models and TT were
not checked.

Both views sit as ``u_block`` in one wrapper, with the same context: clocks
ideal at the ports and propagated inside, the specification's uncertainties,
a BUFx2_ASAP7_75t_L at every input and 4 fF at every output, and the port
budgets of the func SDC (625 ps in and 560 ps out on the tile input, 360 ps
both ways on the output stream, 364 or 500 ps on scan). Those budgets count
from the block's reference registers, which the model does not hold, so
they become delays from the port clock, shifted by the early or late
arrival of the reference register as the netlist view measured it.

.. code-block:: text

   model check: core_clk reference arrival 226.7 ps early, 267.8 ps late    (SS)
   model check: fab_clk reference arrival 138.5 ps early, 165.4 ps late     (SS)
   model check: core_clk reference arrival 154.9 ps early, 180.3 ps late    (FF)
   model check: fab_clk reference arrival 89.9 ps early, 105.2 ps late      (FF)

The netlist view applies the block's derates. The model view does not,
since the model's arcs already hold them.

2 Results
=========

The worst slack of each port group is listed below, in ps, as written by
``scripts/model_check.py``.

.. code-block:: text

   Corner  Group          Check  Netlist  Model   Model - netlist
   SS      tile_input     setup    286.1   285.2    -0.9
   SS      tile_input     hold      -2.2    28.0   +30.2
   SS      tile_ready     setup    471.1   466.5    -4.6
   SS      tile_ready     hold      69.3   148.9   +79.6
   SS      stream_output  setup    168.6   164.3    -4.3
   SS      stream_output  hold     128.5   196.9   +68.4
   SS      stream_ready   setup     71.8   128.5   +56.7
   SS      stream_ready   hold     145.0   157.8   +12.8
   SS      scan_input     setup    213.5   273.6   +60.1
   SS      scan_input     hold     -80.4   -21.9   +58.5
   SS      scan_output    setup    219.5   184.6   -34.9
   SS      scan_output    hold      13.8   104.9   +91.1
   SS      reset          setup    606.0   907.0  +301.0
   FF      tile_input     setup    415.4   410.4    -5.0
   FF      tile_input     hold     -12.7     7.0   +19.7
   FF      tile_ready     setup    548.0   543.5    -4.5
   FF      tile_ready     hold      34.5    84.5   +50.0
   FF      stream_output  setup    293.6   294.8    +1.2
   FF      stream_output  hold      95.5   139.1   +43.6
   FF      stream_ready   setup    294.6   327.5   +32.9
   FF      stream_ready   hold      26.1    36.9   +10.8
   FF      scan_input     setup    389.0   419.5   +30.5
   FF      scan_input     hold     -56.9    -4.9   +52.0
   FF      scan_output    setup    308.1   278.0   -30.1
   FF      scan_output    hold     -11.7    44.9   +56.6
   FF      reset          setup    710.1   933.8  +223.7

The reset ports have no hold check in either view.

3 Findings
==========

The models err optimistic on hold at every port group and both corners, by
11 to 91 ps, so a chip that reads hold from the models alone would miss
real violations. At the outputs part of the cause is visible in the views:
each output has a single clock-to-output arc (``rising_edge``), taken from
the late path, so hold at the chip sees the late delay. The input side was
not traced.

On setup the models agree within 5 ps on the tile input, tile ready and
output stream. They are optimistic by 30 to 60 ps on m_axis_tready and
scan_in and pessimistic by 30 to 35 ps on scan_out. The reset bound
(set_max_delay -ignore_clock_latency in the block's SDC) does not survive
into the model, whose setup check on the reset ports is 224 to 301 ps looser.

The integration datasheet therefore asks for hold at the block's ports to
be signed off flat, with the netlist and SPEF, or with at least 91 ps of
margin on the models.

4 Unchecked
===========

The context is not the sign-off's own timing. With plain delays in place of
reference pins it gets no common-path credit between the reference register
and the endpoint, so its netlist figures are lower than the sign-off's. For
example, the sign-off's func hold at SS in run 2 starts at scan_in[11] with
-14.0 ps, against -80.4 ps here. Paths between the two clocks inside the
block run without the block's crossing exceptions in this context (the
timer warns that the clocks have no common period). No port group was
checked for a path that those exceptions would have covered. The shift models, the TT model and the models' output
slew and pin capacitance were not compared.
