.. ==========================================================================
.. specification.rst
.. Stresa-MFNR block specification
.. ==========================================================================

=====================================
Stresa-MFNR burst merge specification
=====================================

1 Design
========

Stresa-MFNR merges a burst of aligned raw frames in the frequency domain.
Each 16x16 tile of a frame is black-level corrected, windowed and taken
through a 2D real DFT. Each of its 128 packed bins is pulled toward the
running estimate of the burst by a Wiener weight and added to a 32-bit
complex sum. Two regions of 16 tiles alternate, so that one merges while the
other drains to the finishing block.

The top module and the sign-off level are both ``stresa_mfnr``. The block is
hardened flat. Ports, packet formats and the behaviour seen at the ports are
given in the Stresa-MFNR interface specification. The main figures are
listed below.

.. code-block:: text

   Figure                      Value
   Core clock                  1.1 GHz (core_clk)
   Input clock                 800 MHz (fab_clk), asynchronous to core_clk
   Tile                        16x16 pixels of one CFA plane, 12 bits
   Bins per tile               128 complex, 32-bit sums per part
   Frames per burst            1 to 64
   Regions                     2, of 16 tile slots each
   Throughput                  one tile every 128 core cycles
   Standard cells              about 100,000 planned (section 3.7)
   Macros                      8 fakeram_256x128, 2 fakeregfile_64x64
   Routing layers              M2 to M7 of a seven-layer ASAP7 stack

The datapath width is ``PIXELS_PER_CYCLE = 2``. Every unit after ingest then
handles one complex value per cycle and a tile takes 128 cycles in each. A
width of 1 would take 256 cycles per tile, over the 128-cycle throughput
limit, so the RTL is built for 2 only and the width is a constant of the
shared package, not a parameter of the top.

2 Arithmetic
============

2.1 Conventions
---------------

All values are two's complement integers. ``x >>> k`` is an arithmetic right
shift, which rounds toward minus infinity. ``sat(x, n)`` clamps ``x`` to the
range of an n-bit signed integer. The product of a value and a twiddle
constant ``K`` is defined with the sign outside the shift:

.. code-block:: text

   Q(x, K) = (x * K) >>> 14            for K >= 0
   Q(x, K) = -((x * -K) >>> 14)        for K < 0

so that a negative twiddle costs only a negation in hardware.

2.2 Ingest
----------

A tile holds pixels ``p_raw[y][x]`` (x, y = 0 to 15, 12 bits unsigned) of one
CFA plane. Ingest subtracts the black level of that plane, which is the
value held when the tile header was decoded:

.. code-block:: text

   p[y][x]  = p_raw[y][x] - black[plane]                 13-bit signed
   ww[y][x] = (W[x] * W[y]) >> 8                          8-bit unsigned
   v[y][x]  = (p[y][x] * ww[y][x]) >>> 6                  15-bit signed

The window table W is a raised cosine sampled at the pixel centres. Its
halves overlap to a sum of exactly 256, so that tiles at half-tile offsets
add to a flat weight. The table follows.

.. code-block:: text

   W[0..15] = 2, 22, 57, 103, 153, 199, 234, 254, 254, 234, 199, 153, 103, 57, 22, 2

The tile mean is taken before the window, and clamped at zero:

.. code-block:: text

   mean = max(0, (sum over all 256 p[y][x]) >>> 8)      12-bit unsigned

2.3 Row DFT
-----------

Each row of 16 values enters as 8 complex pairs ``z[n] = v[2n] + j v[2n+1]``.
Twiddle constants are Q14 values of ``cos`` and ``sin`` at multiples of 22.5
degrees:

.. code-block:: text

   m        0      1      2      3      4      5      6      7
   C[m]  16384  15137  11585   6270      0  -6270 -11585 -15137
   S[m]      0   6270  11585  15137  16384  15137  11585   6270

   m        8      9     10     11     12     13     14     15
   C[m] -16384 -15137 -11585  -6270      0   6270  11585  15137
   S[m]      0  -6270 -11585 -15137 -16384 -15137 -11585  -6270

A rotation by ``W16^m = exp(-j 2 pi m / 16)`` is

.. code-block:: text

   rot(z, m) = ( Q(zr, C[m]) + Q(zi, S[m]),  Q(zi, C[m]) - Q(zr, S[m]) )

The 8-point DFT and the real split then give the row bins
``X[0]`` to ``X[8]``, with ``Z[8] = Z[0]``:

.. code-block:: text

   Z[k]  = sum over n of rot(z[n], (2*n*k) mod 16)           k = 0..7
   Er    = Zr[k] + Zr[8-k]        Ei = Zi[k] - Zi[8-k]
   Or    = Zi[k] + Zi[8-k]        Oi = Zr[8-k] - Zr[k]
   T     = rot((Or, Oi), k)
   X[k]  = ( (Er + Tr) >>> 1, (Ei + Ti) >>> 1 )              k = 0..8

``X[0]`` and ``X[8]`` are real. Each row gives 8 complex values
``R[y][kx]`` in the order kx = 0 to 7. ``R[y][0] = (X[0].re, X[8].re)`` packs
the two real bins, and ``R[y][kx] = X[kx]`` for kx = 1 to 7. Every part of R
fits in 19 bits signed.

2.4 Column DFT
--------------

Each column kx of R goes through a 16-point DFT:

.. code-block:: text

   G[ky] = sum over y of rot(R[y][kx], (ky*y) mod 16)       ky = 0..15

For kx = 1 to 7 the 2D bins are ``F[ky][kx] = G[ky]``. Column 0 carries two
real sequences, which the split separates, with ``G[16] = G[0]``:

.. code-block:: text

   P[ky] = ( (Gr[ky] + Gr[16-ky]) >>> 1, (Gi[ky] - Gi[16-ky]) >>> 1 )
   H[ky] = ( (Gi[ky] + Gi[16-ky]) >>> 1, (Gr[16-ky] - Gr[ky]) >>> 1 )   ky = 1..7

P holds the bins of column 0 and H those of column 8 of the 2D spectrum. The
four real bins are ``P[0] = Gr[0]``, ``P[8] = Gr[8]``, ``H[0] = Gi[0]`` and
``H[8] = Gi[8]``.

2.5 Bin order
-------------

Each tile gives 128 complex values, numbered by the bin index b. The table
below gives the order in which they leave the column DFT, reach the Wiener
lane, sit in the sum store and leave on m_axis.

.. code-block:: text

   b          real part            imaginary part
   0          F(0,0)  = Gr[0]      F(8,0)  = Gr[8]      packed, column 0
   1          F(0,8)  = Gi[0]      F(8,8)  = Gi[8]      packed, column 8
   2..8       P[b-1]                                   F(ky,0), ky = 1..7
   9..15      H[b-8]                                   F(ky,8), ky = 1..7
   16*kx+ky   G[ky] of column kx                       kx = 1..7, ky = 0..15

F(ky, kx) is the 2D DFT of v with ky the vertical frequency. Every bin part
fits in 23 bits signed, since no part exceeds the sum of ``|v|`` over the
tile by more than the rounding of the DFTs, and ``256 * 16125 < 2^22``
(section 2.7 gives the tighter bound). The lane takes bins as 24-bit signed
parts.

2.6 Wiener lane
---------------

For each bin B the lane reads the stored sum S of the same bin in the tile's
slot, and writes back S'. n is the number of frames already in the slot's sum
(0 to 63), and a and b are the noise coefficients held when the tile header
was decoded.

.. code-block:: text

   if n == 0:   S' = B, sign-extended
   else:
     E    = (S * RN[n]) >>> 16                     per part
     D    = sat(B - E, 25)                          per part
     s2   = max(1, a * mean + b)                    33-bit unsigned
     A    = weight(d2, s2)                          16-bit unsigned, Q0.16
     S'   = sat(S + B - ((A * D) >>> 16), 32)       per part

``RN[n] = round(65536 / n)`` for n = 1 to 63, with halves rounded up. For the
ordinary bins (b >= 2) one weight serves both parts, from
``d2 = Dr^2 + Di^2``. The packed bins b = 0 and b = 1 carry two real bins
each, so each part gets its own weight, ``Ar = weight(Dr^2, s2)`` for the
real part and ``Ai = weight(Di^2, s2)`` for the imaginary part.

The weight is ``d2 / (d2 + s2)`` through normalisation, a table seed and one
Newton-Raphson step:

