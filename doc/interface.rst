.. ==========================================================================
.. interface.rst
.. Ports, packets and port behaviour
.. ==========================================================================

===================================
Stresa-MFNR interface specification
===================================

1 Ports
=======

Stresa-MFNR takes raw Bayer tiles on a 64-bit AXI4-Stream in the fab_clk
domain and sends merged bins on a 64-bit AXI4-Stream in the core_clk domain.
Its ports are listed below.

.. code-block:: text

   Port               Dir  Width  Clock     Edge    Function
   core_clk           in   1                south   core clock, 1.1 GHz
   core_rst_n         in   1      async     south   core reset, active low
   fab_clk            in   1                west    fabric clock, 800 MHz
   fab_rst_n          in   1      async     west    fabric reset, active low
   s_axis_tdata       in   64     fab_clk   west    tile input data
   s_axis_tvalid      in   1      fab_clk   west
   s_axis_tlast       in   1      fab_clk   west    last beat of a packet
   s_axis_tready      out  1      fab_clk   west
   m_axis_tdata       out  64     core_clk  east    one bin: imaginary 63:32, real 31:0
   m_axis_tvalid      out  1      core_clk  east
   m_axis_tlast       out  1      core_clk  east    last bin of a tile
   m_axis_tuser       out  16     core_clk  east    tile slot and frame count
   m_axis_tready      in   1      core_clk  east
   scan_en            in   1                south   scan shift enable
   test_mode          in   1                south   reset bypass for test
   scan_in            in   16               south   scan chain inputs
   scan_out           out  16               south   scan chain outputs

Both streams follow the AXI4-Stream handshake. A beat transfers in a cycle
where tvalid and tready are both high, and once m_axis_tvalid is high,
m_axis_tdata, m_axis_tlast and m_axis_tuser hold until the beat transfers or
a core reset clears it. In func mode scan_en and test_mode must be 0.

2 Input packets
===============

2.1 Formats
-----------

Every packet starts with a header beat whose bits 63:56 hold its tag, and
ends with tlast. Configuration packets are one beat long. A tile packet is
its header and 64 data beats. The tags and their fields are listed below.
Bits not listed are reserved, sent as 0 and ignored.

.. code-block:: text

   Tag   Packet         Beats  Header fields
   0x01  black level    1      black[0] 11:0, black[1] 23:12, black[2] 35:24, black[3] 47:36
   0x02  noise model    1      a 15:0 (unsigned), b 47:16 (unsigned)
   0x03  burst          1      N 6:0, frames per burst, 1 to 64
   0x04  tile           65     slot 3:0, plane 5:4, frame 13:8, parity 16
   0x05  end of burst   1      none

A data beat of a tile carries four 12-bit pixels in 16-bit lanes, lane 0 in
bits 15:0 first. The upper four bits of each lane are ignored. Row y of the
tile is data beats 4y to 4y+3, and pixel x of the row is in beat 4y + x/4,
lane x mod 4.

2.2 Bursts
----------

A burst is one tile packet for each frame of each slot that the source
sends, with frame indices 0 to N-1 rising within each slot. Every tile of a
burst carries the same parity, and the parity changes from one burst to the
next. A burst packet sets N for the bursts that open after it, and black
level and noise packets apply to the tiles whose header is decoded after
them. The configuration after a core reset is given in the block
specification, section 5.2.

A region drains macro by macro as its slots finish (block specification,
section 3.5), and the last region of a stream drains once it is closed. The
source finishes a stream with an end-of-burst packet, because nothing else
closes that region.

3 Output stream
===============

Each drained tile leaves as 128 beats, one bin per beat in the bin order of
the block specification (Stresa-MFNR burst merge specification, section 2.5).
The beat holds the 32-bit sums of the bin's parts. m_axis_tlast marks bin
127. m_axis_tuser holds the tile slot in bits 3:0 and the number of frames in
the sum (1 to 64) in bits 10:4, with bits 15:11 zero. A slot with no merged
frame sends nothing.

Tiles leave in drain order. Regions are taken in the order they opened, and
within a region macro 0 (slots 0 to 3) to macro 3 (slots 12 to 15), slots in
order. A macro drains once each of its four slots has passed its frame N-1,
or once its region is closed with no tile in flight.

4 Malformed packets
===================

A malformed packet is discarded whole and changes no configuration. Beats
that are discarded are never decoded, whatever their top byte holds. The
cases and their outcomes are listed below.

