.. ==========================================================================
.. model_check.rst
.. Liberty views against the routed netlist
.. ==========================================================================

================================
Model check of the Liberty views
================================

1 Run
=====

The views were built and checked in the build of the release views, from
the final database of the fifth full run, with three jobs at a time.

.. code-block:: text

   make -j3 handoff
   make -j3 model-check
   make model-check-fault

``make handoff`` wrote the five models (func at SS, TT and FF, shift at SS
and FF), each as a late and an early library. Each model takes four
sessions at one thread: the writer, the drive delays at the model's pins,
the measurement in the routed netlist (5 to 6 minutes, most of it in the
seven load points) and the Liberty writer. The last ``make -j3 handoff``
re-ran the five measurements and libraries in 10 minutes 40 seconds. In
one run of ``make -j3 model-check`` its 15 sessions took 2 minutes 56
seconds. The last one re-ran the model sessions after the final fix, wrote
``runs/model_check.txt`` and passed. ``make model-check-fault`` passed, that
is, the check failed where it had to. How the models are built and read is
given in the Stresa-MFNR integration datasheet, section 10.

2 Findings
==========

The writer's models were wrong in four ways, which the figures below show
at func SS. The writer sets the derates aside, gives each output one arc
from the latest path, builds that arc without the block's own load on the
output net, and turns the reset bound into a setup check against the
clock. The measured figures are those of the new libraries.

.. code-block:: text

   Figure                                   Writer     Measured late   Measured early
   m_axis_tlast rise delay at 1.44 fF       369.1      448.3           387.2
   m_axis_tlast rise transition at 1.44 fF  14.1       143.1           143.1
   core_rst_n setup, rise                   -98.8      143.8           143.8

m_axis_tlast carries 18.6 fF of the block's own load, which the writer's
table leaves out. The reset figure is now the path from the pin to the
first synchroniser stage and that stage's setup. The bound's slack is
909 ps less this figure, the reference arrival and the port driver.

The context of the old check took the early reference arrival for the
setup of an output and the late one for its hold. OpenSTA takes the latest
arrival of a reference pin for a -max delay and the earliest for a -min
delay, at inputs and outputs alike, and credits no common path against it.
The m_axis_tvalid paths of an OpenSTA session with the netlist, SPEF and
func SDC at SS read as follows, in ps. The reference register's earliest
and latest clock arrivals in that session were 247.76 and 289.94 ps, and
the hold path's report gave ``0.00 clock reconvergence pessimism``.

.. code-block:: text

   Check   Capture at reference   Arrival   Required
   setup   289.94                 537.46    811.94
   hold    247.76                 461.85    255.76

An OpenSTA session set up as the check's netlist session (netlist, SPEF and
func SDC at SS) read a worst setup slack of 79.25 ps, the sign-off's
+79.3 ps. The check's context session, with the reference arrivals given as
plain delays and the block's other constraints kept, agreed with the
netlist session to the hundredth of a ps at every group, mode and corner. Its first
version left out the crossing exceptions that name internal cells, and
then timed a fab_rst_n path into a core synchroniser at -21.41 ps of hold
in shift mode that the sign-off does not time.

In shift mode the resets reach s_axis_tready through the test bypass, so
the writer gives that output two combinational arcs, and core_rst_n has
hold arcs against both clocks. The first build failed on these, since the
measurement kept one check per input and edge. A vertex also kept the
arrivals of the input delays after they were removed, which gave the first
shift models an early arc 38 ps fast at s_axis_tready (tile_ready hold
-37.7 ps at SS). Both were fixed before the run above.

3 Results
=========

The model's slack less the netlist's, over the seven port groups, is
summarised below in ps from ``runs/model_check.txt``. Every group passed.

.. code-block:: text

   Mode   Corner   Setup           Hold            Transition   Capacitance
   func   SS       0.0 to +0.4     -0.1 to 0.0     -1.2         0.000 fF
   func   TT       0.0 to +0.1     -0.1 to 0.0     -0.8         0.000 fF
   func   FF       -0.1 to +0.1    0.0             -0.7         0.000 fF
   shift  SS       0.0 to +0.4     -0.1 to 0.0     -1.2         0.000 fF
   shift  FF       -0.1 to +0.1    0.0             -0.7         0.000 fF

The same commands then ran in the clone of the sixth full run, on the
views that ``make handoff`` built from its final database, the release 1.1
views. ``make -j3 model-check`` took 154 s and passed, and the committed
``runs/model_check.txt`` is the table of that run. Its differences are
summarised below in the same way, and ``make model-check-fault`` failed on
the planted arc alone there too.

.. code-block:: text

   Mode   Corner   Setup           Hold            Transition   Capacitance
   func   SS       0.0 to +0.2     0.0             -1.1         0.000 fF
   func   TT       0.0 to +0.1     0.0             -0.8         0.000 fF
   func   FF       0.0 to +0.1     0.0             -0.6         0.000 fF
   shift  SS       0.0 to +0.2     0.0             -1.1         0.000 fF
   shift  FF       0.0 to +0.1     0.0             -0.6         0.000 fF

The reset ports have no hold check in func mode in any view. Their setup in
func mode is the bound's slack, 456.69 ps at SS in the netlist and through
the models.

The old check's differences at func SS, the writer's func SS library read
for both sides in the new context, and the new libraries are compared
below, model less netlist in ps. The old figures came from another
context, and the writer's library ran with the instance derate at 1.0,
so that its nominal arcs went without derates.

.. code-block:: text

   Group           Check   Old check   Writer, new context   New models
   tile_input      setup   +22.0       +11.6                 0.0
   tile_ready      hold    +61.2       +40.5                 -0.1
   stream_output   hold    +74.7       +25.0                 0.0
   stream_ready    setup   +51.2       +19.4                 0.0
   scan_input      setup   +59.9       +19.0                 0.0
   scan_output     setup   -86.7       +41.1                 +0.4
   scan_output     hold    +93.2       +27.6                 -0.1
   reset           setup   +241.9      +242.3                0.0

With the late library read for both sides, hold at tile_ready,
stream_output and scan_output read +65.6, +51.5 and +56.3 ps at func SS,
which shows that OpenSTA takes the hold figures from the early library.

4 Fault
=======

``make model-check-fault`` makes the late clock-to-output arcs of
s_axis_tready 40 ps faster in a copy of the func SS late library and runs
the model session and the table on it. The table failed on that group
alone, as follows, and a table asked for a run whose sessions are missing
failed with ``FAIL func_TT: no netlist log``.

.. code-block:: text

   func  SS     tile_ready     setup               439.24    439.24    479.25      +40.0  FAIL optimistic
   model check: FAIL, 1 figures

5 Unchecked
===========

Only the release views were checked. The arcs are measured in the same
netlist and SPEF that the check times, so the close agreement is expected.
What the check shows is that the libraries are complete, that the early one
is read for hold, that the context equals the sign-off's and that the
reset bound survives. The outputs were compared at the sign-off's 4 fF and
the inputs with its BUFx2_ASAP7_75t_L drive only. The other load points,
other input transitions and the nominal clock tree arcs were not compared.
No shift model at TT was built. The min_delay_flag attribute of Liberty
was not tried. No chip netlist has read the models, so the derate setting
on the instance was tried only in the check's own context.