.. code-block:: text

   x    = d2 + s2                          at most 51 bits, never 0
   L    = position of the leading one of x
   if L >= 15:  xn = x >> (L-15),  dn = d2 >> (L-15)
   else:        xn = x << (15-L),  dn = d2 << (15-L)
   y0   = TS[xn[14:9]]                      16 bits
   t    = (2^32 - xn * y0) >> 16            17 bits
   y1   = (y0 * t) >> 15                    17 bits
   A    = min(65535, (dn * y1) >> 15)

``TS[i] = round(2^22 / (64 + i + 0.5))`` for i = 0 to 63, halves rounded up,
which runs from 65028 down to 32897. Note that the mean is clamped at zero and
s2 at one LSB, so the reciprocal's input is always positive.

2.7 Fixed-point formats and scaling
-----------------------------------

The formats of the datapath values are listed below. Ranges are those
reached on legal input.

.. code-block:: text

   Value                  Symbol    Format                Range
   Raw pixel              p_raw     unsigned 12           0 to 4095
   Black level            black     unsigned 12           0 to 4095
   Corrected pixel        p         signed 13             -4095 to 4095
   Window product         ww        unsigned 8, Q0.8      0 to 252
   Windowed sample        v         signed 15             -16125 to 16124
   Tile mean              mean      unsigned 12           0 to 4095
   Twiddle                C, S      signed 16, Q1.14      -16384 to 16384
   Row value              R         signed 19             below 2^18
   Bin part at the lane   B         signed 24             below 2^21
   Frame count            n         unsigned 7            0 to 64
   Reciprocal of n        RN        unsigned 17, Q1.16    1040 to 65536
   Noise coefficients     a, b      unsigned 16, 32
   Noise term             s2        unsigned 33           1 to 2^33 - 1
   Estimate               E         signed 32             below 2^22
   Distance               D         signed 25             below 2^23
   Squared distance       d2        unsigned 50
   Reciprocal seed        TS        unsigned 16           32897 to 65028
   Weight                 A         unsigned 16, Q0.16    0 to 65535
   Sum                    S         signed 32             below 2^28

The bound on the sum follows in four steps. It holds for every pixel value,
black level, noise model and frame count.

1. Since ``|v[y][x]| <= ceil(4095 * ww[y][x] / 64)``, the sum of ``|v|``
   over a tile is at most 1,040,220. Each bin part is a sum of v times
   twiddles of magnitude at most one, so it cannot exceed that sum by more
   than the rounding of the two DFTs, which is a few tens of LSB. Every bin
   part is therefore below 2^21.
2. Since ``0 <= A < 2^16`` and the shift rounds toward minus infinity, the
   merged value ``B - ((A * D) >>> 16)`` lies between E and B.
3. Since ``RN[n] <= 2^16 / n + 1/2`` and n is at most 63 at the lane,
   ``|E| <= (|S| / n) * (1 + 2^-11) + 1``.
4. Let m be the mean magnitude per frame, ``|S| / n``. By steps 2 and 3 each
   frame adds at most ``max(2^21, m * (1 + 2^-11) + 1)``, so m grows by at
   most that factor and one LSB per frame. After 64 frames
   ``m < 2^21 * (1 + 2^-11)^63 + 66 < 1.032 * 2^21``, and
   ``|S| < 64 * 1.032 * 2^21 < 0.52 * 2^28``.

The 32-bit sum therefore never saturates on legal input, and neither does
D, whose magnitude stays below ``|B| + |E| < 2^23``. Saturation stays in the
lane as a guard. Note that the estimate carries the rounding of RN, up to
``n * 2^-17`` of its value, so the 64-frame sum of a steady bin merged
against a small noise term can differ from 64 B by up to about 6.5 * 10^-5
of its value, some 5,000 LSB for ``|B|`` near 2^21.

3 Pipeline
==========

3.1 Units
---------

The units and their modules are listed below.

.. code-block:: text

   Unit                      Module              Clock branch
   Input crossing            mfnr_input_fifo     fab_clk, core always-on
   Decoder and sequencer     mfnr_sequencer      core always-on
   Ingest                    mfnr_ingest         core datapath
   Row DFT                   mfnr_row_dft        core datapath
   Transposer                mfnr_transpose      core datapath
   Column DFT                mfnr_col_dft        core datapath
   Wiener lane               mfnr_wiener         core datapath
   Sum store                 mfnr_sum_store      core datapath
   Drain                     mfnr_drain          core always-on

3.2 Phase
---------

A free-running phase bit toggles every core cycle and is 0 in the first
cycle after the core reset ends. A cycle with phase 0 is even. Ingest starts
a row only on an even cycle, so every row enters the row DFT in 8
consecutive cycles starting on an even cycle, and gaps in the input fall
between rows. The row DFT and the transposer's write side carry a valid bit.
From the transposer's read onward every unit is a fixed-latency pipeline that
never stalls, and each tile passes it as one unbroken 128-cycle block
starting on an even cycle.

3.3 Transposer ordering
-----------------------

The transposer holds one tile of 128 complex values, one per 64-bit word, in
the two 64x64 register-file macros taken as one 128-word buffer (address bit
6 selects the macro). Index i = 8y + kx numbers values in arrival order.
Tile k (counted from the core reset) is written at address
``rotl7(i, 3k mod 7)`` and read in column order at sequence position
j = 16kx + y, which is address ``rotl7(j, 3(k+1) mod 7)``. Tile k+1 is then
written at exactly the addresses that tile k's read visits, in the same
order.

Let the first write of tile k's last row (i = 120) fall in cycle W. The
column read of tile k starts in cycle R = W + 6, during the last row's eight
unbroken writes, and reads position j in cycle R + j. The two rules that
follow keep every read on the right side of every write.

- A read never passes a write of its own tile. Value (y, kx) is written no
  later than W + kx and read in cycle W + 6 + 16kx + y, which is later for
  every y and kx.
- A write never passes the previous tile's read. Row 0 of tile k+1 starts at
  W + 8 or later, so its value i is written no earlier than W + 8 + i, while
  tile k read that address in cycle W + 6 + i.

A read and a write of one address therefore never fall in one cycle, and the
register file's behaviour in that case is never used. The wrapper asserts it.
Tiles follow each other every 128 cycles with no hold-back at ingest, because
row 0 of tile k+1 cannot start before W + 8.

3.4 Sum store
-------------

The sum store holds two regions in eight 256x128 single-port macros, region r
in macros 4r to 4r+3. A 128-bit word holds bins 2m (bits 63:0) and 2m+1
(bits 127:64) of one tile, each as ``{imaginary[31:0], real[31:0]}``. Tile
slot t sits in macro ``4r + t[3:2]`` at word ``t[1:0]*64 + m``.

Every tile reaches the lane on the even phase, so every lane read falls on an
even cycle and every lane write on an odd cycle, a fixed odd number of cycles
after its read and fewer than 128. Each region has its own 128-bit capture
register, fed by a four-way select of its own macros. The lane reads on even
cycles and the drain on odd cycles, so one capture register serves both. The
lane and the drain never use the same macro at the same time, because a
macro is drained only once no tile can merge into it.

Two tiles of one slot can follow each other directly. The second reads each
word 128 cycles after the first read it, and so after the first has written
it back, because the write-back latency is under 128 cycles.

3.5 Regions, slots and drain
----------------------------

Each region has a state, a burst parity, a frame count N captured when it
opens, a count of tiles in flight, a drain pointer (the next macro to drain,
0 to 4), and for each of its 16 slots a frame count (0 to 64), the last
accepted frame index and a done flag. The region states are listed below.

.. code-block:: text

   State      Meaning
   FREE       holds no burst; may open
   MERGING    takes tiles of its parity
   CLOSED     takes no tile; waits for its tiles in flight
   DRAINING   closed with no tile in flight, remaining macros drain in order

Macros whose slots are all done drain while their region is still MERGING
or CLOSED, so that the drain runs one macro behind the merge. The
transitions of a region are listed below.

.. code-block:: text

   From       Event                                                   To
   FREE       tile header opens the region (rule 1 below)             MERGING
   MERGING    tile of the other parity, end-of-burst packet or        CLOSED
              fab reset, with tiles in flight
   MERGING    the same, with no tile in flight                        DRAINING
   CLOSED     count of tiles in flight falls to 0                     DRAINING
   DRAINING   last macro drained                                      FREE
   any        core reset                                              FREE

Opening a region sets its parity to the tile's and its N to the current N,
clears every slot's frame count and done flag, marks every slot as having
no accepted frame and sets the drain pointer to 0. Regions open in turn,
region 0 first after a core reset.

A tile header is judged when it is decoded, in this order:

1. If no region is merging, or the merging region's parity differs from the
   tile's, or a new burst has been forced (end-of-burst packet or fab reset),
   the merging region (if any) closes and a free region opens with the tile's
   parity and the current N. While no region is free the header waits, and
   s_axis backpressure follows.
