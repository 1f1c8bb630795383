.. ==========================================================================
.. integration.rst
.. Stresa-MFNR integration datasheet
.. ==========================================================================

=================================
Stresa-MFNR integration datasheet
=================================

1 Design
========

Stresa-MFNR is delivered as a hard block of 283.23 um by 177.93 um on the
seven-layer ASAP7 stack (M1 to M7). The SoC places one instance in each of
its two ISP pipes. Tiles enter on a 64-bit AXI4-Stream at 800 MHz (fab_clk)
on the west edge, and merged bins leave on a 64-bit AXI4-Stream at 1.1 GHz
(core_clk) on the east edge. The block contains about 99,300 placed cells, 943
of them spare cells, and ten
SRAM macros, eight fakeram_256x128 in a band along the north edge and two
fakeregfile_64x64.

Port behaviour and packet formats are given in the Stresa-MFNR interface
specification, and the design in the Stresa-MFNR burst merge specification.
This datasheet gives what the chip must connect and time. Its figures were
read from the views that ``make handoff`` built from the final database of
the tenth full run, the release 1.3 run, unless a figure names another
run.

2 Ports
=======

Every signal pin sits on the die edge. The table below was written by
``scripts/handoff_pins.py`` from the placed pins of the release run. Positions run
along the edge from the die origin (y on the west and east edges, x on the
south edge), in um.

.. code-block:: text

   Interface      Port            Dir  Width  Clock     Side   Layer  Position
   Tile input     s_axis_tdata    in   64     fab_clk   west   M4     82.476 to 95.340
                  s_axis_tvalid   in   1      fab_clk   west   M4     94.764
                  s_axis_tlast    in   1      fab_clk   west   M4     87.660
                  s_axis_tready   out  1      fab_clk   west   M4     83.052
                  fab_clk         in   1                west   M4     95.532
                  fab_rst_n       in   1      async     west   M4     82.668
   Output stream  m_axis_tdata    out  64     core_clk  east   M4     74.988 to 90.732
                  m_axis_tvalid   out  1      core_clk  east   M4     75.180
                  m_axis_tlast    out  1      core_clk  east   M4     78.636
                  m_axis_tuser    out  16     core_clk  east   M4     75.372 to 78.252
                  m_axis_tready   in   1      core_clk  east   M4     78.444
   Core           core_clk        in   1                south  M5     141.612
                  core_rst_n      in   1      async     south  M5     143.532
   Test           scan_en         in   1      core_clk  south  M5     141.804
                  test_mode       in   1      core_clk  south  M5     143.148
                  scan_in         in   16     by chain  south  M5     2.028 to 4.908
                  scan_out        out  16     by chain  south  M5     139.884 to 143.340

Each scan chain takes the clock of most of its flops, so scan_in and
scan_out bits belong to core_clk or fab_clk chain by chain. The hand-off SDC
gives the clock of every bit. In func mode scan_en and test_mode must be
held at 0. m_axis_tuser bits 15 to 11 are tied to 0 inside the block, so the
Liberty models give them no clock-to-output arc.

3 Clocks
========

The two clocks are asynchronous to each other, and the chip needs no
relation between them. The only data crossing is inside the block. Either
clock may be stopped, without short pulses, while no reset is low, and the
block waits for it. The clocks are listed below.

.. code-block:: text

   Clock     func               shift     Setup uncertainty   Hold uncertainty
   core_clk  909 ps (1.1 GHz)   10 ns     27 ps               8 ps
   fab_clk   1250 ps (800 MHz)  10 ns     38 ps               8 ps

The insertion delay from each clock port to the block's registers is part
of the Liberty models (min_clock_tree_path and max_clock_tree_path on the
clock pins). They are measured on the routed tree with the block's SDC and
derates, and the delay of the sign-off's driving cell into the clock pin is
taken out of them (section 10.2). The values in the func models of the
release 1.3 views are listed below, rise edge, in ps. The
block's own clock tree figures, which count from the clock port with that
driving cell, read 272.2 to 344.2 ps at SS for core_clk.

.. code-block:: text

   Corner   core_clk min   core_clk max   fab_clk min   fab_clk max
   SS       194.4          301.0          112.9         146.4
   TT       150.7          232.6          87.0          113.0
   FF       125.4          197.2          73.1          95.8

