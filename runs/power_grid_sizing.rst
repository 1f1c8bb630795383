.. ==========================================================================
.. power_grid_sizing.rst
.. Power grid sized for the static IR limit
.. ==========================================================================

========================================
Power grid sized for the static IR limit
========================================

The second run's sign-off ``ir`` check read 3.07% on VDD and 3.17% on VSS
against a limit of 3% per rail, with the worst point at (105.5, 65.6) um
beside the always-on clock branch. Full run 1 had read 3.01% and 3.10%. The
core M5 straps are now 0.504 um wide and the M7 straps stand at 4.16 um
pitch, which brings the drop on the placed database with its clock tree to
2.39% and 2.51%, and on the routed database to 2.45% and 2.55%, by an
evaluation that repeats the check's steps.

1 Cause
=======

The check's own lines in the second run are:

.. code-block:: text

   Net              : VDD                   Net              : VSS
   Total power      : 1.09e-01 W            Total power      : 1.09e-01 W
   Worstcase IR drop: 2.15e-02 V            Worstcase IR drop: 2.22e-02 V
   Percentage drop  : 3.07 %                Percentage drop  : 3.17 %
   Maximum current  : 2.67e-03 A            Maximum current  : 2.33e-03 A

Each rail carries 156 mA. The ten macros draw 44.3 mW of the 109 mW at the
5 mW and 2 mW that power.macro_mw adds to each, and the logic draws 65 mW.
The hot spot is not a local peak of current. The logic within 10 um of it
draws 0.21 mA and within 25 um 5.6 mA (2.3 uA/um2), about the density of
the rest of the logic, and the drop map of the second run is a plateau of
16 to 21.5 mV over x = 60 to 140 um and y = 20 to 100 um. The drop is the
spread of the whole rail's current over the grid.

The segment currents in ``ir/VDD.current.csv`` show where it flows. Across
y = 5 um, 33.8 mA rises from the south edge on M7 and 3.0 mA on M5. Across
y = 170 um, 39.5 mA on M7 and 10.6 mA on M5 come down from the north edge,
but the macro band takes nearly all of it, and only 2.3 mA is left on M7
at y = 110 um. The logic under the band is therefore fed from the south
edge on M7 and from the west and east edges on M6, and at y = 60 um the
vertical current has fallen to 2.0 mA. The hot spot lies on that line,
65 um from the south feed and 105 um from the west one.

The split between layers was measured on the evaluation of section 2, by
halving the resistance of one layer at a time on the unchanged grid (VDD,
3.03% with none halved):

.. code-block:: text

   Layer halved        M7      M6      M5      M1 and M2   V1 to V6
   Worst drop          2.15%   2.58%   2.87%   2.88%       2.88%
   Change (points)     -0.88   -0.45   -0.16   -0.15       -0.15

M7 carries most of the drop and M6 about half as much. A resistance
estimate from the layer resistances that the check sets (ohms per square:
M1 1.268, M2 0.832, M5 0.463, M6 0.380, M7 0.401) agrees. Per rail, the
straps give sheet resistances of 3.54 ohm/sq on M7, 3.39 on M6, 20.8 on the
0.12 um M5 straps, and 25.0 and 38.0 on the M2 and M1 followpins, so M5
carries about a sixth of the north-south current beside M7. The local part
is small by the same estimate: the followpin between two M5 straps and the
M5 strap between two M6 straps each add about 0.2 mV.

2 Evaluation
============

The evaluation repeats the check's own steps on the placed database with
its clock tree (``10_cts.odb`` of the second run), in about 90 s for a grid.
The supply wires and pins are removed, ``flow/pdn.tcl`` or a variant builds
the grid through the ORFS run target (``global_connect``, ``pdngen``, the
pin trim and ``check_power_grid``), and each rail is solved by
``analyze_power_grid`` with one thread. As in the check, the layer
resistances are set to the values above, every instance gets its power
from the second run's ``power/instances.tsv`` (TT corner, the workload's
activity), the supply pins become wires, and the feed points are squares
of the strap width at each M7 strap end on the north and south edges and
each M6 strap end on the west and east edges. On the unchanged grid the
feed points equal the check's 188 exactly. The evaluation scripts are
run-time files, not part of the flow.

The placed database lacks the hold and ECO cells of the routed one, so
101,246 instances carry 107.3 mW, 98% of the check's power. On the
unchanged grid the evaluation reads 3.03% and 3.16% against the check's
3.07% and 3.17%, and its worst VSS point is the same clock buffer
(``clkbuf_1_1_0_core_clk_always_on_regs``).

The committed grid was also evaluated on a copy of the second run's routed
``final.odb``, with its supply wires removed and the grid built again by
the stage, so that every instance of the check carries its power (109.4
mW). The new straps overlap the routed signal wires there, which the solver
does not see, so this figure is an estimate of the drop after a new route.
On the routed database with its own grid the evaluation reads exactly the
check's 3.07% and 3.17%.