2. A tile whose frame index is N or more, or is not above its slot's last
   accepted index, is discarded whole. N is the region's own.
3. Otherwise it is accepted. The slot's last index becomes the tile's, and
   the region's count of tiles in flight rises by one.

An end-of-burst packet or a fab reset forces a new burst by closing the
merging region at once. The next tile then finds no merging region and
opens a new one whatever its parity, and the closed region drains without
waiting for another tile. Nothing else closes the last region of a stream,
so a stream is finished with an end-of-burst packet.

At the lane, an accepted tile reads the slot's frame count n and, unless it
was dropped, raises it by one. A dropped tile changes no sum and no count.
When the tile's last word has been written back (or, for a dropped tile, when
it leaves the lane), its region's count in flight falls by one, and the slot
is done if the tile's frame index was N-1, dropped or not. The slot fields
change as listed below.

.. code-block:: text

   Event                                  Frame count   Last index   Done
   region opens                           0             none         0
   tile header accepted                   unchanged     frame        unchanged
   tile passes the lane                   n + 1         unchanged    1 if frame = N-1
   dropped tile passes the lane           unchanged     unchanged    1 if frame = N-1

A macro may drain once each of its four slots is done, or once its region is
closed with no tile in flight. Macros drain in order 0 to 3, and regions in
the order they opened. A slot whose count is 0 sends nothing. The drain
reads one word every second cycle, on odd cycles, in slot and bin order, and
sends one bin per cycle while m_axis_tready is high. A skid buffer absorbs
the read latency when ready falls. A region is free again once it is closed
and its last macro has drained.

3.6 Throughput
--------------

A tile packet is 65 beats. At 800 MHz it arrives in 81.25 ns, which is 89.4
core cycles. Ingest takes a tile as 16 rows of 8 cycles, 128 core cycles,
and every later unit also takes 128 cycles per tile. The input therefore
runs ahead of ingest, the FIFO fills and s_axis backpressure paces the
source, so at full rate a tile takes exactly 128 core cycles. Headers and
configuration packets cost ingest no cycle, because the decoder pops the
FIFO up to one beat per cycle into the beat queue ahead of ingest.

A burst boundary costs no cycle while a region is free for the next burst,
because each tile carries its region from its header and the next region
opens at the next burst's first tile. The drain sends one bin per cycle,
exactly the rate at which one-frame bursts merge. With one-frame bursts of
16 tiles whose macros finish in order 0 to 3 and m_axis_tready high, a
region is busy for about 2,800 cycles from its opening to its last drained
bin, within the 4,096 cycles that two bursts take, so ingest never waits for
a free region. A shorter burst, or a one-frame burst whose macros finish out
of order, can make the next burst's first header wait. Longer bursts leave
the drain idle for most of each burst.

3.7 Size
--------

The block was first planned at about 50,000 standard cells from an
estimate by unit. Synthesis gives about twice that, and the planned size is
corrected to about 100,000 cells at a datapath width of 2 pixels per cycle.
The cells of each unit are listed below: the first estimate, the netlist at
RTL freeze and the netlist of the current synthesis script, which carries
unread and constant bits across the kept module boundaries. Counts are leaf
cells of the synthesised netlist (``1_synth.v``), before scan, taps, the
clock tree and repair buffers.

.. code-block:: text

   Unit                      Estimate   RTL freeze   Current
   Input crossing            2,500      3,665        3,672
   Decoder and sequencer     2,000      4,609        4,469
   Ingest                    3,000      5,365        5,250
   Row DFT                   7,000      16,925       14,699
   Transposer                500        500          551
   Column DFT                9,000      23,944       23,873
   Wiener lane               20,000     38,401       38,071
   Sum store                 2,500      3,192        3,192
   Drain                     1,500      1,714        1,713
   Resets, root gate, top    -          38           43
   Total                     48,000     98,353       95,552

Most of the difference lies in the three arithmetic units. Every multiplier
of the lane and the DFTs is split into pipeline stages of at most about
600 ps at SS, so each one carries its partial-product registers, and every
wide add is mapped as a parallel-prefix adder, because a ripple carry takes
about 1 ns at SS. The lane also carries the second weight path of the
packed real bins (section 2.6). The estimate counted neither.

The width stays at 2. At 2 every unit after ingest handles one complex
value per cycle, and a tile updates in the 128 cycles that the throughput
target holds. A width of 1 would need the multipliers of the lane and of
both DFTs shared over two cycles, with their operand selection and
scheduling, which is a different microarchitecture and is not built. The
size is neither padded nor cut, and logic that reaches no endpoint is
removed where a report finds it. The sign-off's ``size`` check allows 1.5
times the planned 100,000 cells.

4 Clocking
==========

4.1 Clock domains
-----------------

The block has two clock domains, asynchronous to each other. Both clocks run
at 10 ns in the shift mode. The clocks are listed below.

.. code-block:: text

   Clock     Port      func                 shift     Logic
   core_clk  core_clk  1.1 GHz (0.909 ns)   100 MHz   behind the input FIFO's read side
   fab_clk   fab_clk   800 MHz (1.25 ns)    100 MHz   s_axis registers, input FIFO write side

In func both test_mode and scan_en are 0. In shift both are 1. The only data
crossing is the input FIFO (mfnr_input_fifo), 16 entries of 65 bits (64 data
bits and tlast) in flops, with Gray-coded pointers passed through two-stage
synchronisers. The reset crossings are given in section 5.1.

4.2 Clock gating
----------------

core_clk splits at the root into an always-on branch and a datapath branch.
The always-on branch clocks the FIFO read side, the sequencer, the drain and
the output registers. The datapath branch passes one root clock gate, which
the sequencer opens from the cycle before a tile header is accepted until no
tile is in flight and no region drains. It clocks ingest, both DFTs, the
transposer macros, the Wiener lane and the sum-store macros. Each sum-store
macro has a gate of its own, open while its region merges or drains. While
the synchronised core reset is asserted the root gate and the transposer
gates are held open and the sum-store macro gates closed, so every datapath
register sees reset edges and no macro is written.

Every gate is an integrated clock gate behind the ``mfnr_clock_gate``
wrapper, whose test enable is scan_en. Gates on register groups of the
always-on branch (the FIFO, the sequencer and the drain) are inferred at
synthesis, and the FIFO entries in the fab domain are gated by their write
enables. No gate is inferred behind the root gate, where a second gate level
would cost the tree about 250 ps of its 350 ps insertion budget (section
4.3). Registers there load through their enable muxes. The always-on branch must hold under a tenth of the
flops, because the idle power of the cells (clocks running, no tiles) must
stay within 15% of full load.

4.3 Timing targets
------------------

Setup is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold at SS and
FF. The clock and port targets are listed below.

.. code-block:: text

   Target                                     core_clk    fab_clk
   Setup uncertainty                          27 ps       38 ps
   Hold uncertainty                           8 ps        8 ps
   Insertion delay, every corner              350 ps max
   Skew, every corner                         80 ps max

   Port group       Input delay    Output delay   Reason
   s_axis_*         625 ps         560 ps         fabric bridge across the ISP
   m_axis_*         360 ps         360 ps         finishing block abuts
   scan ports       40% of period  40% of period  driven by BUFx2_ASAP7_75t_L, 4 fF load

The core tree runs from the core_clk port to every core_clk register and
macro clock pin. The port net carries only the root gate (ICGx4) and the
buffer of the always-on branch, both placed at the port, and each macro
hangs on the datapath tree through its own gate. The tree is built on M5 to
M7 with a non-default rule of double spacing, since M6 and M7 accept only
the widths of their width tables.

The always-on tree is rooted among the sequencer's gates in the north-west,
so without a branch of its own the clock of the drain's output stage would
run north and back to the channel below the band, and the tree builder
would balance the whole always-on branch to the drain's gates. The drain's
clock sinks east of the core's centre line (the m_axis registers and the
gates of the skid buffer) therefore get a branch buffer of their own next
to the core_clk pin. The tree builder delays that branch to the block's
latest sinks, and the tree stage then removes its delay buffers one at a
time from the port until the drain's latest register arrives at most 15 ps
after the mean of every core_clk register. The port registers then sit
inside the sign-off's window of 5% of the period around that mean.

Every multiplier of the
Wiener lane and the DFTs is split so that no stage holds more than about
600 ps of logic at SS in LVT cells. LVT is the default threshold voltage,
used for flops and the clock tree. SLVT cells go only where a path needs
them and stay at most 25% of logic instances, counted without fill, tap and
decap cells.