The chip's tree must deliver each clock to its port so that the chip's
registers on the block's ports are clocked at the block's mean arrival. The
port budgets of section 5 count from that mean.

4 Resets
========

core_rst_n and fab_rst_n are active low and asynchronous. Each is
synchronised inside the block in its own domain, and no flop has an
asynchronous reset. Each reset port must be held low for at least 40 ns with
both clocks running at their functional frequencies, which is 32 fab_clk and
44 core_clk cycles. With slower clocks the minimum is 32 fab_clk cycles or 44
core_clk cycles, whichever is longer. The two resets may be asserted and
released in any order and with any overlap, so the chip needs no reset
sequencer for the block. Both clocks must run while a reset is low, and
either may be stopped at other times (section 3).

After a core reset the block sends nothing until a region drains, and
s_axis_tready rises within 4 core_clk and then 4 fab_clk cycles of the
release. After a fab reset s_axis_tready rises within 5 fab_clk cycles.

In test_mode each internal reset follows its port directly, so the tester
controls every reset.

5 Port budgets
==============

The budgets below are the part of each cycle that the chip may use outside
the block. Input delays are the chip's share before the pin, and output
delays the chip's share after it. Each counts from the block's mean clock
arrival at its registers. The drivers and loads that the block was signed
off with are a BUFx2_ASAP7_75t_L at every input and 4 fF at every output.

.. code-block:: text

   Mode    Ports                                 Clock     Input max  Output max  Min
   func    s_axis_tdata, tvalid, tlast           fab_clk   625 ps                 0
   func    s_axis_tready                         fab_clk              560 ps      0
   func    m_axis_tready                         core_clk  360 ps                 0
   func    m_axis_tdata, tvalid, tlast, tuser    core_clk             360 ps      0
   func    scan_in, scan_out on core_clk chains  core_clk  364 ps     364 ps      0
   func    scan_in, scan_out on fab_clk chains   fab_clk   500 ps     500 ps      0
   func    scan_en, test_mode                    core_clk  364 ps                 0
   func    core_rst_n                            core_clk  bounded at 909 ps, no hold check
   func    fab_rst_n                             fab_clk   bounded at 1250 ps, no hold check
   shift   every port                            own       4000 ps    4000 ps     0

In shift mode both clocks run at 10 ns, scan_en and test_mode are 1, and the
resets are timed as data on their own clocks.

Every port but the two clocks has a buffer of its own, placed at its pin,
fixed and kept at its size and threshold through every repair. An output
port's transition is therefore that of one short wire, and an input port's
load is one buffer's input pin and a wire of about 2 um. The SDCs limit each
output group's transition as listed below, in both modes and at every
corner, and the sign-off's electrical check judges those limits. The output
stream and tile_ready are held well inside the cells' 320 ps because the
finishing block abuts and takes the edge directly, and the fabric bridge
samples tile_ready at the far end of its route across the ISP. The measured
figures are the worst late transitions of each group with the 4 fF load,
read by the netlist sessions of the model check on the release 1.3
views.

.. code-block:: text

   Ports                                 Driver at the pin     Limit    SS        TT        FF
   m_axis_tdata, tvalid, tlast, tuser    BUFx4_ASAP7_75t_R     80 ps    34.1 ps   21.6 ps   15.4 ps
   s_axis_tready                         BUFx4_ASAP7_75t_R     80 ps    25.6 ps   16.6 ps   11.9 ps
   scan_out                              BUFx2_ASAP7_75t_R     200 ps   37.1 ps   23.3 ps   16.3 ps

The input buffers and the largest pin capacitance of each input group, as
the func models give it, are listed below.

.. code-block:: text

   Ports                                 Buffer at the pin     SS        TT        FF
   s_axis_tdata, tvalid, tlast           BUFx2_ASAP7_75t_R     0.89 fF   0.92 fF   0.96 fF
   m_axis_tready                         BUFx2_ASAP7_75t_R     0.65 fF   0.68 fF   0.72 fF
   scan_in                               BUFx2_ASAP7_75t_R     0.66 fF   0.69 fF   0.73 fF
   scan_en, test_mode                    BUFx4_ASAP7_75t_R     0.64 fF   0.66 fF   0.71 fF
   core_rst_n, fab_rst_n                 BUFx4_ASAP7_75t_R     0.68 fF   0.70 fF   0.75 fF

