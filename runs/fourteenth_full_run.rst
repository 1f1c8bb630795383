.. ==========================================================================
.. fourteenth_full_run.rst
.. Fourteenth full run, core_clk pin width and tip spacing
.. ==========================================================================

======================================================
Fourteenth full run: core_clk pin width and tip spacing
======================================================

1 Cause and fix
===============

The final GDS of both levels at 174d710 broke the kit's rule M5.W.3 at
(141.612, 0.200) um, the core_clk pin on the south edge:

.. code-block:: text

   M5.W.3 : M5 horizontal width may not be an even integer multiple of its minimum width

The floorplan drew that pin 48 nm wide on M5, twice the minimum width.
Every other pin comes from the pin placer at the track width of 24 nm.
The sign-off's drc check runs the kit's deck on a sample of 10 um windows
(105 of the die's 522), and the thirteenth run's windows, whose check
passed, cannot have held the pin.
Commit 563f28b draws core_clk 24 nm wide, at the same place.

The kit's design rule manual (M1-M3 design rules) sets the spacing of two
facing M1 to M3 edges by their lengths, as listed in the specification,
section 8.4. The flow's KLayout deck writes S.2 under a blank rule name,
selects for it only pairs with no edge of 36 nm or more, and has no S.5.
On a GDS that holds one M2 or M3 pair under each of S.2 to S.5, the deck
reported none of them. Commit 72901c9 adds ``scripts/short_edge_gaps.py``,
which measures every facing pair on M2 and M3 of the whole GDS at its own
limit, with ``make short-edge-gaps`` and ``short-edge-gaps-fault`` among
the own checks. Run on the flow's stock gcd design, it found 8 markers,
all of one kind:

.. code-block:: text

   M3.S.2         25        8      21.0
   FAIL M3.S.2 gap 21.0 nm < 25 nm between edges of 34.0 and 1000.0 nm at (6.1950, 2.7000) um

Each is the 34 nm end of an M3 pad of a grid via stack, 21 nm from a
signal wire on the next track. The technology LEF gives the router 18 nm
there. In this block the M2-M5 via stacks under the M5 straps leave
24,496 M3 pads of 132 by 34 nm. A probe of the floorplan's grid put their
ends 0 nm and 30 nm from the wire edges of the nearest free tracks, so an
end cannot face a wire 18 to 24 nm away. A wire that ends under or above a
pad can still stop 18 nm from its long side. Commit e59bd3a covers each M3
via pad of the grid with a routing blockage 7 nm larger on every side
before the first global route, and the final stage removes the blockages
(48,992 at each level, two pad shapes for each stack). On gcd the same
blockages took the markers from 8 to 0, with the router ending at 0
violations.

2 The run
=========

The run was one ``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in
a clean clone with an empty build folder, started at 563f28b. It was
stopped at 00:46, with the product in its routed ECO and the grade in
detailed routing, once the via pads were understood, and started again in
the same clone at e59bd3a. The flow follows the content of each stage's
inputs, so the second start reused synthesis to the clock tree, which the
blockages do not touch, and rebuilt both levels from the global route.
Both levels ran side by side (12 and 8 threads), 00:48 to 03:26, and
``make signoff`` ended with status 0.

.. code-block:: text

   stage                   product          grade
   global route            00:49 - 01:13    00:49 - 01:13
   detailed route          01:13 - 01:57    01:13 - 02:13
   routed ECO              01:57 - 02:18    02:13 - 02:41
   sign-off report         02:53            03:24
   own checks end          03:02            03:26

The detailed route of the first start's product (pin fix only, no
blockages) was streamed by KLayout from its DEF with the kit's cell GDS
and measured with the same script: 0 markers on M2 and M3. Without the
cell GDS the same stream read 505 M2 markers, each a VIA23 pad over a
cell's M2 pin shape that the stream had left empty, so the check must
read the flow's merged GDS, as ``make short-edge-gaps`` does.

3 Results
=========

Both levels signed off, each with 28 checks passed, and every own check
passed with its failing case.

.. code-block:: text

   SIGNOFF PASS stresa_mfnr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS stresa_mfnr_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --only drc --seed 3`` drew a window that holds the
core_clk pin at each level (window 41 of the product, window 38 of the
grade, each with the pin at x 141.600 to 141.624 um) and passed at both
levels with no rule beyond the stock ones:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1986 s
           note: the deck ran on 105 of the die's 522 windows; --seed draws others
           note: 133647 markers lie in 18 rules that stock blocks break too, and are not judged The tip spacing
check found no marker on the final GDS of either level:

.. code-block:: text

   rule     limit nm  markers  least nm
   M2                       0   in 432654 merged polygons
   M3                       0   in 291647 merged polygons
   result PASS

The figures of the thirteenth run and of this run are listed below.

.. code-block:: text

   Figure                           Product 13th   Product 14th   Grade 13th   Grade 14th
   setup, func SS (ps)              +20.1          +20.0          +17.0        +21.5
   hold, func FF (ps)               +6.8           +8.3           +6.2         +4.2
   slew at SS, worst (ns)           0.2874         0.2877         0.2911       0.2871
   core_clk port-register skew SS   21.3           23.1           12.2         18.8
   clock-pin slew TT (ps)           47.0           47.3           44.1         43.4
   IR drop, worst rail              2.49%          2.49%          2.62%        2.62%
   power, workload (mW)             101.39         101.41         112.00       112.06
   cell area (um2)                  13,674         13,675         13,743       13,746
   wire length (um)                 614,395        615,310        623,501      624,685
   SLVT share                       2.97%          3.01%          6.78%        6.76%
   stock markers, sign-off windows  -              134,777        -            134,654

The product's setup path is now in the Wiener lane's weight normalisation
(``u_wiener/weight_packed/normalise``), and the grade's in the lane's
distance stage. The grade is above the 20 ps floor of its routed ECO
again, so the project's pending row for that floor is removed.

4 Release runs
==============

In the same clone, after the run, ``signoff run --release`` gave SIGNOFF
PASS with 29 checks at each level (``--out build/signoff/release_product``
and ``release_grade``), with ``runs/signoff.csv`` compared. ``make -j3
handoff`` built the product's views, with the GDS layer and SDC read-back
checks passing, and ``make model-check`` passed all 451 figures
(``model_check.txt``), with ``model-check-fault`` failing as it must. Its
port figures at func SS are +213.6 ps on the output stream and +144.0 ps
on scan_out. ``make -j3 handoff GRADE=stresa_mfnr_1200`` built the grade's
views, and ``make model-check GRADE=stresa_mfnr_1200`` passed all 451
figures (``model_check_1200.txt``), with +113.9 ps on the output stream
and +166.6 ps on scan_out at func SS, with its failing case failing as it
must.

5 Not checked
=============

The tip spacing check covers M2 and M3 only. M1 is left out because the
kit's cells break its tip rules already, and M4 to M7 have spacing rules
that do not depend on edge length, which the deck measures in its
windows. No run of the kit's deck over the whole die was made, so rules
other than the tip spacing are checked only in the sign-off's windows of
this run and the seed-3 draw. The blockages' effect on the grade's timing
was not separated from the run's other changes.