The routed ECO gives back the threshold that a path does not need. A logic
cell whose worst setup slack on the extracted routing is 40 ps or more
moves one threshold up, SLVT to LVT or LVT to RVT, with its slack read
again before each swap, and a swap that takes the cell's output slew above
200 ps at SS is undone. The ECO then repairs setup with faster thresholds
to a floor of 20 ps, which leaves a later metal-only change about 2% of
the period. Registers, clock gates, the clock tree, port buffers, tie
cells and spares keep their threshold.

The ECO repairs slew with a 10% margin on the 320 ps limit at SS. The
repair buffers by its own wire estimate, so each net that it leaves
unchanged is read again on the extraction, and where a load is over
288 ps the net's driver is sized up within its cell family, one drive
strength at a time and at most four. A step that takes a load of the
driver's own input nets over 288 ps is undone. Registers and dont_touch
cells keep their size.

4.4 Sum-store read budget
-------------------------

The sum-store read is one cycle, from the macro's clock to the capture
register, through the wire to the region's four-way select. The macros have
typical-corner views only, so their timing carries a 10% derate and every
figure in the budget below is an estimate until the routed design is timed
at SS.

.. code-block:: text

   Part                                                          ps
   Macro access                                                 218
   Wire from the pin to the select, up to 120 um, buffered      120
   Four-way select                                               50
   Capture setup                                                 25
   Setup uncertainty                                             27
   Derates (10% on the macro, 5% on cells and wires)             54
   Clock skew between macro and capture register                 80
   Margin                                                       335
   Period                                                       909

4.5 Scan
--------

Scan is full, with 16 chains from scan_in[15:0] to scan_out[15:0]. Every
register is an SDFH scan flop except the reset synchronisers and the spare
registers, which are left off the chains. A chain never mixes clock domains.
The fab domain takes its share of the chains by flop count, one chain of
1,062 flops, and the core domain the other 15, of 790 or 791 flops each.
SDFH has only the inverted output QN, so every stage inverts, and a chain
never ends on a synchroniser's first stage.

The chains are stitched twice. After global placement they follow the die
in a serpentine, which the floorplan check in CI reads. Once the clock tree
is built they are stitched again along the tree by the rule below.

- The leaves of the tree, the nets that drive register clock pins, are
  taken in depth-first order from the clock port. At every buffer or gate
  the branches are taken in order of decreasing mean clock arrival at FF.
- That order is cut into chains of equal length, so a leaf is split only
  where a cut falls in it.
- The leaves of each chain form a ring, which is opened so that the chain
  ends on a flop near its scan_out buffer, with few functional loads and a
  clock arrival at SS within 15 ps of its domain's mean where the chain
  has such a flop. A last stretch longer than 30 um gets a repeater beside
  the scan_out buffer, so that repair can buffer the stretch without
  touching the fixed port buffer.
- Inside a leaf the flops follow in nearest-neighbour order.

The rule serves hold in shift mode. A link between two flops of one leaf
shares their whole clock path, so only the skew inside the leaf counts
against it. A link between two leaves sees the on-chip variation of both
branches below their last common buffer. The depth-first order keeps
consecutive leaves on the deepest common branch, and the latest-first order
makes most links between leaves run from a later leaf to an earlier one, so
that the skew adds to their hold slack. It orders branches by their mean
arrival, so a link from the earliest leaf of one branch to the latest of
the next can still run the other way, as does the link that closes a
chain's ring. The last flop of a chain is a port register of its scan_out,
so its arrival is kept near the mean from which the port budgets count.
The scan ports stand on the south edge, so a chain whose leaves lie under
the macro band has a last stretch of up to about 190 um.

5 Resets
========

5.1 Synchronisers
-----------------

Each domain has its own active-low reset port, core_rst_n and fab_rst_n.
Every internal reset is a flop output that both asserts and releases on an
edge of its own clock. No flop has an asynchronous reset, because no ASAP7
scan flop has one, and because a reset that falls asynchronously would reach
live logic of the other domain inside its setup window. The synchronisers
are listed below. In test_mode each output follows its reset port directly,
so that scan controls every reset.

.. code-block:: text

   Reset              Domain   Source                         Stages
   core_reset         core     core_rst_n                     3
   fab_reset          fab      fab_rst_n                      3
   core_reset_fab     fab      core_reset                     2
   fab_reset_core     core     fab_reset                      2
   fab_ack            fab      fab_reset_core                 2

core_reset_fab is released from the core's own synchronised reset, so the
fab side always leaves a core reset after the core does.

5.2 Reset of the core domain
----------------------------

core_reset clears the sequencer, the configuration (black level 0, a = 0,
b = 0, N = 64), both regions (FREE), every valid bit, counter and write
strobe of the datapath, the drain, m_axis_tvalid, m_axis_tlast and
m_axis_tuser. Sums in the macros are
not cleared, since a slot whose count is 0 writes S' = B. The input FIFO's
read pointer clears while core_reset is asserted. A core reset cuts a drain
in progress. The beats already sent on m_axis stay sent, and the cut tile
ends without m_axis_tlast.

On the fab side, s_axis_tready is low while core_reset_fab is asserted, and
the write pointer clears. A beat accepted before s_axis_tready falls is an
ordinary handshake, and is lost if it is still in the FIFO when the pointer
clears. The fab side keeps an in-packet flag, which only fab_reset clears.
If a packet was open when core_reset_fab asserted, the write side discards
beats up to and including that packet's tlast after the reset ends, so that
the core restarts on a header. A core reset between packets discards nothing.

5.3 Reset of the fab domain
---------------------------

fab_reset clears the FIFO write side and the in-packet flag, and holds
s_axis_tready low. The write pointer clears only once fab_ack shows that the
core has seen the reset, so the core never reads a pointer that moves
backwards. On the core side, fab_reset_core stops FIFO reads and clears the
read pointer, so every accepted beat that the decoder has not yet taken is
lost, configuration packets among them. Beats already in the beat queue are
kept, so a tile whose 64 data beats were all decoded is merged. A tile whose
64 data beats were not all decoded is completed with zero samples and marked
dropped, and a header still waiting for a free region is discarded. The
decoder then waits for a header, so that a packet being discarded up to its
tlast does not swallow the first packet of the restarted source. The fab
reset also forces a new burst. The merging region closes, and the next tile
opens a new region whatever its parity, because the restarted source cannot
know the core's parity. The configuration and the regions that are draining
are kept.

5.4 Minimum length
------------------

Each reset port must be held low for at least 40 ns with both clocks
running at their functional frequencies, which is 32 fab_clk cycles and 44
core_clk cycles. With slower clocks the minimum is 32 fab_clk and 44
core_clk cycles, whichever is longer. The two resets may be asserted and
released in any order and with any overlap.

The longest sequence that a reset must cover is that of a fab reset, listed
below. Each crossing is counted with one extra cycle for the unknown phase
between the clocks.

.. code-block:: text

   Step                                               Cycles         ns
   fab_reset asserts                                  3 fab_clk      3.75
   fab_reset_core asserts                             3 core_clk     2.73
   fab_ack asserts                                    3 fab_clk      3.75
   write pointer clears                               1 fab_clk      1.25
   cleared pointer reaches the core                   3 core_clk     2.73
   Total                                                             14.2

A core reset needs 3 core_clk cycles to assert core_reset, 3 fab_clk cycles
for core_reset_fab, 1 fab_clk cycle to clear the write pointer and 3
core_clk cycles for the cleared pointer to reach the core before core_reset
releases, about 10.5 ns in all. Every datapath valid bit clears in the first
cycle of core_reset, since its gates are held open, so no flush of the
pipeline adds to the length. The 40 ns minimum covers the longest sequence
nearly three times over.

6 Floorplan
===========

6.1 Outline
-----------

The die is a rectangle of width to height about 1.6:1 at a starting
utilisation of 52%, counted as cells, taps and macros over the core after the
scan swap. The outline below is sized from the synthesised netlist of
102,711 cells, with every flop but the reset synchronisers' counted as its
SDFHx1 scan twin and the taps included. It is sized again from the netlist
at RTL freeze and then held.

.. code-block:: text

   Figure                    Value
   Cell area                 13,887 um2, plus 974 um2 for the scan twins
   Taps and endcaps          about 229 um2
   Macros                    11,704 um2
   Core width                287.118 um
   Core height               179.55 um (665 rows)
   Core area                 51,525 um2
   Utilisation               52%
   fakeram_256x128           16.72 um by 84.0 um, pins on one long side on M4
   fakeregfile_64x64         8.36 um by 28.0 um

6.2 Placement
-------------

