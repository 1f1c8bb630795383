.. ==========================================================================
.. first_full_run.rst
.. First run from a clean checkout to GDS and sign-off
.. ==========================================================================

==============================================
First full run: clean checkout to sign-off
==============================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit 4fab35e on 15 cores, with
8 threads a stage. Three script fixes were picked onto the clone before the
stage that uses them ran, and they are the only difference from 4fab35e:
775ee79 (clock tree figures read from SPEF), 0c3012b and 4bd03f8 (the ECO
stage as a threshold swap). The routed database, the netlist and the GDS
are therefore those of 4fab35e's flow up to detailed routing.

The stage times follow. Global routing shared the cores with a detailed
route of an earlier database, so its time is high.

.. code-block:: text

   Stage                         Minutes   Result
   Synthesis                     4         1_synth.v
   Floorplan, taps, grid, swap   3         52% utilisation after the scan swap
   Global placement              14
   Stitch, detail, Vt swap       3
   Clock tree and repair         4         10_cts.odb
   Global routing and repair     61        no overflow, 939,715 um
   Detailed routing              56        0 violations, 758,920 um
   ECO (threshold swaps)         14        13_eco.odb
   Fill, netlist, DEF, GDS       5         final.odb, final.v, final.gds
   signoff run                   about 45  see section 4

2 Timing through the stages
===========================

Each stage's own summary is below, worst slack over all path groups in ps.
Up to the ECO, the parasitics are placement or global-route estimates; the
ECO and sign-off use OpenRCX extraction.

.. code-block:: text

   Stage                          Setup SS   Setup FF   Hold SS   Hold FF   Slew misses
   Clock tree, before repair      -249.8     +168.3     -101.5    -70.8     63
   Clock tree, after repair       +18.9      +169.6     +11.2     +6.2      0
   Global routing, before repair  -361.4     -193.1     -98.6     -116.0    2566
   Global routing, after repair   -282.6     -109.1     -33.3     -93.3     250
   Routed, extracted              -170.2     +64.1      +0.7      -54.1     103
   After the ECO                  -100.5     +64.1      +0.7      -54.1     103

The global route put most wire on the lowest layers. Its congestion report
reads:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              986732        435525           44.14%
   M3             1334214        493611           37.00%
   M4             1024419        202153           19.73%
   M5             1093103         71220            6.52%
   M6              706365         97823           13.85%
   M7              704104          2870            0.41%

3 Detailed routing and the ECO
==============================

Detailed routing converged from 34,048 violations after the first pass to
none after the last, in 56 minutes.

The ECO stage first repaired on the extracted database and routed the
changed nets again from incremental guides. That detailed route reported
1,399,213 violations half way through its first pass, held 22 GB, and was
stopped. ASAP7's threshold flavours share one layout, so the stage was
rewritten to change masters only: faster flavours on failing setup paths,
then slower ones on failing hold paths where the setup slack through the
cell is at least 40 ps. Registers and clock gates keep their flavour.

The first version of that swap took its cells from each path's pins, which
begin at the clock port, and filtered them on the timer's is_clock property.
Its failing hold endpoints went from 7 to 14 in two passes. Drivers of CLOCK
nets are now skipped, and the stage log counts them (148 in the first setup
pass):

.. code-block:: text

   Setup pass 0: 36 failing endpoints, 165 swaps, 148 clock drivers passed over
   Setup pass 1: 2 failing endpoints, 10 swaps, 161 clock drivers passed over
   Setup pass 2: 1 failing endpoints, 0 swaps, 174 clock drivers passed over
   Hold pass 0: 21 failing endpoints, 6 swaps, 378 clock drivers passed over
   Hold pass 1: 20 failing endpoints, 0 swaps, 574 clock drivers passed over

Setup at SS went from -170.2 to -100.5 ps. The last setup endpoint and the
hold endpoints are out of reach of a swap: the setup miss is a wire, and the
hold swaps are barred by the setup guard. The SLVT share after the ECO was
20.24% by the stage's own count.

4 Sign-off
==========

``signoff run signoff/stresa_mfnr.toml`` gave the results below. A check
marked open failed under a row of ``signoff/pending``. A check that failed
only because its pending row had nothing left to cover passed its items, and
its row has been taken out.

.. code-block:: text

   Check        Result  Items   Remark
   size         pass    2/2
   structure    pass    7/7
   antenna      pass    1/1     the kit has no antenna rules; row removed
   design       pass    14/14
   bench        pass    14/14
   placement    pass    4/4
   equiv        pass    7/7     scan_en = 0, test_mode = 0; row removed
   coverage     pass    3/3
   crossings    pass    8/8
   lvs          open    6/7     19 M2 stubs of the database missing from the GDS
   grid         pass    7/7
   gatesim      pass    21/21   row removed
   rtl          open    5/6     172 of 13,380 registers unmatched or different
   electrical   open    6/13    103 slew misses at SS, 10 ports without a buffer
   parasitics   pass    4/4     row removed
   slack        open    30/36   setup SS -100.5 ps, hold FF -54.1 ps, shift hold SS -194.4 ps
   corners      pass    14/14
   drc          open    2/7     28,269 V1.M2.EN.2, 17 M3.S.6, 12 M2.S.6, 3 V1.S.3, 19 missing wires
   mutants      pass    2/2     survivors 7, 17, 22 and 109
   macros       pass    11/11
   power        pass    5/5     row removed

The sign-off's own lines for the open checks:

.. code-block:: text

   fail setup/func/SS: -0.1005 ns (at least 0), u_drain/drain_macro[0]$_DFF_P_/QN to
        u_sum_store/gen_macro[6].memory/macro/addr_in[7]; 2 of 27840 endpoints miss
   fail hold/func/FF: -0.054097 ns (at least 0), u_drain/read_delay_tag[0][8]$_DFF_P_/QN to
        u_drain/read_delay_tag[0][20]$_DFF_P_/D; 18 of 27823 endpoints miss
   fail hold/shift/SS: -0.1944 ns (at least 0), core_rst_n to u_core_reset/u_sync/stage[0]$_DFF_P_/D;
        9 of 27826 endpoints miss
   fail slew/func/SS: 103 pins over; worst u_sum_store/place6446/A 0.8633 ns (at most 0.32)
   fail registers: 172 of 13380 registers' next states differ from the RTL:
        u_front.u_col_dft.accumulator_im[1][0], ...
   fail rule/V1.M2.EN.2: 28269 of 'enclosure of V1 by M2 on one side : 5nm'; stock blocks have none
   fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS:
        on M2 at 60.996 19.395 um, ...

The sign-off's routing check also noted that no wire had a patch, because
extract_parasitics drops them from the database in memory, and the ECO had
extracted in the session that wrote its database. That accounts for the
29,932 M2 minimum-area markers. The extraction now has a stage of its own
(f93faa3), which has not been through a full run yet.

5 Own checks
============

``make -k own-checks`` ran after the sign-off on the final database,
netlist and GDS:

.. code-block:: text

   Check                     Result   Figure                                     Failing case
   SLVT share                pass     20.24% of 106,043 logic instances          rejects 25.68% before the swap
   Grid share                pass     M6 29.7%, M7 29.3%                         rejects doubled M7 straps (58.6%)
   Four-state reset          pass     no control output unknown after reset      m_axis_tvalid X 101 times
   M8, M9, V7, V8 in GDS     pass     none                                       one M8 square fails on M8 alone
   Clock tree figures        fail     SS 320.7 to 514.0 ps, skew 193.3 ps
                                      TT 238.2 to 405.1 ps, skew 166.9 ps
                                      FF 188.8 to 342.7 ps, skew 153.9 ps
   Scan shift                could not run
   Idle power                could not run

Scan shift and idle power stopped for want of a model of ICGx2 and ICGx4
in LVT, the sizes that the clock tree stage gives the gates. Both scripts
now give every size and flavour of the gate the ICGx1 RVT model, and both
were run again by hand on the same netlist and database, with their
failing cases:

.. code-block:: text

   Check        Result   Figure                                          Failing case
   Scan shift   pass     16 chains: 15 core_clk chains of 813 stages     chain 3 with one stage bypassed
                         with one inversion, the fab_clk chain of 1,062  fails alone
   Idle power   pass     2.379 mW idle against 57.835 mW at full load,   the workload's window as idle
                         4.1% (limit 15%), every pin annotated           fails at 100.0%

6 Causes read so far
====================

Sum-store address. The setup miss and most slew misses are on the address
selects of the sum-store macros. The placer put the select for macro 6 and
its BUFx24 driver at x = 18 um, while the macro's address pins sit at
x = 251 um near the top of the band, and the 233 um wire was routed mostly on
M2 and M3 (216 um and 171 um of its length). About a quarter of the sum
store's cells, its read capture registers among them, were placed west of
the band. A fence for the unit under the band made global placement diverge
(GPL-0307 and GPL-0305 at strip heights of 8 and 16 um, inclusive and
exclusive), so that fix is not in this run.

Layer use. M5 and M7 carry 6.5% and 0.4% of their capacity. Long nets stay
on the resistive lower layers, and the routed RC of the sum-store and drain
paths is well over the placement estimate.

Missing wires in the GDS. One of the 19 places lies at a 3 nm M2 segment of
zero extension after a via in the DEF (``VIA23 ( 60990 * ) ( 60993 * 0 )``).
The second run (section 7) shows that all 19 went with the dropped patches.

Register comparison. The 172 registers are accumulator bit 1 of the row and
column DFTs (86 differ) and the column bins they feed (86 unmatched), with
40 more undecided. The gate-level bench on the same netlist passes, and the
cause is not diagnosed yet.

Hold in shift mode. core_rst_n reaches the first stage of its synchroniser
with no delay, and in shift mode the SDC leaves it timed against core_clk.

7 Second run with the fixes
===========================

A second run started from this run's threshold-swapped database with the
flow of f93faa3 (SLVT clock tree, extraction in its own stage, threshold
swap ECO), and went to the GDS and ``signoff run --out build/signoff/run2``.
It is not a clean-checkout run. Its figures against this run:

.. code-block:: text

   Figure                         Full run 1             Second run
   Setup at SS after the ECO      -100.5 ps (2 ends)     met at every corner
   Hold at FF                     -54.1 ps (18 ends)     -57.7 ps (138 ends)
   Shift-mode hold at SS          -194.4 ps              -114.7 ps
   Slew misses at SS              103                    78
   Port-register skew at SS       154 ps                 103 ps
   Clock-pin slew at TT           within 60 ps           178 ps, 60 pins over
   IR drop VDD, VSS               3.01%, 3.10%           3.07%, 3.17%
   Routing, DRC, LVS              open                   pass
   Register comparison            172 differ             172 differ

With the patches kept, the routing, DRC and LVS checks passed with
nothing left under their pending rows, so the V1.M2.EN.2 and minimum-area
markers and the 19 shapes missing from the GDS of this run all came from
the patches that the ECO's extraction dropped. The own checks of the second
run were not run with the gate-model fix, and its clock tree figures are in
clock_tree_balance.rst.

8 Not run or not checked in this record
========================================

The hand-off views (``make handoff``) were not built in this run. The cause
of the 172 register mismatches was found later and is recorded in
register_comparison.rst.