In release 1.2's first run (the seventh full run) the inputs had no buffer
of their own. core_rst_n met an inverter 39 um inside the edge, and its
port net carried 6.2 fF, which the models' lumped pin capacitance did not
describe (section 10.3).

The reset bounds are given to the chip as the block's SDC gives them, a
``set_max_delay -ignore_clock_latency`` of one period to the block's reset
pin and a ``set_false_path -hold`` from it. The models carry the block's part
of each bound (section 10).

6 Supply connection
===================

With no layer above M7, the chip's grid reaches the block only at its edges.
The block's VDD and VSS pins are the ends of its M7 straps on the north and
south edges and of its M6 straps on the west and east edges. Every strap is
0.544 um wide, and each pin shape is 0.032 um deep at the edge. The pins of
the release run are listed below, with the centre lines of the first and
last strap.

.. code-block:: text

   Net  Layer  Edges          Pins a side  First (um)  Last (um)   Pitch
   VDD  M7     north, south   67           x 4.360     x 278.920   4.16 um
   VSS  M7     north, south   68           x 2.280     x 281.000   4.16 um
   VDD  M6     west, east     36           y 4.725     y 174.825   4.86 um
   VSS  M6     west, east     36           y 2.295     y 172.395   4.86 um

The chip must meet every pin with a strap of its own on the same layer and
of at least the same width, so that each strap end is fed. The block's
static drop was signed off with a feed at each of these points and at no
other. In the release run the worst rail dropped 2.44% (17.1 mV, VSS)
against the 3% limit, so the chip's grid may add at most 0.56% of the
supply up to the block's edge. The grid inside the block is given in the
Stresa-MFNR power grid datasheet.

The block's power at TT, with the workload's activity and extracted
parasitics, is listed below. The macro figures are the specification's
fixed 5 mW for each fakeram_256x128 and 2 mW for each fakeregfile_64x64,
and every figure that rests on them is an estimate.

.. code-block:: text

   Figure                                           Value       Source
   standard cells, workload at full rate            50.36 mW    make power-breakdown (2 to 5 us)
   standard cells, idle with clocks running          2.16 mW    make idle-power (1 to 4 us)
   standard-cell leakage at SS                       1.17 mW    make power-breakdown
   cells and macros, whole workload run             100.78 mW   sign-off power check (138 us)

7 Keep-outs and halos
=====================

The abstract obstructs M1 to M7 over the whole outline, so no chip wire can
cross the block. Signals reach the pins from outside the outline only, on M4
at the west and east edges and on M5 at the south edge. The block's core
sits 1.08 um inside the die edge, and its own macro halos of 2 um lie inside
the core, so the block asks for no halo outside its outline. The chip keeps
its own cells and wires out of the strips in which its straps join the
block's supply pins.

8 Orientation
=============

Two orientations are supported, R0 and MY. Both keep the SRAM band on the
north edge and the cell rows horizontal. MY mirrors the block about its
vertical axis. The tile input (s_axis_*, fab_clk, fab_rst_n) then moves to
the east edge and the output stream (m_axis_*) to the west edge, the south
pins stay on the south edge in reverse order (x becomes 283.23 um - x), and
the M7 supply pins move to 283.23 um - x. The M6 supply pins keep their y.

The pins sit on the kit's tracks (M4 at y = 0.012 + 0.048n um, M5 at
x = 0.012 + 0.048n um). They stay on the chip's tracks with these origins,
in um.

.. code-block:: text

   Orientation   Origin x             Origin y
   R0            multiple of 0.048    multiple of 0.048
   MY            0.042 + 0.048n       multiple of 0.048

MX and R180 would move the clock, reset and scan pins to the north edge.
They are not supported, and no check covers them.

9 Views
=======

``make handoff`` writes every view into ``build/handoff`` from the final
files of ``make signoff`` and does not start the flow. The views are listed
below.

