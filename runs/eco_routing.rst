.. ==========================================================================
.. eco_routing.rst
.. Routed ECO that keeps every unchanged wire
.. ==========================================================================

==========================================
Routed ECO that keeps every unchanged wire
==========================================

1 Run
=====

flow/eco.tcl ran on 12_detail_route.odb and 12_detail_route.spef of the
fifth full run, followed by ``make flow-final``, first with 8 threads and
then, after the patch fix of section 4.2, as ``make flow-eco`` with the
config's 12 threads. The ECO changed the same cells as in the fifth run,
with two more port-register clock moves and one more hold buffer. Only the
nets on new or resized cells, the clock nets that a port register left or
joined, and the free neighbours of section 2.3 were routed again. Every
other routed net was held for the route and kept its wire exactly. The
release ECO destroyed all 99,080 signal wires and routed the block again.

2 DRT-1231
==========

2.1 Reproduction
----------------

A scratch copy of the ECO destroyed only the wires of the 186 nets on the
95 new cells and the moved clock pin, and left every other net routed. It
did not stop on DRT-1231. The router rebuilt pin access for every cell,
ran the whole block in each of its first two iterations (8 minutes each)
and finished clean in the fourth.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 239.
   [INFO DRT-0267] cpu time = 01:02:12, elapsed time = 00:08:13, memory = 18669.14 (MB), peak = 18984.60 (MB)
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:06:56, elapsed time = 00:17:10, memory = 18897.14 (MB), peak = 19362.06 (MB)

scripts/eco_wires.py found two nets that the router had moved although
none of their cells changed (u_drain/net7038 and
u_sequencer/decoder/input_beat[13]). Both have M1 or M2 wiring within
0.1 um of a new cell.

2.2 Cause at the pin
--------------------

The preferred access points of the cells beside the new ones were read
from 12_detail_route.odb and from the scratch route's database. Of 727
unchanged cells in the rows of the new cells, within 1 um of them, one
had its access points moved. The slew buffer wire11078 (BUFx12f) was
legalised against u_wiener/_09293_ (INVx1, MX), and the router chose a new
access pattern for that inverter. Its output net kept its wire, whose via
still lands on the old access point.

.. code-block:: text

   Pin, master frame (nm)   12_detail_route.odb   after the new cell   V1 via of the kept wire
   _09293_/A                (27, 45)              (27, 81)             (27, 153)
   _09293_/Y                (135, 45)             (135, 81)            (135, 45), the old point