3 Grids tried
=============

M6 and M7 straps are at the widest width that the LEF width table allows
(0.544 um), so more metal on them means a smaller pitch. M5 allows up to
0.984 um. The shares below are from ``scripts/grid_share.py``, and the M5
share by the same count on M5. The drop figures are from the evaluation,
except the first row. The last two rows are on the routed database, the
others on the placed one.

.. code-block:: text

   Grid                                     VDD      VSS      M5      M6      M7
   second run, sign-off ir (routed)         3.07%    3.17%    -       29.7%   29.3%
   unchanged grid                           3.03%    3.16%    10.0%   29.7%   29.3%
   A  M5 0.312 um, M7 at 4.16 um            2.58%    2.69%    16.6%   29.7%   33.8%
   B  A, and M6 at 4.32 um                  2.57%    2.49%    16.6%   33.2%   33.8%
   C  M5 0.504 um, M7 at 4.16 um            2.39%    2.51%    23.0%   29.7%   33.8%
   second run's routed database, own grid   3.07%    3.17%    10.0%   29.7%   29.3%
   C on the second run's routed database    2.45%    2.55%    23.0%   29.7%   33.8%
   D  C, M2 to M5 stacks of 3 columns       2.42%    2.57%    23.0%   29.7%   33.8%

Grid C is committed. In millivolts its worst drop on the placed database
is 16.7 on VDD (from 21.2) and 17.5 on VSS (from 22.1), and on the routed
one 17.2 on VDD (from 21.5) and 17.9 on VSS (from 22.2). Denser M6 (grid
B) gave 0.01 points on VDD and 0.20 on VSS for 3.5 points of M6 tracks,
the least gain for its cost, and was left out. M5 is the cheapest layer to spend, because the
first run's routing used 6.5% of its capacity, and widening its straps also
puts more cuts into each M2 to M5 stack.

The worst drop by region, on the unchanged grid and on grid C, shows that
the margin holds wherever the logic is, not only at the hot spot:

.. code-block:: text

   Region                              VDD before   VDD after   VSS before   VSS after
   logic under the band (x > 92 um)    21.2 mV      16.7 mV     22.1 mV      17.5 mV
   logic west of the band              20.9 mV      16.7 mV     21.0 mV      17.5 mV
   south rows (y < 40 um)              19.3 mV      14.6 mV     19.8 mV      15.0 mV
   macro band                          17.2 mV      15.1 mV     18.8 mV      16.1 mV

4 Track cost and checks
=======================

Grid C takes 763 more M5 tracks (584 to 1,347 of 5,855) and 198 more M7
tracks (1,287 to 1,485 of 4,392). M6 is unchanged. The stage was run on a
copy of the second run's ``3_taps.odb``. Its checks and the share check on
the resulting ``4_pdn.odb`` read:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   M6: 816 of 2747 tracks, 29.7%, limit 35%: PASS
   M7: 1485 of 4392 tracks, 33.8%, limit 35%: PASS
   GRID SHARE PASS

The V6 arrays are still 7 by 2 cuts at 0.34 by 0.08 um pitch (48 nm between
cuts). Each M2 to M5 stack held 14, 9 and 8 cuts on V2, V3 and V4
(3, 2 and 2 before), which section 5 limits to three columns, and each core M5 to M6 crossing 64 cuts (16 before).
The M7 pitch moves the M7 feed points, so power.sources was regenerated by
``scripts/power_sources.py`` from this ``4_pdn.odb`` (414 points, 376
before), and the steps of ``make power-sources-check`` find no difference.
The doubled-M7 fault database made from it reads 67.5% and fails the share
check, as it must.

5 Via stacks and routing
========================

The first global route of the next full run on grid C ran 49 extra
iterations without clearing its overflow, and was stopped. Its resource
table showed the cause: M3 had 1,532,512 tracks before derating against
1,796,872 in the second run, because the M2 to M5 stacks under the wide M5
straps had grown from 3 to 14 cuts, and their M3 and M4 pads with them.
The pad area read from the grids is listed below.

.. code-block:: text

   Grid                     M3 via pads    M4 via pads
   second run               128.4 um2      147.5 um2
   C                        703.1 um2      566.1 um2
   D (-max_columns 3)       171.7 um2      212.2 um2

Grid D limits the M2 to M5 connection to three columns of cuts. Its drop on
the placed evaluation is 2.42% and 2.57% (row D above), 0.03 and 0.06
points over grid C, so the flow takes grid D.

6 Not checked
=============

The sign-off ``ir`` check was not run again, because no database was placed
and routed on this grid. The routed-database figures keep the old signal
routing under the new straps. The routing cost of the 198 M7 and 763 M5
tracks, the timing of the clock tree on the denser M5 and M7, and the
sign-off DRC deck on the new via arrays were not checked. The evaluation
on the placed database carries 98% of the check's power, and the hot spot
may move when the clock tree is rebuilt.