.. code-block:: text

   File                              Use
   stresa_mfnr.gds                   chip GDS merge, DRC and LVS, no shape above M7
   stresa_mfnr.lef                   chip floorplan, placement and routing
   stresa_mfnr.v                     chip netlist and timing, without fill, tap and decap
   stresa_mfnr_physical.v            chip LVS, every cell with its supply pins
   stresa_mfnr_SS.spef, _TT, _FF     flat timing of the chip with the block's netlist
   stresa_mfnr_func_SS.lib, _TT, _FF chip timing in func mode, late arcs (read_liberty -max)
   stresa_mfnr_func_SS_early.lib     chip timing in func mode, early arcs (read_liberty -min),
     _TT_early, _FF_early            one for each late library
   stresa_mfnr_shift_SS.lib, _FF     chip timing in shift mode, late arcs
   stresa_mfnr_shift_SS_early.lib,   chip timing in shift mode, early arcs
     _FF_early
   stresa_mfnr_func.sdc              block constraints in func mode, with the netlist and SPEF
   stresa_mfnr_shift.sdc             block constraints in shift mode, with the netlist and SPEF
   stresa_mfnr_pins.csv              placed signal pins, side, layer and position

The SPEF files come from the sign-off's extraction, with the platform's
extraction rules and the platform's via resistances. ASAP7 has one set of
rules, so the three files are equal. The Liberty models are described in
section 10. The SDC files
are the block's constraints as resolved for the final tree. They start with
``set_units -time ps -capacitance fF``, name internal reference pins and need
the netlist. ``make handoff-sdc-check`` reads each in a fresh OpenSTA session
with the netlist and SPEF and fails on any warning, and ``make
handoff-gds-layers`` fails on any shape on V7, M8, V8 or M9 in the GDS.

The block's views must not be mixed across corners in one session.

10 Timing models
================

10.1 Use
--------

Each mode and corner has a late and an early library of the same cell. The
chip reads both into one scene, the late one with ``read_liberty -max`` and
the early one with ``read_liberty -min``, and times the block's ports through
them alone. The two libraries hold the same pins, pin capacitances, check
arcs and clock tree arcs, and differ in the clock-to-output delays and
output transitions. Their arcs are listed below.

.. code-block:: text

   Arc                        Late library                        Early library
   setup_rising at inputs     worst setup, by the pin transition  the same
   hold_rising at inputs      worst hold, by the pin transition   the same
   rising_edge to outputs     latest delay and transition         earliest delay and transition
   min_clock_tree_path        earliest sink arrival               the same
   max_clock_tree_path        latest sink arrival                 the same

Every arc counts from the edge at the block's clock pin and holds the
block's own 5% derates (10% on the SRAM arcs). The chip must therefore
leave the block's instance out of its own cell derates, for example with
``set_timing_derate -early 1.0 -cell_delay`` and ``set_timing_derate -late
1.0 -cell_delay`` on the instance. The clock-to-output tables run over the
chip's load on the output net, on the load axis of the block's output
driver. The output pins carry no capacitance, because OpenSTA adds an
output pin's capacitance to the load of its own arcs and the tables already
hold the block's side of the net. The input pin capacitance is the block's
whole port net, wire and loads.

The setup and hold tables are indexed by the transition at the data pin
(constrained_pin_transition) on the kit's own constraint axis, 5, 10, 20,
40, 80, 160 and 320 ps, which ends at the max_transition of every ASAP7
cell. Every data input pin carries ``max_transition : 320``, so the chip's
slew check reports a pin that is driven more slowly. The transition that
the chip may give each pin is listed below.

.. code-block:: text

   Pins                                          Transition at the pin
   s_axis_tdata, s_axis_tvalid, s_axis_tlast     at most 320 ps
   m_axis_tready                                 at most 320 ps
   scan_in, scan_en, test_mode                   at most 320 ps
   core_rst_n, fab_rst_n                         at most 320 ps
   core_clk, fab_clk                             the sign-off's, within 20 ps (table below)

Below 5 ps OpenSTA extends the first interval of a table, which changes a
check by less than 2.1 ps from 5 to 10 ps at func SS. The block's own SDC
needs no ``set_max_transition`` on its inputs for this limit. The chip's
flat timing with the netlist checks the port buffers' inputs against the
cells' own 320 ps, and the models carry the limit on their pins.

No table is indexed by the transition at a clock pin. Every arc and the
clock tree arcs were measured with the sign-off's BUFx2_ASAP7_75t_L on each
clock port, which gives the transitions below at the clock pins, in ps, as
read by the netlist sessions of the model check on the eighth full run's
views.

