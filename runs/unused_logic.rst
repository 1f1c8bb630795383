.. ==========================================================================
.. unused_logic.rst
.. Logic without function trimmed across the hierarchy
.. ==========================================================================

====================================================
Logic without function trimmed across the hierarchy
====================================================

1 Cause
=======

Synthesis keeps every module as its own boundary
(``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``), and opt_clean
works within one module. A port bit that the parent never reads is still an
output of its module, so the cone behind it survives, registers included.
The netlist that full run 1 was built from (``1_synth.v``, 98,353 cells,
the same as a fresh synthesis of the frozen RTL) was flattened in Yosys and
cleaned with ``opt_clean -purge``. That removed 2,181 cells, 331 of them
flops, from the sources below.

.. code-block:: text

   Source of the removed cells                                    Cells
   u_row_dft u_products_re and u_products_im, product_15137
   and product_6270 left unconnected by the row DFT               1,426
   u_row_dft g_odd[*] products, bits 20 and 21, and u_add_re
   and u_add_im, total[0] and total[21:20]                          272
   u_row_dft turn registers behind those bits                        62
   u_col_dft and u_ingest, frame and spare bits of the tile
   record, which the lane never reads                               201
   u_sequencer decoder, queue bits [15:12] of each lane of
   tile_beat_data and the frame bits of the tile record             216
   u_wiener, tile_done_drop flop and its enable                       4

OpenSTA on the same netlist with the flow SDC gives 526 cells with infinite
slack. It sees only the last layer of each such cone, because the D pin of
a flop whose output is unread is still a timed endpoint. The 4,790
unconstrained cells of the threshold swap record (SLVT share brought under
the limit, section Results) were counted on the placed netlist from before
the lane's products were flattened into their stages. The trees it names
are the ones whose 7,900 constant full adders that flattening removed
(First clock tree: two gate levels, section 3). In the current netlist a
flat clean removes only 4 cells of u_wiener.

2 Fix
=====

``flow/synth.tcl`` passes ``-hieropt`` to both synth calls after
keep_hierarchy, so the optimisation loops run opt_hier, which carries unused
and constant bits across module boundaries. Every module has exactly one
instance, so no port is shared between users. A wide register shows its
unused bits only once the netlist is bit-level, and each opt_hier pass
crosses one boundary, so after the fine stage opt_hier repeats until it
reports no change. No module is flattened, so every instance path (u_front,
u_wiener, u_sum_store, u_drain, u_sequencer and the units below them) is
kept. No RTL file was changed.

3 Results
=========

Cells by top-level unit are listed below, counted as leaf instances of the
hierarchical netlist (macros and clock gates included). The trimmable
columns give the cells that a flat ``opt_clean -purge`` still removes.

.. code-block:: text

   Unit            Before    Trimmable    After     Trimmable    Change
   u_front         46,734    1,961        43,725    200          -3,009
   u_wiener        38,401    4            37,976    14           -425
   u_sequencer     4,609     216          4,480     69           -129
   u_input_fifo    3,665     0            3,665     0            0
   u_sum_store     3,192     0            3,192     0            0
   u_drain         1,714     0            1,714     5            0
   u_core_reset    9         0            9         0            0
   u_fab_reset     9         0            9         0            0
   u_root_gate     1         0            1         0            0
   top level       19        0            24        0            +5
   Total           98,353    2,181        94,795    288          -3,558

The fall exceeds the 2,181 trimmable cells, because constants now cross the
boundaries too. The units below changed most.

.. code-block:: text

   Unit                              Before    After     Change
   u_front/u_row_dft (with products) 16,925    14,332    -2,593
   u_front/u_col_dft                 23,944    23,571    -373
   u_front/u_ingest                  5,365     5,249     -116
   u_front/u_transpose               500       554       +54
   u_sequencer/decoder               1,738     1,574     -164
   u_wiener/weight_main              5,785     5,684     -101
   u_wiener/weight_packed            5,733     5,632     -101

The sign-off size check gives the lines below, first on the old netlist and
then on the new one.

.. code-block:: text

   PASS  size         2 of 2 items passed, 33 s
   figures: synth_cells=98343
   PASS  size         2 of 2 items passed, 30 s
   figures: synth_cells=94785

Its other figures go from 91,945 to 88,434 logic cells and from 13,272 to
12,926 registers. Yosys gives a cell area of 23,765 um2 against 24,251 um2
before. OpenSTA finds 331 cells with infinite slack in the new netlist, 293
of them buffers and 31 tie cells.

The 288 cells left are 272 buffers and 16 tie cells. Each buffer drives a
port bit that opt_hier left open. The module ties that bit to a constant,
and the parent reads nothing from it. The 54 cells that u_transpose gains
are such buffers and ties on the unread read_data[63:38] of its two SRAM
wrappers. The flow's tie removal does not take these ties out, because each
one still drives a buffer.

4 Checks
========

The RTL bench (``signoff run ... --only design,bench``) passed: 14 of 14
items, bench_tile_cycles 128. No RTL file changed, so this run exercises the
same design as before.

The gate-level simulation ran every bench run on the new netlist. Its
synthesised half passed and its final half could not run, because this build
holds no routed database.

.. code-block:: text

   ERROR gatesim      10 of 11 items passed, 370 s
           error final/build: files.odb: there is no file build/flow/final.odb
   synth/test=workload ... synth/test=resets_both
                      pass  passes from seed1, seed2, seed3, ones

u_row_dft/u_products_re of the new netlist was proved equal to
mfnr_dft_products (WIDTH 15) on its two connected outputs with Yosys
equiv_simple and equiv_induct (30 of 30 $equiv cells proved). The same run
with product_15137 kept fails on its 15 bits, which the new netlist ties
low.

5 Not checked
=============

- The new netlist was not proved equal to the RTL as a whole. The equiv and
  rtl checks need the final netlist of a full run. A Yosys equivalence run
  on u_wiener alone reached its 20-minute time-out in equiv_simple and
  decided nothing.
- The netlist was not placed or timed after placement. The SLVT share,
  slack and slew figures of full run 1 do not apply to it.
- The open port bits kept their buffers and ties, 288 cells, until the
  floorplan stage took them out (section 6).
- The RTL still has tile_done_drop, which no rule of the block
  specification (section 3.5) uses, and the unread bits of tile_beat_data
  and of the tile record. Synthesis now removes their logic, so narrowing
  them in the frozen RTL would remove no further cell.

6 Open port bits
================

The floorplan stage now runs ``eliminate_dead_logic`` on the flat database
right after linking, which removes every cell whose output reaches no load.
On the synthesised netlist of the third full run it removed exactly the 272
buffers, and the scan swap's tie removal then takes the 16 ties that fed
them. The fourth full run's floorplan log shows the same count.

.. code-block:: text

   Removed 272 unused instances and 272 unused nets.

The synthesised netlist, and so the sign-off's ``synth_cells`` figure,
still holds the 288 cells, because Yosys keeps a module's port even where
opt_hier has disconnected it in the parent.