The eight sum-store macros form a band along the north edge in four mirrored
pairs, each pair's pins facing one shared channel of about 14 um. Each pair
is placed as MY and then R0, and pairs abut back to back. Region 0 is the
west two pairs and region 1 the east two. The band is about 190 um wide and
84 um deep. The macro order from west to east is listed below.

.. code-block:: text

   Position   Macro   Region   Orientation   Pins face
   1          0       0        MY            east, channel 1
   2          1       0        R0            west, channel 1
   3          2       0        MY            east, channel 2
   4          3       0        R0            west, channel 2
   5          4       1        MY            east, channel 3
   6          5       1        R0            west, channel 3
   7          6       1        MY            east, channel 4
   8          7       1        R0            west, channel 4

Each region's capture register sits at the mouths of its two channels, and
the lane's write-data and address registers sit under the middle of the
band. Signals cross the macros on M5 to M7, which the macros leave free.

The logic is meant to run west to east in the order of the data flow: the
input FIFO and decoder at the west edge, ingest and the row DFT, the two
transposer macros with their pins facing the logic, the column DFT, the
Wiener lane under the middle of the band and the drain at the east edge.
No fences hold the units, so the placer decides. The one exception is the
logic that serves one sum-store macro alone (its address select and enable
decode), which is placed in the channel rows beside the macro's pins before
global placement. The pins sit about 80 um into the channel, where they
give the placer no pull, and left free that logic was placed with the
drain and lane registers up to 286 um away. It puts the FIFO,
sequencer, ingest and row DFT on the west side, the Wiener lane across the
middle and the north-west corner, and the column DFT in the south-east.

6.3 Pins
--------

The pin sides are listed below.

.. code-block:: text

   Ports                                  Edge
   s_axis_*, fab_clk, fab_rst_n           west
   m_axis_*                               east, below the band
   core_clk                               south, at the centre
   core_rst_n, scan_en, test_mode,        south
   scan_in, scan_out

Signal pins are drawn at the width of their layer's track, 24 nm on M4 and
M5. The kit allows no M4 or M5 shape of an even multiple of 24 nm in width
(rules M4.W.3 and M5.W.3), so core_clk, which is placed apart from the other
pins, has the same width.

6.4 Power grid
--------------

The grid layers are listed below. Signals route on M2 to M7 and share M5 to
M7 with the straps.

.. code-block:: text

   Layer   Use                                        Direction    Track share
   M1, M2  followpins                                 horizontal
   M4      macro supply rails, inside the macros
   M5      straps, and the macro grid over the macros vertical
   M6      straps, supply pins on the W and E edges   horizontal   35% max
   M7      straps, supply pins on the N and S edges   vertical     35% max

With no layer above M7 the chip's grid can reach the block only at its edges.
The supply pins are therefore the M7 strap ends on the north and south edges
and the M6 strap ends on the west and east edges. The sign-off configuration
names those points as power.sources, and the IR figure is never taken from a
feed along the whole length of the straps. The static drop must stay within
3% of the supply on each rail, with 5 mW for each fakeram_256x128 and 2 mW
for each fakeregfile_64x64. The run-time copies of the macro Liberty files
carry no internal power, so each macro counts with exactly those figures. A
mesh estimate with 0.544 um straps at the 35% share and feeds on four sides
gives about 2.5%, so the strap width and M5 density are set from a first IR
run.

The M2-M5 via stacks under the M5 straps leave M3 pads 132 nm by 34 nm
across the vertical M3 tracks. The technology LEF lets the router place a
wire 18 nm from them, while the kit's rules ask 25 nm from an edge of 36 nm
or less to a longer one (M3.S.2). The global route stage therefore covers
each of these pads with a routing blockage 7 nm larger on every side, and
the final stage removes the blockages before the views are written.

6.5 Layer stack
---------------

The product uses a seven-layer stack. A build-time script derives the
platform from the installed ASAP7 platform by removing M8, M9, V7 and V8 from
the technology LEF, the routing-layer settings and the extraction rules. It
changes nothing else, so the kit's DRC and LVS decks still apply. The flow
and the sign-off configuration use that copy, and the GDS must hold no shape
on M8, M9, V7 or V8.

7 Internal interfaces
=====================

The signals between units are listed below, so that each unit can be built
and tested on its own. All are in the core domain and active high.

7.1 Sequencer to ingest
-----------------------

The sequencer hands ingest exactly 64 data beats for every accepted tile,
filling with zero beats after a tile that was cut short.

.. code-block:: text

   Signal              Width  Meaning
   tile_beat_valid     1      a data beat is offered
   tile_beat_ready     1      ingest takes it (from ingest)
   tile_beat_data      64     four 12-bit pixels in 16-bit lanes, lane 0 first
   tile_beat_first     1      first beat of a tile; the fields below are valid
   tile_beat_black     12     black level of the tile's plane
   tile_beat_info      72     tile record, passed down the pipeline unchanged
   tile_beat_drop      1      on the 64th beat: the tile is dropped

The tile record ``tile_beat_info`` is
``{noise_b[31:0], noise_a[15:0], region, slot[3:0], frame[5:0], last_frame, spare[11:0]}``
from bit 71 down, where last_frame is 1 when the frame index is N-1 and the
spare bits are 0.

7.2 Column DFT to Wiener lane
-----------------------------

The column DFT hands each tile to the lane with the signals below.

.. code-block:: text

   Signal              Width  Meaning
   lane_tile_start     1      pulse, exactly 16 cycles before the tile's bin 0
   lane_tile_info      72     tile record, valid with lane_tile_start
   lane_tile_mean      12     tile mean, valid with lane_tile_start
   lane_tile_drop      1      tile is dropped, valid with lane_tile_start
   lane_bin_valid      1      high for 128 consecutive cycles, first one even
   lane_bin_index      7      bin index b
   lane_bin_re         24     real part of B
   lane_bin_im         24     imaginary part of B

7.3 Wiener lane and sequencer
-----------------------------

The lane fetches each tile's frame count from the sequencer and reports
each finished tile with the signals below.

.. code-block:: text

   Signal              Width  Meaning
   count_request       1      pulse at lane_tile_start (from the lane)
   count_region        1      region of the tile
   count_slot          4      slot of the tile
   count_drop          1      the tile is dropped; no count change
   count_value         7      n, valid the cycle after count_request (to the lane)
   tile_done           1      pulse once the tile's last word is written back (from the lane)
   tile_done_region    1
   tile_done_slot      4
   tile_done_last      1      the tile's frame index was N-1
   tile_done_drop      1

7.4 Sum store ports
-------------------

The lane and the drain reach the sum store through the ports below.

.. code-block:: text

   Signal              Width  Meaning
   lane_read           1      read request, even cycles only
   lane_write          1      write request, odd cycles only
   lane_region         1
   lane_macro          2      macro within the region
   lane_address        8
   lane_write_data     128
   lane_read_data      128    capture register, valid 2 cycles after lane_read
   drain_read          1      read request, odd cycles only
   drain_region        1
   drain_macro         2
   drain_address       8
   drain_read_data     128    capture register, valid 2 cycles after drain_read
   macro_clock_enable  8      per-macro clock gate enables (from the sequencer)

8 Verification
==============

8.1 Reference model and unit tests
----------------------------------

The reference model ``model/mfnr_model.py`` is bit-accurate to section 2 and
gives the output stream of section 3.5 for any input stream. Its Block class
is timing-free. Every beat is processed before the next, a tile passes the
lane when its last beat arrives, and a closed region drains at once. The
testbench therefore compares the order and contents of the m_axis beats,
not their timing. A core reset cuts a drain in progress (section 5.2), so
across a core reset the beats seen on m_axis must be a prefix of what the
model sent since the previous reset. Its unit tests run with
``python3 -m unittest`` in ``model/`` and check the following:

- the 2D bins against a floating-point DFT, within 64 LSB
- the weight against ``65536 * d2 / (d2 + s2)``, at most 10 LSB under and
  2 LSB over
- a 64-frame sum below 2^28 for extreme bins
- the tables of ``rtl/mfnr_pkg.sv`` and of section 2 against their formulas
- the region and slot rules, each reset and each malformed packet

The input FIFO has a unit test of its own. It resets each side in each cycle
of a pointer crossing and checks that no beat is duplicated and that the
read side never sees a pointer that moves backwards.

8.2 Testbench runs
------------------

The self-checking testbench is written from this specification and the
interface specification, not from the RTL, and checks every m_axis beat
against the model. Its runs are listed below.