.. code-block:: text

   Corner   core_clk   fab_clk
   SS       106.1      53.4
   TT       71.3       36.8
   FF       52.7       28.2

A slower edge at a clock pin delays the whole tree. An OpenSTA session
with the routed netlist, SPEF and func SDC of the seventh full run at SS,
with an ideal edge set at the clock ports in place of the driving cell,
read the earliest and latest arrival of the rising clock edge at the block's sinks listed below, in ps.

.. code-block:: text

   Edge at the port   core_clk min   core_clk max   fab_clk min   fab_clk max
   5 ps               190.42         288.69         107.82        140.98
   20 ps              192.58         291.85         110.72        144.10
   80 ps              197.48         298.50         116.88        150.84
   160 ps             201.28         302.93         120.93        155.31
   320 ps             205.44         307.20         124.45        159.18

Around the sign-off's transitions the arrivals move by at most 0.11 ps per
ps (fab_clk between 20 and 80 ps). A clock edge within 20 ps of the
sign-off's therefore moves every check and clock-to-output arc by less
than 2.5 ps, inside the 5 ps that the model check allows. The other
corners were not swept.

The setup arc on core_rst_n and fab_rst_n holds the block's part of the
reset bound, which is the path from the pin to the first synchroniser stage
and that stage's setup time, with no clock latency. With the bound of
section 5 applied at the chip, the max-delay path ends on this arc and
reads the slack that the block's sign-off reads. Without the bound the arc
is timed as an ordinary setup check, which is pessimistic by the capture
clock's latency. The reset pins have no hold arc in func mode. In shift
mode each reset is timed as data and also reaches s_axis_tready through
the test bypass, so the shift models carry a combinational arc from each
reset pin to s_axis_tready. That arc is indexed by the transition at the
reset pin and by the load (input_net_transition and
total_output_net_capacitance), on the same two axes as the other tables.

The clock tree arcs give the earliest and the latest arrival of each clock
edge at the block's sinks. OpenSTA reads them in ``report_clock_latency``
and ``report_clock_skew`` with ``-include_internal_latency``, and
OpenROAD's clock tree synthesis can take the latest one as the block's
insertion delay. The check and clock-to-output arcs count from the clock
pin and already hold the tree, so OpenSTA adds the clock tree arcs to no
path.

10.2 How the models are built
-----------------------------

``write_timing_model`` of the installed OpenROAD and OpenSTA (3.1.0) takes
only ``-scene``, ``-library_name`` and ``-cell_name``. Its arcs are not
usable as they stand, for five reasons.

- It sets the SDC's derates aside, so every arc is nominal, the clock tree
  arcs included.
- It writes each setup and hold check as one figure, at the transition
  of the one driver in the constraints.
- It writes one clock-to-output arc per output, from the latest path, with
  no early arc and no option for one.
- It builds each output table from the output driver's own table and
  leaves out the block's load on that net (18.6 fF on m_axis_tlast).
- It turns the reset bound into a setup check against the clock and drops
  the bound.

``make handoff`` therefore takes the cell, the pins, the pin capacitances
and the load axes from the writer, and measures every figure in the routed
netlist with SPEF under the block's constraints, derates included. Every
port is given a delay of 0 from its own clock. Setup and hold are the worst
over the paths from each input, per edge and capture clock, at each point
of the transition axis. At each point the data inputs take an ideal edge of
that transition at the port (``set_input_transition``) and no driver, so
the figures count from the edge at the pin. The arcs from the reset pins to
s_axis_tready in shift mode are measured in the same way at every point of
both axes. The axis and the max_transition are read from the kit's
sequential library of the corner, and the measurement stops if the axis
does not end at the max_transition.

The clock ports are driven by the BUFx2_ASAP7_75t_L of the sign-off. The
clock-to-output delay and transition are measured at every point of the
load axis, earliest and latest, with the SPEF read again at each point. The
clock tree arcs take the earliest and latest arrival of each clock edge at
the block's sinks, as ``report_clock_latency -include_internal_latency``
gives them. The delay of the clock driver into the model's clock pin,
measured with the writer's pin capacitance, is taken out of every figure,
so that the chip's own driver delay is not counted twice. The scripts are
``flow/handoff_model.tcl``, ``flow/handoff_drive.tcl``,
``flow/handoff_measure.tcl`` and ``scripts/handoff_liberty.py``, and the
measured file of each model (``build/handoff/model``) holds every point.

