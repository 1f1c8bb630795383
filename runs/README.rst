.. ==========================================================================
.. README.rst
.. Run table of the implementation
.. ==========================================================================

================
Stresa-MFNR runs
================

1 Run table
===========

Each run that decided something is listed below, with its record. Slack is
at the SS corner with 5% derates (10% on the SRAMs) and the specification's
uncertainties, with placement parasitics and ideal clocks up to the
threshold swap, and with the tree and each stage's own parasitics after it.
Hold is the worst of SS and FF. DRC counts the sign-off deck's markers in
the rules that stock blocks keep clean.

.. code-block:: text

   Run                          Stage reached     WNS core    TNS core     Hold  Overflow  DRC  Cell area   Record
   netlist 1, ripple adders     synthesis         about -180  not placed   -     -         -    -           adder_map.rst
   netlist 3, no fanout limit   detailed place    -1887.5     -7089.1 ns   -     -         -    -           first_placement.rst
   set_max_fanout 32            detailed place    -587.4      -1477.6 ns   -     -         -    -           first_placement.rst
   scan_en bounded at 10 ns     detailed place    +74.4       0            -     -         -    15,016 um2  first_placement.rst
   clean clone, committed tree  detailed place    +74.4       0            -     -         -    15,015 um2  first_placement.rst
   threshold swap (22.0% SLVT)  after placement   +74.4       0            -     -         -    15,015 um2  slvt_share.rst
   full run 1, clock tree       clock tree        +18.9       -            +6.2  -         -    26,234 um2  first_full_run.rst
   full run 1, global route     global route      -282.6      -            -93.3 0         -    26,641 um2  first_full_run.rst
   full run 1, routed and ECO   sign-off          -100.5      -0.107 ns    -54.1 0         28,301      -    first_full_run.rst
   second run, from the tree    sign-off          met         0            -57.7 0         0    -           first_full_run.rst
   trim across hierarchy        synthesis         -           -            -     -         -    -           unused_logic.rst
   select logic at the pins     after placement   +119.5      0            -     -         -    -           sum_store_placement.rst
   clock tree runs a to c       global route      see record  -            -     0         -    -           clock_tree_structure.rst
   placed clock trunk           global route      see record  -            -     0         -    -           clock_trunk.rst
   full run 3, global route     global route      +21.7       -            +8.0  0         -    25,737 um2  third_full_run.rst
   full run 3, routed and ECO   sign-off          +56.0       0            +4.6  0         0    -           third_full_run.rst
   full run 4, global route     global route      +16.2       -            +0.2  0         -    -           fourth_full_run.rst
   full run 4, first ECO        sign-off          +76.9       0            +6.3  0         0    13,829 um2  fourth_full_run.rst
   full run 4, port clock ECO   sign-off (PASS)   +79.3       0            +6.7  0         0    13,829 um2  fourth_full_run.rst
   full run 5, clean checkout   sign-off (PASS)   +79.3       0            +6.7  0         0    13,829 um2  fifth_full_run.rst
   ECO, wire paths held         sign-off groups   +77.5       0            +7.1  0         4    -           eco_routing.rst
   ECO, patches held too        sign-off groups   -           -            -     0         0    -           eco_routing.rst
   full run 6, clean checkout   sign-off (PASS)   +77.5       0            +7.1  0         0    13,829 um2  sixth_full_run.rst
   spares, ports, first ECO     sign-off (FAIL)   +30.8       0            -63.5 0         0    13,947 um2  seventh_full_run.rst
   ECO, moves within 10 um      sign-off groups   +44.4       0            +0.9  0         -    -           seventh_full_run.rst
   full run 7, clean checkout   sign-off (PASS)   +44.4       0            +0.9  0         0    13,944 um2  seventh_full_run.rst
   input buffers, detail place  detailed place    +37.4       0            -     -         -    -           eighth_full_run.rst
   full run 8, clean checkout   sign-off (PASS)   +59.2       0            +1.3  0         0    13,946 um2  eighth_full_run.rst
   restitch on run 8's tree     clock tree        -           -            -     -         -    -           ninth_full_run.rst
   scan order and recovery      global route      +1.3        -            +7.8  0         -    -           ninth_full_run.rst
   full run 9, first attempt    clock tree (stop) -           -            -     -         -    -           ninth_full_run.rst
   full run 9, global route     global route      +3.3        -            +8.4  0         -    -           ninth_full_run.rst
   full run 9, clean checkout   sign-off (PASS)   +8.0        0            +6.5  0         0    13,603 um2  ninth_full_run.rst
   ECO recovery on run 9        routed ECO        +21.2       -            +8.1  0         -    -           tenth_full_run.rst
   full run 10, clean checkout  sign-off (PASS)   +21.2       0            +6.5  0         0    13,602 um2  tenth_full_run.rst
   grade 1200, first look       detailed place    -47.3       -47.3        -     -         -    -           grade_1200_first_run.rst
   grade 1200, run 1            sign-off (FAIL)   +15.2       0            +3.0  0         0    13,650 um2  grade_1200_first_run.rst
   grade 1200, run 2            sign-off          +21.4       0            +6.0  0         0    13,630 um2  grade_1200_second_run.rst
   grade 1200, run 3            global route stop -201.3      -            +8.3  -         -    -           eleventh_full_run.rst
   grade 1200, reweight at 30%  detailed place    +18.0       0            -     -         -    -           eleventh_full_run.rst
   full run 11, clean checkout  sign-off (FAIL)   +2.5        0            -12.2 0         0    13,667 um2  eleventh_full_run.rst
   run 11 tree, drain branch    clock tree        +9.7        -            +8.2  -         -    -           eleventh_full_run.rst
   grade 1200, run 4            detailed route    -25.1       -            +2.5  -         -    -           eleventh_full_run.rst
   full run 12, clean checkout  sign-off (PASS)   +20.1       0            +6.8  0         0    13,674 um2  twelfth_full_run.rst
   grade 1200, run 5            sign-off (FAIL)   +17.0       0            +6.0  0         0    13,743 um2  twelfth_full_run.rst
   full run 13, ECO onward      sign-off (PASS)   +20.1       0            +6.8  0         0    13,674 um2  thirteenth_full_run.rst
   grade 1200, run 6            sign-off (PASS)   +17.0       0            +6.2  0         0    13,743 um2  thirteenth_full_run.rst
   full run 14, clean checkout  sign-off (PASS)   +20.0       0            +8.3  0         0    13,675 um2  fourteenth_full_run.rst
   grade 1200, run 7            sign-off (PASS)   +21.5       0            +4.2  0         0    13,746 um2  fourteenth_full_run.rst