.. code-block:: text

   Run            Stimulus                           Checks

   workload       bursts of 1 and of 64 frames at    FIGURE tile_cycles at most
                  full rate, m_axis_tready high      128, bins against the model,
                                                     activity for full-load power

   idle           configuration loaded, no tiles     no output, activity for idle
                                                     power

   pauses         random s_axis_tvalid gaps of 1 to  bins against the model, a
                  60 fab_clk cycles inside and       macro draining while its
                  between packets, bursts whose      region still merges, a new
                  slot 0 finishes last, and a        region's macro 0 waiting for
                  burst in each region that          its own slot 0
                  finishes every slot before the
                  input stops

   resets_core    core_rst_n at minimum length in    no handshake in reset, an
                  each cycle of a tile, between      access in the first cycle
                  packets and in each cycle of a     after it, a clean burst after
                  FIFO transfer, from a random       it
                  start state

   resets_fab     the same with fab_rst_n, and a     cut tile dropped, forced new
                  tile resent after the reset with   burst, a clean burst after it
                  the old parity

   resets_both    both resets at phase steps across  as resets_core
                  a fab_clk cycle, apart,
                  overlapping and together

   malformed      every case of the interface        each outcome, bit-exact bursts
                  specification, section 4, and a    after each case
                  slot whose frame N-1 is cut
                  short, then two clean bursts (one
                  of 64 frames)

   backpressure   random m_axis_tready stalls, some  no loss, beats held while
                  long enough that ingest waits for  stalled, s_axis backpressure
                  a free region

   dark_tiles     tiles below the black level,       s2 floor, bins against the
                  noise packets with b = 0           model

   nyquist        bursts in which only the Nyquist   per-part weights of bins 0 and
                  bins move                          1

Every run ends its stream with an end-of-burst packet. The measured figure
of the workload run is the mean number of core cycles per tile at the
s_axis port once the FIFO has filled, counted between the first beats of
the first and last measured tiles, and is printed as
``FIGURE tile_cycles N``.

8.3 Assertions
--------------

The following assertions run in every simulation:

- no read and write of one transposer address in one cycle, in the
  transposer wrapper
- no read and write of one sum-store macro in one cycle, in the sum-store
  wrapper
- a positive input to the reciprocal, in the Wiener lane
- no s_axis handshake while fab_reset or core_reset_fab is asserted, and the
  AXI4-Stream hold rule on m_axis, at the ports

8.4 Sign-off and project scripts
--------------------------------

The sign-off configuration is ``signoff/stresa_mfnr.toml``, which includes
the limits in ``signoff/stresa_mfnr.limits.toml``. Continuous integration
runs ``signoff run --only lock,design,bench,coverage,mutants``, the flow
through global placement and scan stitching, ``signoff run --early`` on the
stitched design and the floorplan check with its failing case. ``make
signoff`` rebuilds the block from a clean checkout and runs the sign-off
command with the project scripts listed below, which also state whether each
script exists yet.

.. code-block:: text

   Script check                             Target                                   Script
   scan shift simulation                    every chain shifts, allowing for the     scripts/scan_shift.py
                                            SDFH inversion
   four-state reset simulation (Icarus)     no control output unknown after reset,   tests/reset/run_reset.sh
                                            through one tile
   clock tree                               insertion delay and skew at every corner scripts/clock_tree_figures.tcl
   threshold voltage share                  SLVT at most 25% of logic instances      scripts/slvt_share.py
   idle power                               at most 15% of full load                 scripts/idle_power.py
   power breakdown                          groups, units and classes sum to the     scripts/power_breakdown.py
                                            full-load total within 0.1%
   grid track share                         M6 and M7 straps at most 35% each        scripts/grid_share.py
   upper layers                             no shape on M8, M9, V7 or V8 in the GDS  scripts/gds_layers.py
   tip spacing                              M2 and M3 facing edges at the spacing    scripts/short_edge_gaps.py
                                            that their lengths set, whole die
   ECO wires                                every unchanged net keeps its wire       scripts/eco_wires.py
   spare cells                              the rule of section 9.1                  scripts/spare_grid.py
   floorplan and scan, in CI                utilisation, keep-outs, pin sides, macro scripts/check_floorplan.py
                                            orientation, chains and routing layers

Each script fails on a bad input that the Makefile builds, in the target of
the same name with ``-fault`` appended: for example ``slvt-share-fault`` (a
third of the logic swapped to SLVT), ``grid-share-fault`` (every M7 strap
doubled), ``spare-grid-fault`` (one spare group moved 40 um),
``power-breakdown-fault`` (a missing VCD and a cut instance table) and
``floorplan-check-fault`` (s_axis_tready moved to the east edge) and
``short-edge-gaps-fault`` (nine M2 and M3 pairs below the die, five of them
under their limit).

The kit's design rules set the M1 to M3 spacing of two facing edges by
their lengths, as listed below. The flow's KLayout deck, which the sign-off
command runs, writes S.2 under a blank rule name, selects for it only pairs
with no edge of 36 nm or more, and has no S.5, so the sign-off never
measures these gaps. ``scripts/short_edge_gaps.py`` measures them on M2 and
M3 over the whole GDS. M1 is left out because the kit's cells and their
abutment break its tip rules already.

.. code-block:: text

   Rule   Facing edges                                   Spacing (nm)
   S.1    both over 36 nm                                18
   S.2    one of 36 nm or less, the other over 36 nm     25
   S.3    both from 24 nm to 36 nm                       27
   S.4    both under 24 nm                               31
   S.5    one under 24 nm, the other from 24 to 36 nm    31

9 Spare cells and metal-only changes
====================================

9.1 Spare cells
---------------

Groups of spare cells are placed over the standard-cell area after the scan
swap and before global placement, and are fixed there, so the placer works
around them. A fix after tape-out can then be made by connecting spares with
metal alone, keeping every base layer of the released masks. The stage is
``flow/spare_cells.tcl``.

Each group holds the cells listed below. The mix follows the cell use of the
release 1.1 netlist, whose commonest logic cells are inverters (10,381),
XNOR2 (10,235), buffers (7,580), AO21 (7,539), NAND2 (6,415), AND2 (5,695),
XOR2 (3,923) and NOR2 (3,682), with 12,914 SDFHx1 registers and 111 clock
gates. The AOI and OAI gates give the inverting forms that a gate-level
patch needs most often.

.. code-block:: text

   Kind     Cell                  Count   Kind     Cell                  Count
   inv1     INVx1_ASAP7_75t_R     2       oai21    OAI21x1_ASAP7_75t_R   2
   inv2     INVx2_ASAP7_75t_R     1       xor2     XOR2x1_ASAP7_75t_R    1
   buf2     BUFx2_ASAP7_75t_R     1       xnor2    XNOR2x1_ASAP7_75t_R   1
   buf4     BUFx4_ASAP7_75t_R     1       and2     AND2x2_ASAP7_75t_R    1
   nand2    NAND2x1_ASAP7_75t_R   2       ao21     AO21x1_ASAP7_75t_R    1
   nor2     NOR2x1_ASAP7_75t_R    2       dff      SDFHx1_ASAP7_75t_L    2
   aoi21    AOI21x1_ASAP7_75t_R   2       icg      ICGx1_ASAP7_75t_L     1
   tielo    TIELOx1_ASAP7_75t_R   2       tiehi    TIEHIx1_ASAP7_75t_R   1

A group has 23 cells, 20 of them logic. Spares are regular threshold, and
the register and clock gate are low threshold, like the design's own
registers, so a spare never adds to the SLVT share and a spare register
times like the register that it replaces or joins.

The rule is as follows.

- Count. About 1% of the block's logic instances are spares.
- Grid. Group centres lie on a grid of 8 columns by 5 lines over the core
  (about 35 um apart), and a point that falls under a macro or within its
  2 um halo is dropped. The free rows are then sampled every 2 um along
  every eighth row, and a sample farther than 26 um from every centre gets
  a group of its own, which covers the channels between the sum-store
  macros and the strips beside them. No placed logic cell lies
  more than 30 um from a group centre, and every unit's region holds a
  group.
- Ties. Every input of a group is tied low through one of the group's two
  TIELO cells, at most 23 pins each, so no input floats and no tie net
  breaks the flow's fanout limit of 32. The TIEHI cell's output is left
  open for a patch that needs a constant 1. Outputs of spares are open.
- Clocks. The spare registers' CLK, D, SE and SI and the spare clock gate's
  CLK, ENA and SE are tied low, so no spare toggles, none loads the clock
  tree, and none is timed.
- Scan. Spare registers are left off the scan chains. A register connected
  by a patch is then outside scan, which the patch's record must state.
- Protection. Spares and their tie nets are dont_touch, so no resizing,
  buffering, threshold swap, hold repair or dead-logic removal touches
  them, and they keep their place through every legalisation.