OpenSTA honours the early library for hold. With the late library read for
both sides, hold at the three output groups read 51 to 66 ps better than
the netlist's at func SS, which is the spread between the latest and the
earliest clock-to-output. The min_delay_flag attribute of Liberty was not
tried.

10.3 Model check
----------------

``make model-check`` times the block's ports at every mode and corner in
three OpenSTA sessions. The netlist session reads the routed netlist, its
SPEF and the resolved SDC as they stand, reference pins included, which is
the sign-off's own port timing. The context session reads the same netlist
with each reference pin's arrival given as a plain delay from the port's
clock, the latest for a -max delay and the earliest for a -min delay, as
OpenSTA takes a reference pin. The model session reads the two libraries in
that context. The context and model sessions time three contexts, listed
below. The clock ports keep the sign-off's driver in all of them.

.. code-block:: text

   Context   Data inputs                                 Outputs
   base      the sign-off's BUFx2_ASAP7_75t_L            the sign-off's 4 fF
   driver    BUFx4_ASAP7_75t_R                           geometric mean of the first two load
                                                         points above 4 fF (8.15 fF)
   ramp      ideal edge, geometric mean of the last two  geometric mean of the next two load
             transition points (226.3 ps)                points (16.29 fF)

No table was measured at the driver and ramp contexts. In the driver
context the largest transition at the pins of each input group lies
between 15.0 and 16.8 ps at SS and between 6.7 and 7.7 ps at FF, and the
model session stops if a transition at any data pin falls outside the
axis. There the netlist in the same context is the reference. In the base context the netlist session is the reference,
and the context session must agree with it to 0.5 ps.

The check fails on a missing figure and on a model slack that is more than
5 ps better or 30 ps worse than the reference. It also compares the input
pin capacitance, the transitions at the input pins and the output
transitions, and at the base context the earliest and latest clock arrival
at the block's sinks, which in the model session come from the clock tree
arcs. ``make model-check-fault`` shows it failing on a late clock-to-output
arc made 40 ps faster, in each of the three contexts. The results are kept
in the run record "Model check of the Liberty views".

On the release 1.3 views every one of the 451 figures passed at
every group, mode, corner and context. The range of the model's slack less
the reference over the seven port groups is listed below, in ps, with the
widest output transition difference. The input capacitances agreed to
0.001 fF and the transitions at the input pins to 0.2 ps.

.. code-block:: text

   Mode   Corner   Context   Setup           Hold            Transition
   func   SS       base      -0.2 to 0.0     0.0 to +0.7     -0.3
   func   SS       driver    -0.1 to 0.0     0.0 to +0.5     -0.5
   func   SS       ramp      -0.3 to +0.1    -0.1 to +0.4    -0.6
   func   TT       base      -0.1 to 0.0     0.0 to +0.5     -0.2
   func   TT       driver    -0.1 to 0.0     0.0 to +0.3     -0.4
   func   TT       ramp      -0.4 to +0.2    0.0 to +0.4     -0.5
   func   FF       base      -0.1 to 0.0     0.0 to +0.3     -0.2
   func   FF       driver    -0.1 to 0.0     0.0 to +0.2     -0.3
   func   FF       ramp      -0.3 to +0.2    0.0 to +0.4     -0.5
   shift  SS       base      -0.2 to 0.0     0.0 to +0.7     -0.3
   shift  SS       driver    -0.2 to 0.0     0.0 to +0.5     -0.5
   shift  SS       ramp      0.0 to +0.2     -0.1 to +0.4    -0.6
   shift  FF       base      -0.1 to 0.0     0.0 to +0.3     -0.2
   shift  FF       driver    -0.2 to 0.0     0.0 to +0.2     -0.3
   shift  FF       ramp      0.0 to +0.2     0.0 to +0.4     -0.5

No port group therefore needs flat timing at the chip. The largest
optimism, +0.7 ps on hold at SS, comes from the interpolation of the check
tables at the sign-off's input edges, and lies inside the 5 ps that the
check allows. In the ramp context the release 1.1 libraries, whose checks
were scalar, read tile_input setup 46.2 ps optimistic at func SS. The reset
ports have no hold check in func mode, in the netlist and in the models
alike.