The platform derivation and the outline are recorded in
platform_seven_layers.rst and synthesis_outline.rst. The placed layout
picture is placed_layout.png, of the third full run, and the routed one
routed_layout.png, and the 1.2 GHz grade's routed_layout_1200.png, both
of the fourteenth full run's final databases, all drawn
by ``make layout-picture`` (``PICTURE_ODB`` and ``PICTURE_PNG`` select the
database and the file), with cells coloured by
unit and the macros in dark grey. Clock tree experiments after full run 1
are in clock_tree_balance.rst. The rtl check's register mismatches of both
full runs are traced in register_comparison.rst. The grid sizing for the
static IR limit is recorded in power_grid_sizing.rst, the reset-port hold
and the routed hold-buffer ECO in hold_closure.rst, the comparison of the
Liberty models with the routed netlist in model_check.rst, and the clock
tree runs after the second run in clock_tree_structure.rst and
clock_trunk.rst. The four mutants that the top bench cannot catch are
traced in mutant_survivors.rst. The 1.2 GHz grade's first look at
placement and its first full run are recorded in
grade_1200_first_run.rst, and its second full run, with the drain's own
clock branch, in grade_1200_second_run.rst. The eleventh full run, with the
drain's fourth buffer word, and the grade's third and fourth runs are
recorded in eleventh_full_run.rst, with the routed layout of the product
in routed_layout_eleventh.png. The twelfth full run, in which the
product takes the drain's own clock branch, both levels from one clean
checkout, is recorded in twelfth_full_run.rst, and the thirteenth, in
which the routed ECO sizes the drivers of routed nets over the slew bound
and both levels sign off, in thirteenth_full_run.rst, and the fourteenth,
with the core_clk pin at the M5 track width and the routing blockages
over the grid's M3 via pads, in fourteenth_full_run.rst. The routed ECO that routes only its
changed nets is recorded in eco_routing.rst, the CI time in ci_time.rst,
the metal-only ECO drill in metal_eco_drill.rst, and the table of the
model check of the fourteenth run's product views in model_check.txt, which ``make
model-check`` writes, with the grade's, of the fourteenth run, in model_check_1200.txt. The full-load power tables of the eighth, ninth and
tenth runs, which ``make power-breakdown`` writes, are
power_breakdown_release_1_2.txt, power_breakdown_ninth_run.txt and
power_breakdown_release_1_3.txt, with the twelfth run's in
power_breakdown_release_1_3_1.txt, and the grade's are
power_breakdown_grade_1200_run_1.txt, power_breakdown_grade_1200_run_2.txt
and, from the thirteenth run, power_breakdown_grade_1200_run_6.txt. The
fourteenth run's are power_breakdown_fourteenth_run.txt and
power_breakdown_grade_1200_run_7.txt.