The spares are layout cells, like the taps, and the sign-off reads them as
such. The size check counts the synthesised netlist, which has no spares.
Equivalence and the RTL comparison prove the outputs, registers and macro
inputs of the synthesised netlist, and a spare reaches none of them, so the
proof leaves it out. The structure check finds no undriven net, since every
spare input is tied and every spare output is left without a net.
Placement, power and IR drop count the spares with every other cell. No
sign-off entry names them.

``scripts/spare_grid.py`` (``make spare-grid``) checks the rule on the final
database: the share, each group's contents and ties, open outputs, fixed
placement and dont_touch, no spare under a macro or its halo, the distance
from every placed logic cell to its nearest group, and a group in every
unit's region.

9.2 Metal-only ECO stage
------------------------

A metal-only ECO changes the function of a released block by wiring the
spare cells of section 9.1, so that only the masks from M1 up are made
again. The stage (``flow/metal_eco.tcl``) reads the release database, the
release's own extraction and a change script (``ECO_CHANGE``). It writes
``final.odb``, ``final.def``, ``final.v`` and ``final.spef`` of the new
layout, and ``final.gds`` is merged from that DEF by the flow's own GDS
step, in a flow variant of its own. ``make drill-layout`` runs it for the
change in ``eco/drill/change.tcl`` into ``build/drill``, from
``build/flow/final.odb`` unless ``METAL_RELEASE_ODB`` names another
release.

The change script may create nets, disconnect pins and connect pins of
spare cells, tie cells and existing logic, and nothing else. No instance
may be added, removed, moved, flipped, resized or given another threshold,
and that includes fillers, tap cells and decaps. A spare is free while its
outputs are open and its inputs are on one of its group's tie nets, and
each gate of the change takes the nearest free spare of its kind to the
pins that it joins. A spare register is taken by the centre of the clock
leaf that it joins, because every sink of that leaf is delayed by the wire
that the new sink adds. The stage compares the master, location,
orientation and placement status of every instance with the release after
the change, after mending and before it writes the database, and stops on
any difference.

Slew and hold are mended with spare buffers only, on placement estimates
of the changed nets. The estimates read low on the scratch run of the
stage (325 ps of slew where the extraction found 448, and 10.7 ps of hold
where it found -8.0), so the margins are wide. The rules are listed below.

.. code-block:: text

   Check                               Limit                      Mend
   load slew of a changed net          240 ps (320 ps less 25%)   a spare BUFx4 takes the loads that the
                                                                  change added to the net
   hold at a data pin on a changed     20 ps                      spare BUFx2 cells in front of the pin, one
   net                                                            at a time while setup keeps 100 ps

