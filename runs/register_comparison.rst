.. ==========================================================================
.. register_comparison.rst
.. The rtl check's 172 register mismatches: wide memory words in synthesis
.. ==========================================================================

===================================
Register comparison of the DFTs
===================================

Check output
============

Sign-off ``rtl`` check, both full runs (the second run's report and its
points list):

.. code-block:: text

   fail registers: 172 of 13380 registers' next states differ from the RTL:
        u_front.u_col_dft.accumulator_im[1][0], ... and 167 more
   note: 36 registers of the RTL have no partner: u_wiener.estimate_re.product.sum[1], ...
   note: 343 registers of the final netlist have no partner:
        u_front.u_col_dft.accumulator_im[0][24], ..., [0][47], ...

   points.txt   differs    86   col_dft accumulator_re/im[1][0..23], row_dft accumulator_re/im[1][0..18]
                unmatched  86   col_dft column_bin_re/im[1][*], row_dft spectrum_re/im[1][*]
                undecided  44   ingest, lane_tile_info, products, wiener sums
                only in   379   e.g. col_dft accumulator_*[0][24..47], row_dft accumulator_*[0][19..37]

How the check pairs registers
=============================

The check's report names each register by its instance name without
Yosys's ``$_..._`` suffix (``accumulator_im[1][0]$_SDFFCE_PP0P_`` is
reported as ``accumulator_im[1][0]``), and it compares a netlist flip-flop
with the RTL register of that name. The names that no RTL register has are
reported with no partner. On the final netlist it kept 44 points undecided,
and the false ``differs`` stood.

Cause
=====

slang hands each DFT accumulator array (``accumulator_re/im [16]`` of 24
bits in mfnr_col_dft, ``[8]`` of 19 bits in mfnr_row_dft, every entry
written at a constant index from its own ``g_bin`` block) to Yosys as a
memory. In ``synth -run :fine``, memory_share merges the constant-address
ports into wide ports, and opt_mem_widen
("Widening base width of memory accumulator_im ... by factor 16") folds
each array into wide words. In the full flow that gives 2 words of 192 bits
(column) and 2 of 76 bits (row). memory_map then names bit b of word w
``accumulator_*[w][b]``:

.. code-block:: text

   netlist name (1_synth.v)             holds RTL register      RTL register of that name
   col accumulator_*[0][24j+23:24j]     accumulator_*[j]        (none for j > 0)
   col accumulator_*[1][23:0]           accumulator_*[8]        accumulator_*[1]   <- paired: differs
   row accumulator_*[1][18:0]           accumulator_*[4]        accumulator_*[1]   <- paired: differs

So the netlist logic is right, but its names are wrong. The 86
``unmatched`` are the column bins and row spectrum entries fed by bin 1,
whose partner was taken. The gate-level bench passes because the function
is right.

Concrete case
=============

``tests/unit/dft_netlist_run.py`` runs the unit's RTL and its module from
the hierarchical 1_synth.v side by side in Icarus. It uses the kit's cell
models, with ORFS's dff.v for DFFHQNx1, set at random before the first clock
as gatesim does. It compares every flip-flop, in every cycle, with the RTL
register of its name, and every output. The first column is an impulse
x = 1000 - 300j at row 1 of column 0, so bin 1 gets rot(x, 1) and bin 8
gets -x. On the netlist before the fix (identical to full run 2's 1_synth.v
except for the source paths):

.. code-block:: text

   cycle 17          netlist accumulator_*[1][23:0]   RTL accumulator_*[1]   RTL accumulator_*[8]
   u_col_dft  re     -1000                            808                    -1000
   u_col_dft  im      300                             -660                   300
   netlist accumulator_im[0][47:24] = -660 = RTL accumulator_im[1]

   col_dft: 48 differ: accumulator_im[1] (24 bits), accumulator_re[1] (24 bits)
     accumulator_im[1][10]: first differs in cycle 17: netlist 0, RTL 1;
       it equals in every cycle the RTL's accumulator_im[8][10]
   row_dft: 38 differ: accumulator_im[1] (19 bits), accumulator_re[1] (19 bits)
     accumulator_im[1][10]: first differs in cycle 16: netlist 0, RTL 1;
       it equals in every cycle the RTL's accumulator_im[4][10]

All 150 output bits of the column DFT and 39 of the row DFT equal the
RTL's in every cycle. All 16 lanes of the column words were checked: lane j
of word w equals RTL entry 8w + j in every cycle.

Fix
===

``flow/synth.tcl``, before the first ``synth -run :fine``:

.. code-block:: tcl

   select -assert-any mfnr_row_dft$*/accumulator_* mfnr_col_dft$*/accumulator_*
   memory_map mfnr_row_dft$*/accumulator_* mfnr_col_dft$*/accumulator_*

This maps the four accumulator memories to flip-flops before the memory
passes can widen them, so each entry keeps its own name,
``accumulator_*[ky][b]``. No other memory is touched, and the RTL is not
changed.

Figures
=======

.. code-block:: text

                                      before (as full run 2)   after
   1_synth.v cells (synth_stat)       98,353                   98,189
   chip area, top                     24,251.2 um2             24,195.9 um2
   rtl check, final.odb (run 2)       172 differ/unmatched,    not run (no new layout)
                                      44 undecided
   rtl check, 1_synth.v via an odb    13192/13192 proved,      13274/13274 proved,
                                      by the fallback          by the first comparison
                                      (read_slang-optimised)   (names), 154 s
                                      comparison, 268 s
   dft_netlist_run.py col / row       48 / 38 differ           pass / pass
   with accumulator_im[1][0]'s D
   inverted (planted)                 -                        col: 65 bits differ, FAIL

The rtl check on the synthesised netlists ran from a copy of the
configuration under build/signoff_h1*/ whose files.odb is an unplaced
database made from the netlist (OpenROAD read_verilog, link_design,
write_db): ``signoff run build/signoff_h1/stresa_mfnr.toml --only rtl``.
Both runs report only "nothing fails under the pending row".

Not checked
===========

- The fix on a layout. final.odb predates it, and a full rebuild is needed
  before the rtl check on the final netlist can show that the row clears.
  The 44 undecided of the final netlist (scan swap, ECO) are not explained
  here. Undecided points pass in rtl on its random runs.
- Timing of the new netlist: the accumulators' logic is rebuilt, and
  placement has not been run.
- The bench runs the row DFT through a copy of mfnr_row_dft.sv whose three
  constant tables (COS_CODE, SIN_CODE, COS_NEGATIVE) are written out as
  flat vectors, because Icarus takes no array parameters. The bench also
  drops the package's unpacked tables, which neither unit reads.
- Other widened memories elsewhere in the design (none of them reported).