A detailed-route worker takes up the pin of a routed net from that net's
own via on the pin, and then admits only those of the pin's access points
that lie inside the worker's box. When the pin's access has moved away
from the kept via, and the worker's box holds the via but none of the new
points, the worker stops on DRT-1231 ("Pin ... does not have access
point"). This needs a kept wire on a pin whose access changed, and a
worker that takes up that net. Both earlier failures came in the first
iteration, with hundreds of violations open around the new cells. The
scan enable pins named in "Hold in both modes and the routed hold ECO",
section 3, could not be read, so the mechanism is shown on the inverter
above and not on those pins.

2.3 Fix
-------

The pin of a net that is not routed again is never a terminal of a worker.
Before the route every routed net that is not routed again is made
special, with a copy of its wire as special wiring, and its wire and
guides are set aside. The router reads the copy as fixed shapes, so pin
access changes at a held pin cannot reach it. After the route the copy is
removed and the original wire is attached again. A net whose M1 or M2
wiring lies on a new or resized cell, or within 0.1 um of it, is left
free. With those held too, the route ended with five M2 violations, four
of them against the held wire of u_sequencer/decoder/input_beat[13].

Three tool behaviours were met on the way. A special net's guides stop the
router (DRT-0218), so they are set aside with the wire. Writing back the
stored access points of held pins stopped the router on signal 11 in
dbITerm::setAccessPoint, so the held pins lose their stored access points,
which no held net needs. The router also deletes the wire of a special
net when it writes back, which the first complete run showed as 98,740
nets without wires, so the wire is detached rather than left on the net.
Incremental global routing deletes the wire of every net whose pins were
touched. A clock net that a port register joined and then left again
therefore keeps its wire aside over the global route.

3 Port registers
================

The search now takes the registers that the sign-off counts in the func
mode: the capture register of every timed path from a data input port
that no set_max_delay bounds, and every register in the fan-in of an
output port with an output delay. test_mode and scan_en are held at 0 for
the search. On 12_detail_route.odb it named 1,185 cells, the same 1,185
that the sign-off's func SS audit lists, 17 of them clock gates. The
counts per clock follow.

.. code-block:: text

   Clock      Release ECO   This ECO   Sign-off (func)
   core_clk   81            114        114
   fab_clk    338           1054       1054

Each clock's mean is now taken over all its registers, as the sign-off
takes it. Against that mean two core_clk port registers were more than
30 ps late, and their clocks moved up one and two buffers.

.. code-block:: text

   Port register u_sequencer/regions/frame_count\[0\]\[5\]$_SDFF_PN0_: 325.3 ps against a core_clk mean of 289.7 ps, clock moved to clknet_0_u_sequencer\/regions\/_2708_
   Port register u_sequencer/regions/frame_count\[0\]\[61\]$_SDFF_PN0_: 338.0 ps against a core_clk mean of 289.7 ps, clock moved to clknet_0_u_sequencer\/regions\/_2716_
   Port register u_sequencer/regions/frame_count\[0\]\[61\]$_SDFF_PN0_: 323.0 ps against a core_clk mean of 289.7 ps, clock moved to u_sequencer/regions/_2716_

4 Results
=========

4.1 First run, paths held
-------------------------

The first complete run held each net's wire paths. The router finished
clean, and ``make eco-wires`` passed.

.. code-block:: text

   Hold ECO: 96 new or resized cells, 190 nets to route
   Held nets: 98740, free neighbours: 246
   [INFO DRT-0199]   Number of violations = 93.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:14:36, elapsed time = 00:02:07, memory = 13112.93 (MB), peak = 13404.11 (MB)

The sign-off's slack, clocks and electrical groups passed on its final
database (section 4.3). Its routing group did not. It found four
end-of-line markers on M6 between a new slew-repair net and a held net,
all at one point, where the router had reported none.

.. code-block:: text

   FAIL  routing      6 of 8 items passed, 912 s
   Lef58EolKeepOut/M6: net11077 and u_front/u_col_dft/_03100_ at 200.657 42.944 um
   Lef58EolKeepOut/M6: net11077 and u_front/u_col_dft/_03100_ at 200.657 42.960 um
   Lef58EolKeepOut/M6: net11077 and u_front/u_col_dft/_03100_ at 200.657 42.976 um
   Lef58SpacingEndOfLine/M6: net11077 and u_front/u_col_dft/_03100_ at 200.657 42.960 um

The held net's wire carries a router patch on M6 from (200.604, 42.944)
to (200.638, 42.976) um, beside the markers. The path iterator that built
the special copy passes over the wire's RECT entries, so the router never
saw the patch. In 12_detail_route.odb 71,173 nets carry 224,822 such
patches, each written right after a point of its path.

4.2 Second run, patches held
----------------------------

flow/eco.tcl now decodes each wire's patches (the decoder gives the point
and the layer, the wire's own data the four offsets) and holds them with
the paths. A patch on M1 or M2 near a new cell makes its net a free
neighbour too. scripts/eco_wires.py now compares every entry of each
wire, patches included, where it compared paths before. The second run
read as follows.

.. code-block:: text

   Hold ECO: 96 new or resized cells, 190 nets to route
   Held nets: 98738, free neighbours: 248
   [INFO DRT-0199]   Number of violations = 92.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:17:45, elapsed time = 00:01:50, memory = 13607.55 (MB), peak = 14043.64 (MB)
   [INFO ANT-0002] Found 0 net violations.

   eco wires: 96 new or changed cells, 99248 signal nets
   eco wires: 190 nets on new or changed cells (0.19%)
   eco wires: 30 neighbours beside them routed again
   PASS every unchanged net keeps its wires

The stage took 7 min 2 s at 12 threads. Of the 248 free neighbours, 30
have other wire data after the route: the two signal nets of the first
run and 28 clock nets whose leaf wiring reaches pins beside new cells.
The comparison of paths alone had listed only the two signal nets, so the
28 clock nets differ at least in their patches or in the order of their
entries. No held net differs. The layout groups on its final database then
passed.

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  routing      7 of 7 items passed, 614 s
   PASS  drc          3 of 3 items passed, 1209 s

``make eco-wires-fault`` adds a 0.2 um stub to the wire of _00_ in a copy
of the ECO database, and the check then fails on that net alone.

4.3 Before and after
--------------------

The table below sets the release run's ECO against this one. The timing
figures are the sign-off's slack, clocks and electrical groups on the first
run's final database, and the routing figures are from the second run.
The second run changed only the routing of the nets listed above, and its
timing is the sixth full run's.

.. code-block:: text

   Figure                              Release 1.0 ECO        This ECO
   nets routed again                   99,080                 190 (0.19%), and 30 free neighbours
   held nets with other wires          every wire rerouted    0
   router violations after the ECO     0                      0
   detailed routing                    36 min 20 s            1 min 50 s
   ECO stage                           41 min                 7 min 2 s
   peak memory (12 threads)            20.4 GB                14.0 GB
   port registers, core_clk            81                     114
   port registers, fab_clk             338                    1054
   port-register clock moves           1                      3
   new or resized cells                95                     96
   setup WNS, func SS                  +79.3 ps               +77.5 ps
   hold WNS, func FF                   +6.7 ps                +7.1 ps
   hold WNS, func SS                   +16.6 ps               +15.8 ps
   port skew core_clk, SS / TT / FF    34.6 / 26.3 / 22.2 ps  24.8 / 17.4 / 15.1 ps
   port skew fab_clk, SS / TT / FF     7.8 / 7.6 / 7.8 ps     8.0 / 7.8 / 8.0 ps

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 435 s
   PASS  slack        36 of 36 items passed, 436 s
   PASS  clocks       16 of 16 items passed, 619 s
   figures: period_ns=0.909 setup_slack_ns=0.077459 hold_slack_ns=0.007083

The limits are 45.45 ps for core_clk and 62.5 ps for fab_clk. The worst
core_clk port register at SS is now u_drain/m_axis_tuser[0] (24.8 ps),
since both frame_count registers moved up.

5 Not checked
=============

DRT-1231 did not occur in any run of this ECO, so the fix is shown by the
mechanism in section 2.2 and by the absence of the error, not by a run
that failed before and passes after. The scan enable pins of the earlier
failures were not read, because the databases of those runs are not in
this build. The ECO has only been run on the fifth run's database, with
96 changed cells. An ECO of the size of full run 2 (484 cells) was not
run, and the 0.1 um reach of the free-neighbour rule is set from this
ECO's five violations alone. The free neighbours include clock leaf nets,
which the route may move, so a larger ECO can shift clock arrivals a
little. The sign-off's clocks check covers that for this one.

The held pins keep no stored access points in 13_eco.odb. A later ECO
computes pin access again, but that was not tried. The search for port
registers was compared with the sign-off's func-mode list only, and the
shift mode's list was not compared. frame_count[0][61] now takes its
clock from the output of a gated branch's clock gate after two moves.
Timing passes with it, and it stays on the same gated clock.