Only the changed nets are routed. Every other routed net is held as
special wiring (its paths and the router's patches) during incremental
global and detailed routing, as in the 13_eco stage, and gets its own wire
back afterwards. Timing in the func mode is reported at SS and FF from the
release's extraction before the change and from the stage's own extraction
after the route. The stage fails, with its files written for the
diagnosis, on a setup or hold miss at either corner that is new or worse
than the release's, and on more slew violations than the release has. A
release that already misses is judged against its own figure, because a
metal-only change cannot repair it.

The checks below compare the ECO's files with the release. Each has a
failing case that the Makefile builds.

.. code-block:: text

   Target                    Proves                                         Failing case
   drill-base-layers         every layer of the kit's layer properties      one inverter moved by a site
                             below M1 and outside the metal stack, and      in a copy of the ECO's GDS
                             every layer that they do not name, holds the
                             same flattened shapes in both GDS files
   drill-instances           every release instance is in the ECO database  one cell swapped to its SLVT
                             with the same master, location, orientation    twin in a copy of the ECO's
                             and status, and none is added                  database
   drill-wires               only the nets whose pins the change moved have eco-wires-fault (a stub on one
                             other wires, and no neighbour is routed again  held net)

Together they show that the base masks are unchanged and that the wiring
differs only on the changed nets. They do not prove the new function,
which the sign-off's equivalence and simulation groups check on the ECO's
netlist, and a spare register joined by a change is off the scan chains.

9.3 Metal-only ECO drill
------------------------

The drill shows that a change of logic in the core_clk domain can be made
in the wiring layers alone, with spare cells. It is not a product change.
The RTL, the model, the test cases and the interface specification keep
bit 11 of m_axis_tuser at 0, and the drill's change is a patch
(``eco/drill/tile_parity.patch``) that is applied to a copy of the tree.

In the drill, m_axis_tuser[11] is the tile parity. The register
tile_parity in the drain is clocked by the always-on core_clk and cleared
by the synchronous core reset, as m_axis_tvalid is. It turns in every
cycle in which a beat with m_axis_tlast transfers, that is with
m_axis_tvalid, m_axis_tready and m_axis_tlast all high. Bit 11 is driven
by the register directly and not through the tuser beat register, so the
first tile after a core reset leaves with bit 11 at 0, the second with 1,
and so on. The bit changes only when a beat transfers, so it holds while a
beat is stalled, as the AXI4-Stream hold rule requires. A fab reset leaves
it unchanged. The change needs one spare register and a few spare gates.
The drill's model gives bit 11 for every beat, clears it in
``core_reset()`` and keeps it in ``fab_reset()``.

The bench runs of the drill are listed below with what each shows of
bit 11. Every other bit of every beat is checked as in section 8.2.

.. code-block:: text

   Run            Expected tiles  Bit 11 behaviour checked
   workload       144             parity over back-to-back tiles at full rate
   backpressure    62             parity held while beats are stalled
   malformed       29             parity kept across a fab reset
   resets_core    144             parity cleared by 24 core resets
   resets_both    164             parity cleared by 24 resets of both domains

The other runs are left out. After a fab reset in resets_fab the number of
drained tiles of the burst in progress depends on timing, and the bench
accepts any of them. The parity of every later tile depends on that number,
which the expected output cannot state. The generator compares the possible
outcomes of that run without bit 11. idle drains nothing, and pauses,
dark_tiles and nyquist exercise arithmetic that the drill does not touch.

The drill is built by the targets below. Each works on its own copy under
``build/drill`` and never on ``build/flow``.

.. code-block:: text

   Target                      Result
   drill-source                the committed rtl, model, tests, tb, doc and design.json copied to
                               build/drill/src, the patch applied, the cases regenerated by the
                               copy's generator and the copy's model tests run
   drill-bench                 sign-off design and bench checks of the drill, which must pass
   drill-bench-released        the drill RTL against the released cases, where every run must
                               fail on bit 11 of m_axis_tuser alone
   drill-bench-released-rtl    the released RTL against the drill's cases, judged the same way
   drill-bit11-fault           the bit 11 check rejecting a passing run and a slot mismatch
   drill-reset-four-state      the four-state reset simulation with the drill's drain, and its
                               failing case (-fault) in which tile_parity has no reset
   drill-synth                 the product's synthesis stage on the drill RTL, written to
                               build/drill/1_synth.v
   drill-power-sources-check   the feed points of the drill configuration equal to those of the
                               release grid

The drill's sign-off configuration is ``signoff/stresa_mfnr_drill.toml``. It
includes the same locked limits as the product and names the drill copy as
the design, ``build/drill/1_synth.v`` as the synthesis netlist, and
``build/drill/final.odb`` and ``build/drill/final.gds`` as the layout.
m_axis_tuser[11] is not a constant output there. The layout is compared
with the release database, and its ports, placement, base layers, pins,
pin order and outline must not change. The clock tree is not held, because
the spare register becomes a new core_clk sink.

10 The 1.2 GHz grade
====================

The block has a second speed grade with core_clk at 1.2 GHz. It is the same
design as the 1.1 GHz product. The RTL (at ``PIXELS_PER_CYCLE = 2``), the
outline, macro placement, pin sides, power grid, scan structure and spare
cells are kept, and so are fab_clk at 800 MHz, the shift mode, the
uncertainties and derates, and the stream port budgets in ps. The grade's
sign-off level is ``stresa_mfnr_1200``, configured by
``signoff/stresa_mfnr_1200.toml``, which includes the limits in
``signoff/stresa_mfnr_1200.limits.toml``. Those limits differ from the
product's only in the core period and the macro power. The 1.1 GHz product
keeps its level ``stresa_mfnr`` and every figure of sections 1 to 9.

10.1 Clock and settings
-----------------------

In func, core_clk runs at 1.2 GHz. Its period of 1 / 1.2 GHz = 833.3 ps is
taken as 833 ps. Every other figure of sections 4.1 and 4.3 holds for the
grade. The clocks of the grade are listed below.

.. code-block:: text

   Clock     Port      func                 shift
   core_clk  core_clk  1.2 GHz (0.833 ns)   100 MHz
   fab_clk   fab_clk   800 MHz (1.25 ns)    100 MHz

Both grades are built from one checkout. ``GRADE=stresa_mfnr_1200`` on the
make command line selects the grade for any target, and its build folder is
``build/stresa_mfnr_1200``. Each grade's settings stand in
``flow/grades/GRADE.mk``. The settings of the two grades are listed below.

.. code-block:: text

   Setting                                  Variable                 1.1 GHz   1.2 GHz
   Core period                              CORE_PERIOD_PS           909 ps    833 ps
   Synthesis target                         ABC_CLOCK_PERIOD_IN_PS   909 ps    833 ps
   SLVT share target, placement recovery    SLVT_RECOVER_TARGET      22%       24%
   SLVT share that stops ECO setup swaps    SLVT_ECO_LIMIT           24.5%     24.5%
   Timing net weights in global placement   GPL_REWEIGHT_OVERFLOW    placer's  64, 30%
   Routed ECO setup floor                   ECO_SETUP_FLOOR          20 ps     20 ps
   Routed ECO threshold recovery floor      ECO_RECOVER_FLOOR        40 ps     60 ps
   Setup swaps again after the ECO repair   ECO_SETUP_AFTER_REPAIR   off       on
   Drain clock branch from the port         CTS_DRAIN_BRANCH         on        on
   Flow threads                             NUM_CORES                12        8

The synthesis target reaches ABC as its delay target, which the flow's
speed script does not use, so both grades synthesise to the same netlist
and part at placement. The recovery floor is the worst setup slack at or
above which the routed ECO moves a logic cell one threshold slower
(section 4.3). The grade's global
placement weights the timing-critical nets again at 64% and 30% overflow.
With the placer's own points its second pass came at 19%, and the placement
then diverged, its wire length growing from 438 to 822 mm before it reached
its overflow target. With ECO_SETUP_AFTER_REPAIR on, the ECO's setup swaps
to faster thresholds run a second time after its clock moves and its slew
and hold repair, which come after the first swaps and can take a path back
under the floor. The drain branch is described in section 4.3. The thread
count is a grade setting because the stages after scan stitching depend on
it, and each grade's databases are built at its own count only. The
functional SDC (``constraints/stresa_mfnr_func.sdc``) is one file for both
grades and takes the core period from CORE_PERIOD_PS. The shift SDC is the
product's.

10.2 Sum-store read budget
--------------------------

The sum-store read of section 4.4 keeps every part of its budget, and the
76 ps by which the period shrinks come out of the margin. The macros have
typical-corner views only, so every figure below is an estimate until the
grade's routed design is timed at SS, as in section 4.4. The budgets of both
grades are listed below.

.. code-block:: text

   Part                                                       1.1 GHz   1.2 GHz
                                                                   ps        ps
   Macro access                                                   218       218
   Wire from the pin to the select, up to 120 um, buffered        120       120
   Four-way select                                                 50        50
   Capture setup                                                   25        25
   Setup uncertainty                                               27        27
   Derates (10% on the macro, 5% on cells and wires)               54        54
   Clock skew between macro and capture register                   80        80
   Margin                                                         335       259
   Period                                                         909       833

The fixed parts sum to 574 ps, which leaves 833 - 574 = 259 ps of margin.

10.3 Port budgets
-----------------

The m_axis inputs and outputs keep 360 ps of external delay. The s_axis
ports are on fab_clk and keep their budgets of section 4.3. The scan ports,
scan_en and test_mode keep 40% of the period, rounded up to a whole ps.
40% of 833 ps is 333.2 ps, which gives 334 ps (364 ps at 909).

The port budgets of both grades are listed below in ps. The internal time
is the period less the external delay and the setup uncertainty. For an
output it counts from the clock edge at the port, and the last column takes
off a launch register at the 350 ps insertion limit with 5% OCV on its
clock, 350 + 17.5 = 367.5 ps.

.. code-block:: text

   Ports                         Clock      External delay     Internal time      After a register
                                            1.1 GHz  1.2 GHz   1.1 GHz  1.2 GHz   1.1 GHz  1.2 GHz
   m_axis_* inputs               core_clk   360      360       522      446       -        -
   m_axis_* outputs              core_clk   360      360       522      446       154.5    78.5
   scan_in, scan_en, test_mode   core_clk   364      334       518      472       -        -
   scan_out                      core_clk   364      334       518      472       150.5    104.5
   s_axis_* inputs               fab_clk    625      625       587      587       -        -
   s_axis_* outputs              fab_clk    560      560       652      652       284.5    284.5

An input path from m_axis_tready has 833 - 360 - 27 = 446 ps. An m_axis
output register at the insertion limit leaves 446 - 367.5 = 78.5 ps for its
clock-to-output, the port buffer and the wire, which is too little to rely
on. The always-on port registers are therefore clocked early in the skew
window, at most about 280 ps at SS, which leaves 446 - 280 - 14 = 152 ps.
Because the budgets count from the mean clock arrival at the registers, a
port register is charged only its lateness against that mean, and the port
registers are kept inside the sign-off's window of 5% of the period around
it. In the fourteenth full run the grade's mean was 279.3 ps at SS and
its latest port register arrived at 298.1 ps.

The drain's clock branch of section 4.3 keeps the port registers inside
the grade's window of 41.65 ps. The m_axis registers are left where the placer puts
them, at the east end of the drain about 95 um from their pins, since the
path from m_axis_tready into the same registers needs the time that a move
to the pins would add.

A scan_out path in func has 833 - 334 - 27 = 472 ps after the clock edge at
the port, and 104.5 ps after a register at the insertion limit. Each chain
must therefore end on a flop next to its scan_out pin (section 4.5).

10.4 Power and IR drop
----------------------

The macro power of section 6.4 scales with the clock. The 1.1 GHz figures
are multiplied by 1.2 / 1.1 and rounded up to a tenth of a mW, as listed
below.

.. code-block:: text

   Macro               Count   1.1 GHz    x 1.2 / 1.1   1.2 GHz    Total at 1.2 GHz
   fakeram_256x128     8       5.0 mW     5.45 mW       5.5 mW     44.0 mW
   fakeregfile_64x64   2       2.0 mW     2.18 mW       2.2 mW      4.4 mW
   All macros                  44.0 mW                             48.4 mW

Cell dynamic power is expected to rise by about 9% (1.2 / 1.1 = 1.09), and
leakage by the extra SLVT cells that the 24% recovery target leaves. The
static drop of 2.44% at 1.1 GHz (release 1.3, tenth full run) is then
expected at about 2.44% x 1.09 = 2.66%, or about 2.7% with the extra
leakage, within the 3% limit. These are expectations, and the figures of
the grade's own sign-off run replace them. The idle power limit of 15% of
full load, the 35% track share of the M6 and M7 straps and the 25% SLVT
cap are unchanged.

10.5 Resets and throughput
--------------------------

The reset minimum of section 5.4 stays 40 ns, which is 32 fab_clk cycles
and 48 core_clk cycles at 1.2 GHz. With slower clocks the minimum is 32
fab_clk or 48 core_clk cycles, whichever is longer. The sequences of
section 5.4 shorten with the core period. A fab reset takes 7 fab_clk and
6 core_clk cycles, 8.75 + 5.0 = 13.75 ns, and a core reset 4 fab_clk and 6
core_clk cycles, 5.0 + 5.0 = 10.0 ns, so 40 ns still covers both.

A tile packet of 65 beats takes 65 x 1.25 = 81.25 ns at 800 MHz, which is
97.5 core cycles at 1.2 GHz (89.4 at 1.1 GHz). The core remains the
bottleneck at 128 cycles per tile, and the throughput bound of section 3.6
stands.

10.6 Pipeline changes
---------------------

The grade currently elaborates the released RTL, which has no grade
parameter. An RTL change for the grade is made behind a parameter whose
default elaborates exactly to the released structure, so that the 1.1 GHz
netlist does not change, and the grade's settings select the other value.

A lane stage added for the grade must keep the distance from a sum-store
read to the write-back of the same word odd and under 128 cycles (section
3.4). Stages are therefore added in pairs, or a single stage is balanced by
one register on the write-back path. A single stage on its own makes the
distance even, and the write-back of word m then falls in an even cycle, in
which the lane reads another word of the same single-port macro. The
sum-store wrapper asserts for each macro that no read and write meet in one
cycle (section 8.3), and ``make sum-store-parity-fault`` shows the
assertion failing on a copy of the RTL with an even distance.

Throughput stays 128 cycles per tile at both parameter values, and the
testbench of section 8.2 must pass at both.