.. code-block:: text

   Case                                         Outcome

   unknown tag (0x00, 0x06 to 0xFF)             beats discarded up to and including tlast, which
                                                may be on the header

   one-beat packet (tags 0x01, 0x02, 0x03,      header ignored, and beats discarded up to and
   0x05) without tlast on its header            including the next tlast

   burst packet with N = 0 or N = 65 to 127     discarded, N unchanged

   accepted tile with tlast on its header or    tile completed with zero samples and dropped,
   before its 64th data beat                    and the next beat decoded as a header

   accepted tile without tlast on its 64th      tile dropped, and beats discarded up to and
   data beat                                    including the next tlast

   tile header with frame >= N, or not above    tile discarded with its data beats up to and
   the slot's last accepted frame               including tlast, whatever their number

Step 1 of the header rules (block specification, section 3.5) runs before
the frame index is checked. A discarded tile of the other parity therefore
still closes the merging region and opens a new one.

A dropped tile still passes down the pipeline, changes no sum and no frame
count, and finishes its slot if its frame index is N-1. Its frame index is
its slot's last accepted index, so a resent copy of it is discarded.

5 Requests that meet
====================

Where two requests can meet on one resource, or two events can reach the
block in either order, the outcome is fixed as below.

.. code-block:: text

   Requests                                     Outcome

   transposer read and write of one address     never happens (block specification, section
   in one cycle                                 3.3), and the wrapper asserts it

   lane read and lane write of one sum-store    never in one cycle, because reads fall on even
   macro                                        cycles and writes on odd cycles

   lane write and drain read in one cycle       always to different macros

   lane and drain on one region's capture       lane on even cycles, drain on odd cycles
   register

   lane and drain on one sum-store macro        never, because a macro drains only once no tile
                                                can merge into it

   two tiles of one slot in succession          the second reads each word after the first has
                                                written it back

   burst packet in mid-burst                    the merging region keeps its N, and the new N
                                                applies to the next region opened

   black level or noise packet in mid-burst     applies to tiles whose header is decoded later

   end-of-burst packet                          closes the merging region at once, which then
                                                drains, and the next tile opens a region
                                                whatever its parity

   end-of-burst packet with no region merging   no effect

   tile header that must open a region while    the merging region closes and the header waits,
   none is free                                 with s_axis backpressure once the input FIFO is
                                                full

   m_axis_tready low                            the drain stalls with no loss, and merging goes
                                                on until a region is needed

   core reset alone in mid-traffic              configuration to defaults, both regions free and
                                                undrained sums lost. A drain in progress is cut
                                                without m_axis_tlast. A packet open at the reset
                                                is discarded up to and including its tlast

   fab reset alone in mid-traffic               a tile cut short is dropped, and the merging
                                                region closes and drains. Configuration and
                                                draining regions are kept, and the next beat is
                                                decoded as a header

   fab reset while a header waits for a         the header is discarded
   region

   both resets low at once, whichever fell      as a core reset, except that no beat is
   first                                        discarded after it

   s_axis beat in the first cycle that          accepted and decoded as a header, unless a core
   s_axis_tready is high after a reset          reset alone cut a packet, whose remaining beats
                                                are then discarded

   m_axis_tready in the first core_clk cycle    no effect, since m_axis_tvalid is low
   after a core reset

The outcome of each reset in full is given in the block specification,
sections 5.2 and 5.3.

6 Resets
========

Each reset port must be held low for at least 40 ns, which is 32 fab_clk
cycles and 44 core_clk cycles at the functional frequencies (block
specification, section 5.4). The ports' behaviour during and after each
reset is listed below. Each bound counts from the port's edge and includes
one cycle for the phase of the asynchronous edge.

.. code-block:: text

   Event              s_axis_tready                         m_axis_tvalid
   core_rst_n falls   low within 4 core_clk cycles and      low within 4 core_clk cycles
                      then 4 fab_clk cycles
   core_rst_n low     low                                   low
   core_rst_n rises   high within 4 core_clk cycles and     low until a region drains
                      then 4 fab_clk cycles
   fab_rst_n falls    low within 4 fab_clk cycles           unaffected
   fab_rst_n low      low                                   unaffected, and the region closed by
                                                            the reset drains
   fab_rst_n rises    high within 5 fab_clk cycles          unaffected

m_axis_tlast and m_axis_tuser are reset to 0 together with m_axis_tvalid.
m_axis_tdata is not reset and is undefined while m_axis_tvalid is low.

With both resets low, s_axis_tready stays low until both internal resets
have released. No s_axis beat is accepted while fab_reset or core_reset_fab
is asserted. A beat accepted between a port's fall and the fall of
s_axis_tready is an ordinary handshake, which the reset may then lose as
the block specification, sections 5.2 and 5.3, describes.