The first views of release 1.2, from the seventh full run, failed on three
figures: the reset ports' input transition read 2.6 ps faster in the models
than in the netlist at func and shift SS and 2.3 ps at func TT, over the
check's 2 ps. core_rst_n then had no buffer at its pin and drove a 6.2 fF
RC net, which a lumped pin capacitance does not describe. With a buffer at
every input pin (section 5) the same figure agrees to 0.2 ps.

11 Caveats
==========

The SRAM views are characterised at the typical corner only. Their arcs
carry a 10% derate at SS and FF, and every timing and power figure that
rests on them is an estimate.

The models' checks follow the transition at each data pin, but no table
follows the transition at a clock pin, and every figure was measured with
the sign-off's driver on the clock ports (section 10.1). The model check
compares at the sign-off's context and at two contexts that no table point
holds, one driver and one ramp with one load each, so the other points of
each table rest on the measurement alone.

The block holds 943 spare cells for metal-only changes (Stresa-MFNR burst
merge specification, section 9.1). Their inputs are tied low and their
outputs left open, so the 82 spare registers have no clock, and a chip's
``check_setup -no_clock`` lists their CLK pins. That is expected and needs
no constraint.

The release 1.3 run passed sign-off with setup +21.2 ps at SS and hold
+6.5 ps at FF. The thinnest hold is on the tile input, from
s_axis_tdata into the input FIFO with the 0 ps minimum input delay, and
between the block's own registers hold is +8.1 ps at FF. A flat chip
timing run should therefore include the block's internal hold paths as
well, and the chip should not drive the tile inputs earlier than the
block's mean fab_clk arrival. Setup at SS leaves 21.2 ps in the Wiener
lane, 1.2 ps above the 20 ps that the flow keeps for a later metal-only
change.

12 Seven-layer stack
====================

The block uses the kit's ASAP7 platform cut at M7, which ``make
flow-platform`` derives with ``scripts/derive_platform.py``. The changes are
listed below. Nothing else in the kit changes, so the kit's DRC and LVS
decks apply to the block's GDS as they stand.

.. code-block:: text

   File                    Change
   technology LEF          layers V7, M8, V8, M9, V9 and Pad removed, with the vias
                           VIA78, VIA89, VIA9Pad and the via rules M8_M7, M9_M8, Pad_M9
   setRC.tcl               V7 and V8 resistances removed
   make_tracks.tcl         M8, M9 and Pad tracks removed
   rcx_patterns.rules      tables of metal 8, 9 and the pad layer removed, layer count
                           7, M7 without coupling to a layer above
   KLayout technology      paths point at the derived copy
   macro Liberty copies    internal power and leakage removed, for the sign-off's
                           fixed macro power figures

V9 and the pad layer stand only on M9, so they go with it. Kept, V9 would
join M7 to the pad layer and shift the numbering of the extraction rules.

13 The 1.2 GHz grade
====================

The 1.2 GHz grade (level ``stresa_mfnr_1200``) has the product's outline,
pins, abstract, grid and supply points, and its core_clk runs at 833 ps in
func mode. The port budgets at that period, the scaled macro power and the
reset minimum of 48 core cycles are derived in section 10 of the
Stresa-MFNR burst merge specification. ``make handoff GRADE=stresa_mfnr_1200``
writes its views into ``build/stresa_mfnr_1200/handoff`` under the
product's file names.

The grade signs off with the product in the fourteenth full run
(runs/fourteenth_full_run.rst), and its views and timing models were built
from that run and passed the model check (runs/model_check_1200.txt). The
drain's output stage has a clock branch of its own, so the m_axis
registers arrive with the other port registers, at most 18.8 ps from
their mean at SS. The grade's figures from that run are listed below.

.. code-block:: text

   Figure                          Grade, fourteenth run
   Power, whole workload at TT     112.06 mW (48.57 mW macros)
   Static IR drop, worst rail      2.62% (18.3 mV)
   m_axis output slack at SS       +113.9 ps
   scan_out slack at SS (func)     +166.6 ps
   Latest core_clk sink at SS      325.8 ps
   core_clk skew SS / TT / FF      59.3 / 50.9 / 47.0 ps
