.. ==========================================================================
.. design_review.rst
.. Review findings and their coverage
.. ==========================================================================

=========================
Stresa-MFNR design review
=========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases through
it, and the specification was reviewed a second time once its pipeline and
reset rules were written. Rows R1 to R10 come from the first review and S1 to
S5 from the second. Rows L1 and L2 come from the first clock tree and the
four-state reset simulation, and change the plan's clock gating and reset
rules. Rows C1 to C3 come from the full runs and change the plan's size,
sum-store placement and clock structure. Rows H1 to H3 come from reading
the release 1.0 hand-off as chip integration would, and change the timing
models and the routed ECO. Rows E1 to E4 come from reading release 1.1 in
the same way, and add spare cells, the metal-only ECO and port transition
limits, and index the models by input transition. Rows P1 to P6 come from
release 1.3's power recovery, from a review of its scan order and
constraint changes before its full run, and from the routed ECO's
threshold recovery. Rows G1 to G4 come from a review of the 1.2 GHz
grade's budgets at 0.833 ns before its first run. Each fix is now in the Stresa-MFNR burst merge
specification or the Stresa-MFNR interface specification, at the section
given. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A pause of s_axis_tvalid inside a tile starves ingest. A free-running
       row DFT takes the gap as samples, the column read overtakes its own
       tile's writes, and an odd gap puts a read and a write of one
       single-port macro in one cycle.
     - high
     - Rows enter the row DFT whole on the even phase, the row DFT and the
       transposer's write side carry a valid bit, and sum-store reads fall on
       even cycles and writes on odd cycles (sections 3.2 to 3.4).
     - pauses, transposer and sum-store wrapper assertions
   * - R2
     - Swapping regions only once the old region's last tile is written
       idles ingest at every burst boundary, about 128.1 cycles per tile
       with 64-frame bursts and 134 to 139 with one-frame bursts. A
       whole-region drain keeps a one-frame region busy for about 4,300 of
       the 4,096 cycles available.
     - high
     - Each tile carries its region from its header, the next region opens
       at the next burst's first tile, the drain runs one macro behind the
       merge on odd cycles, and the decoder pops ahead into a beat queue
       (sections 3.5 and 3.6).
     - workload, with one-frame and 64-frame bursts
   * - R3
     - The root clock gate is closed in core reset, so datapath registers
       see no reset edge. Stale strobes then write region 0 or count a tile
       that never came.
     - high
     - The root and transposer gates are held open and the sum-store gates
       closed during core_reset, and every valid bit, counter and write
       strobe has a synchronous reset (sections 4.2 and 5.2).
     - resets_core from a random start state, the bench on the netlist, the
       four-state reset simulation
   * - R4
     - Finding the end of a burst by counting packets fails when a tile
       loses its tlast. The next packet is swallowed, the next burst's first
       tile merges into the old region, and a slot can reach 65 frames.
     - high
     - Tiles carry a frame index and a burst parity, a parity change closes
       the region, a frame that is N or more or not above its slot's last is
       discarded, and m_axis_tuser carries each slot's own count (section
       3.5, interface section 4).
     - malformed, model unit tests
   * - R5
     - A registered s_axis_tready falls only at the fab edge after a reset
       asserts, and that edge is itself a handshake. On a release of both
       resets the fab side can accept a beat before the core leaves reset.
     - medium
     - s_axis_tready is low while fab_reset or core_reset_fab is asserted,
       and the fab copy of the core reset releases after the core's own.
       The asynchronous assertion first proposed was replaced by the S3 fix,
       so the latency from a port's fall to s_axis_tready is stated
       (interface section 6).
     - resets_core, resets_fab and resets_both at phase steps, the FIFO's
       handshake-in-reset assertion
   * - R6
     - On a dark tile the mean after black-level subtraction is negative
       (black level 64, mean 60 DN, a = 2, b = 6 gives s2 = -2), so the
       reciprocal's input is zero or negative and the sum saturates.
     - medium
     - The mean is clamped at 0 and s2 at one LSB (sections 2.2 and 2.6).
     - dark_tiles (bit-exact, b = 0 and tiles below black level), model
       unit tests; the clamp makes the input at least 1 by construction, so
       no separate assertion is kept
   * - R7
     - The packed bins 0 and 1 each carry two real bins. With one shared
       weight, a steady DC bin is replaced by its estimate when only the
       Nyquist bin moves.
     - low
     - Bins 0 and 1 get a weight per part (section 2.6).
     - nyquist, model unit tests
   * - R8
     - The block's grid can be fed only at its edges, yet a feed along every
       M7 strap reads 1 to 2 mV. With edge feeds on two sides and the macro
       power counted both in the Liberty files and in the sign-off
       configuration, the drop reaches 3.1%.
     - medium
     - Supply pins and power sources at the M7 strap ends on the north and
       south edges and the M6 strap ends on the west and east edges, macro
       Liberty copies without internal power, strap width and M5 density set
       from a first IR run (section 6.4).
     - sign-off IR check with the edge sources, grid note script
   * - R9
     - An outline sized from plain flops reads about 54% after the scan swap
       and the taps, against the 52% fixed at RTL freeze.
     - low
     - The outline is sized with every flop as SDFHx1 and the taps included
       (section 6.1).
     - CI floorplan check on the placed design, ``signoff run --early``
   * - R10
     - The sum-store read budget took 25 ps of OCV, but the macros' views
       are typical-only and take a 10% derate, about 54 ps.
     - low
     - The budget carries 54 ps of derates and 335 ps of margin, marked as
       an estimate (section 4.4).
     - routed timing of the sum-store read at SS, in the run records
   * - S1
     - With the column read starting on the first even cycle after the last
       row write, the next tile at full rate writes each transposer address
       in the very cycle that the read visits it.
     - high
     - The read starts at W + 6, during the last row's writes, and stays two
       cycles ahead of the next tile's write of each address (section 3.3).
     - transposer wrapper assertion, workload and pauses at full rate
   * - S2
     - A core reset between packets threw away the next good packet, because
       the write side discarded beats up to the next tlast after every core
       reset.
     - medium
     - An in-packet flag in the fab domain limits the discard to a packet
       that was open at the reset (section 5.2).
     - resets_core with a reset between packets, model unit tests
   * - S3
     - A reset of one domain changed live logic of the other domain
       asynchronously, inside its setup window.
     - high
     - Every internal reset asserts and releases on an edge of its own
       clock, s_axis_tready comes from fab-domain flops, and the write
       pointer clears only after fab_ack (sections 5.1 to 5.3).
     - FIFO unit test, resets_core, resets_fab, resets_both
   * - S4
     - A slot that misses its frame N-1 is never done, so its macro never
       drains and the last burst of a stream stays in the sum store.
     - high
     - A dropped frame N-1 finishes its slot, and an end-of-burst packet
       closes the region at once (section 3.5).
     - malformed, with a cut frame N-1 and runs that end on an end-of-burst
       packet, model unit tests
   * - S5
     - After a fab reset the restarted source cannot know the core's parity,
       so its next burst can be merged into the old one.
     - medium
     - A fab reset forces a new burst (section 5.3).
     - resets_fab with a tile resent under the old parity, model unit tests
   * - L1
     - With gates inferred on register groups behind the root gate, the
       tree builder balances each gated branch against the ungated
       registers by a chain of delay buffers. The first tree read 565 to
       768 ps of insertion delay at SS, 17 delay buffers (255 ps) in one
       path, against the 350 ps target.
     - high
     - Gates are inferred only in the always-on branch, the port net holds
       only the root gate (ICGx4) and the always-on buffer at the port
       (sections 4.2 and 4.3).
     - clock tree figures at every corner, sign-off clocks check
   * - L2
     - m_axis_tlast and m_axis_tuser load only with a bin, so they stay
       unknown from reset release to the first bin.
     - low
     - Both are reset with m_axis_tvalid (section 5.2).
     - four-state reset simulation
   * - C1
     - The first synthesis gives about 98,000 cells against the 50,000
       planned, mostly in the Wiener lane and the two DFTs, and kept module
       boundaries leave about 2,200 cells behind port bits that no parent
       reads.
     - medium
     - The planned size is corrected to about 100,000 cells at 2 pixels per
       cycle, derived by unit, and synthesis carries unread bits across the
       boundaries (section 3.7). The width stays at 2 for the 128-cycle
       tile update.
     - sign-off size check, unused-logic record
   * - C2
     - Each sum-store macro takes its address and enables at the far end of
       its channel, which gives the placer no pull, so the per-macro select
       logic sat with the drain and lane registers up to 286 um away. The
       address wires reached 0.89 ns of slew, and setup missed by 100.5 ps
       at SS in the first full run.
     - high
     - The cells that serve one macro alone are placed by query in the
       channel rows beside its pins before global placement, and
       legalised after it (section 6.2). The capture-select nets that
       still read over 0.32 ns once extracted (9 in the third full run)
       are repaired by the routed ECO with a 10% slew margin. A net that
       the repair leaves unchanged has its driver sized up until its loads
       read under 288 ps on the extraction (specification, section 4.3).
     - sum-store placement record, sign-off slack and electrical checks
       (fourth and fifth full runs; thirteenth full run for the sizing)
   * - C3
     - The tree builder moves the root gate from the port to the middle of
       the datapath sinks and starts the always-on branch from the middle of
       its own sinks, so that branch arrives last and is balanced with
       delay buffers. Insertion reached 421 ps and skew 147 ps at SS in the
       second run, and the port registers sat 103 ps from the mean arrival.
     - high
     - The tree keeps the root gate and the always-on buffer at the port
       with the builder below them. A placed trunk to the centres of the
       sink groups was built and lost to it, because gated branches under
       a listed trunk are not balanced. On the trimmed netlist with the
       sum-store select logic at its pins, the routed tree met insertion
       (331 ps), skew (65.8 ps), port skew (28.4 ps) and clock-pin slew
       (57.9 ps) in the third full run. In the fourth, a scan chain's last
       flop behind a gated branch sat 46.1 ps after the port-register mean,
       so the routed ECO now moves a late port register one clock buffer up
       its branch. The final database meets insertion (340.7 ps), skew
       (67.8 ps), port skew (34.6 ps) and clock-pin slew (51.3 ps).
     - clock tree figures at every corner, sign-off clocks check (fourth
       and fifth full runs)
   * - H1
     - The Liberty models of release 1.0 were optimistic. Each output had
       one clock-to-output arc from the latest path, so output hold read 37
       to 93 ps better through the models than through the routed netlist.
       The writer's arcs are nominal (no derates), leave out the block's own
       load on each output net, and turn the reset ports' bound into a loose
       setup check, so setup at m_axis_tready, scan_in and the tile input
       read 12 to 60 ps better too.
     - high
     - Each mode and corner is delivered as a late and an early library,
       read with read_liberty -max and -min. The writer gives the structure
       and load axes, and every figure is measured in the routed netlist with
       SPEF under the block's constraints. The reset arc holds the bound's
       inner part. make model-check fails on a group that is optimistic or
       more than 30 ps pessimistic (integration datasheet, section 10).
     - make model-check and model-check-fault on the views of the sixth
       full run
   * - H2
     - The routed ECO destroyed every signal wire (99,080 nets) and routed
       the block again when one cell changed, 41 minutes a round, because
       routing only the changed nets had stopped on DRT-1231. A kept wire
       whose pin's access point moved beside a new cell leaves a worker
       without an access point for that pin. A later metal-only change
       could not keep the released routing.
     - medium
     - Only the nets on new or resized cells are routed again. Every other
       routed net is held for the route as special wiring, its patches
       included, and then gets its own wire back. Nets with M1 or M2 wiring
       within 0.1 um of a new cell stay free and are listed.
     - make eco-wires and eco-wires-fault, sign-off routing and drc groups
       (sixth full run)
   * - H3
     - The ECO traced one cell from each port and found 81 core_clk and 338
       fab_clk port registers, where the sign-off counts 114 and 1054, and
       took each clock's mean over that subset. A late port register behind
       logic was never seen.
     - medium
     - The ECO takes the sign-off's rule: the capture register of every
       timed path from a data input that no set_max_delay bounds, and every
       register in the fan-in of a constrained output, with test_mode and
       scan_en at 0, against the mean of all the clock's registers.
     - ECO report counts, sign-off clocks check (sixth full run)
   * - E1
     - The block has no spare cells, and the routed ECO adds, moves and
       resizes cells and swaps thresholds. A fix after tape-out then changes
       the base layers, so every mask must be made again.
     - high
     - 41 fixed groups of 23 spare cells, 943 in all (0.95% of the logic instances),
       are placed on a grid before global placement, inputs tied, outputs
       open, dont_touch and off the scan chains (specification, section
       9.1).
     - make spare-grid and spare-grid-fault, sign-off placement, structure
       and equivalence with the spares in (seventh full run)
   * - E2
     - No stage can make a change with metal alone, so the spares cannot be
       shown to serve. A drill that leaves even one cell moved, flipped or
       swapped is not metal-only.
     - high
     - A metal-only ECO stage connects spare and tie cells and routes only
       the changed nets, and a drill (tile parity on m_axis_tuser[11]) is
       built with it and compared with the release shape for shape below
       M1 and instance for instance (specification, sections 9.2 and 9.3).
     - make drill targets with their failing cases, the drill's sign-off
       run (runs/metal_eco_drill.rst)
   * - E3
     - No SDC limits a port's transition, so the sign-off never judges one.
       scan_out switched in 393 ps at SS, over the 320 ps limit of every
       receiving cell, because each port buffer sat beside its chain's last
       flop 79 to 248 um from the pin. m_axis_tdata was driven by INVx1
       cells 35 um from the east edge and switched in 210 ps.
     - medium
     - Every output gets its own buffer at its pin (BUFx4 on the streams,
       BUFx2 on scan_out), fixed and dont_touch. The SDCs limit the
       transition of the output stream and tile_ready to 80 ps and of
       scan_out to 200 ps (integration datasheet, section 5).
     - sign-off electrical check in both modes at every corner, make
       model-check transition rows (seventh full run)
   * - E4
     - The models' setup and hold were single values measured with a BUFx2
       driver. With a 226 ps input edge the release 1.1 func SS model was
       46.2 ps optimistic on tile_input setup, and model-check compared
       only at the context that the tables were measured at.
     - medium
     - Every input check is a table over the pin's transition, 5 to 320
       ps, measured in the routed netlist, and model-check also compares at
       two contexts that no table point holds (integration datasheet,
       section 10).
     - make model-check and model-check-fault (seventh full run: three
       reset transition figures fail; eighth full run: pass)
   * - E5
     - The inputs had no buffer of their own at the pin. core_rst_n met an
       INVx3 39 um inside the south edge, so its port net carried 6.2 fF of
       RC, and the timing models' lumped pin capacitance gave an edge 2.6
       ps faster than the netlist at func and shift SS, over the model
       check's 2 ps.
     - low
     - Every input but the clocks gets its own buffer at its pin (BUFx4 on
       the resets and test controls, BUFx2 elsewhere), fixed and
       dont_touch, and its port net is held, so hold repair buffers behind
       it (integration datasheet, section 5).
     - make model-check input transition and capacitance rows (eighth full
       run)

   * - P1
     - The chains were stitched after global placement, before the tree
       existed, so 6,362 of their 12,898 links joined flops on different
       clock leaves. Such a link sees the on-chip variation of both
       branches below their last common buffer, and release 1.2 held 2,957
       hold buffers at SI pins (0.34 mW at full load), while no link inside
       a leaf needed one.
     - medium
     - The tree stage stitches the chains again in the tree's depth-first
       leaf order, branches latest first, each chain opened at a flop near
       its scan_out buffer (specification, section 4.5).
     - power breakdown hold rows, scan shift simulation, sign-off slack in
       shift mode (ninth full run)
   * - P2
     - The rule that keeps a chain off a synchroniser's first stage matched
       ``stage?0?``, while the database escapes the brackets
       (``stage\[0\]``), so neither stitch nor the floorplan check ever
       applied it. No chain ended on a first stage only because those
       flops lay far from the chain ends.
     - medium
     - Both stitches and the floorplan check match the escaped name.
     - sign-off crossings check (ninth full run)
   * - P3
     - Power recovery (``repair_timing -recover_power``) keeps only positive
       slack, not the setup margin. On the development run it took the
       tree stage's worst setup slack from +4.4 to +2.2 ps, and the slew
       and hold repairs after it ran with no setup pass.
     - medium
     - Setup repair runs again after the recovery at the tree and
       global-route stages, with their margins of 10 and 5 ps.
     - stage reports, sign-off slack (ninth full run)
   * - P4
     - The flow SDC bounded core_rst_n to s_axis_tready at one core
       period, a path that only the test bypass makes, with test_mode at 1
       and both clocks at 10 ns. Repair spent cells on it, while shift mode
       allows it 2,000 ps.
     - low
     - The flow SDC gives that path the shift mode's 2,000 ps budget.
     - sign-off constrained and exceptions checks (ninth full run)
   * - P5
     - The routed ECO kept every logic cell at the threshold that placement
       and tree repair had chosen. On the ninth run's routing, 20,001 of
       22,573 SLVT and LVT logic cells had at least 45 ps of setup slack.
       On its final database, every SLVT logic cell at LVT took 0.82 mW off
       the full-load cell power, and every LVT one at RVT 0.39 mW more.
     - medium
     - The routed ECO moves a logic cell one threshold up where its slack,
       read again before each swap, is 40 ps or more, and then repairs
       setup to a 20 ps floor (section 4.3).
     - power breakdown and sign-off slack check (tenth full run)
   * - P6
     - With the 20 ps floor, the ECO's setup swaps reached the dont_touch
       buffer of core_rst_n, and the stage stopped on ODB-0368.
     - low
     - A threshold swap passes over every dont_touch cell, so port buffers
       and spares keep their masters.
     - routed ECO stage (tenth full run), drill-instances
   * - G1
     - A single stage added to the Wiener lane for the 1.2 GHz grade makes
       the distance from a sum-store read to its write-back even, so the
       write-back of word m falls in the cycle that reads word m + k + 1 of
       the same single-port macro.
     - high
     - Lane stages go in pairs, or one balancing register goes on the
       write-back path (specification, section 10.6). The sum store asserts
       for each macro that no read and write meet in one cycle.
     - bench runs at 0.909 and 0.833 ns with the assertion in,
       sum-store-parity-fault (a copy with the write-back one cycle later
       fails the workload run on macro 3)
   * - G2
     - An RTL change made for both grades changes the 1.1 GHz netlist, so
       release 1.3's routed ECO and figures no longer describe what make
       builds.
     - high
     - An RTL change for the grade goes behind a parameter whose default
       elaborates to the released structure, chosen in the grade's settings.
       The grade has needed none so far.
     - product synthesis equal to the tenth run's (apart from the checkout
       path), its stages to scan stitching byte-identical
   * - G3
     - A make signoff that builds only the product leaves the new level
       unchecked, and a CI that places only the product has nothing for the
       grade's early run.
     - medium
     - make signoff builds both grades into their own folders and signs off
       both levels. CI runs the grade's synthesis and signoff run --early on
       its netlist.
     - CI run of the grade's configuration (early run passes on the
       synthesized netlist)
   * - G4
     - At 0.833 ns an m_axis output register at the 350 ps insertion limit
       leaves about 78 ps for clock to output, port buffer and wire, and
       scan_out in func about 105 ps, while chains end up to 189 um from
       their pins.
     - medium
     - The port budgets count from the mean clock arrival at the port
       registers, so only a register's lateness against that mean is
       charged. The drain's output stage has a clock branch of its own
       from the port (CTS_DRAIN_BRANCH, in both grades), trimmed at the
       tree stage to at most 15 ps after the register mean. Chain ends and the m_axis
       registers stay where they are placed.
     - Sign-off port-register skew of the grade's second full run (14.6 ps
       at SS, limit 41.65 ps), and the worst m_axis, s_axis_tready and
       scan_out paths with their launch latency after the tree and the route
       (+119.3, +413.8 and +120.7 ps routed)

2 Coverage
==========

The status of the covering tests is listed below.

.. code-block:: text

   Test or run                                   Status
   model unit tests                              written, pass
   bench runs (workload to resets_both)          written, pass on the RTL
   transposer, sum-store and lane assertions     written, silent on every bench run
   FIFO unit test                                written, passed 100 seeds, 8 in CI
   bench on the netlist (gatesim)                pass, sixth full run
   four-state reset simulation                   written, passes on the RTL
   CI floorplan check, signoff run --early       written, pass on the placed design
   sign-off IR check with edge sources           pass, sixth full run (2.51%)
   grid share script, grid datasheet             pass, sixth full run (33.8% on M7)
   routed timing of the sum-store read           setup and slew met, sixth full run
   model check, early and late libraries         pass at every group, mode and corner, sixth full run
   ECO wire comparison                           pass, 0 held nets changed, sixth full run
   ECO port registers against the sign-off       114 and 1054, equal, sixth full run
   spare-cell rule and its failing case          pass, eighth full run (farthest cell 24.9 um)
   output transition limits in the SDCs          pass, eighth full run, electrical check
   metal-only drill against the release          instances, base layers and wires equal, eighth full run
   model check at two unmeasured contexts        pass at every group, mode, corner and context, eighth full run
   buffer at every input pin                     pass, eighth full run (reset transition +0.2 ps, limit 2)
   scan chains along the clock tree              pass, ninth full run (12 hold buffers at SI, scan shift and shift hold met)
   synchroniser rule on escaped names            ninth full run, crossings pass; no failing case built
   setup repair after power recovery             stage reports, ninth full run (setup +8.0 ps at SS)
   reset bypass at the shift budget              constrained and exceptions pass, ninth full run
   power breakdown and its failing case          pass, ninth full run (51.156 mW, sums within 0.003%)
   per-macro sum-store assertion, parity fault   silent on the bench at 0.909 and 0.833 ns; the even copy fails on macro 3 (CI)
   product after the grade's settings            synthesis equal; stages to scan stitching, tree and ECO byte-identical to release 1.3
   grade sign-off at 0.833 ns                    grade run 2 (three-word drain): SIGNOFF PASS (29 checks), own checks pass; no clean-checkout run yet
   grade port paths after tree and route         grade run 2: m_axis +119.3, s_axis_tready +413.8, scan_out +120.7 ps at SS
   grade views and model check                   grade run 2: pass at every group, mode, corner and context
   drain stall scenarios (unit test)             written; fail on the three-word buffer, pass on four words (CI)
   four-word drain, product layout               twelfth run, drain clock branch: SIGNOFF PASS (29 checks) once the stale pending rows went, own checks pass
   four-word drain, grade layout                 twelfth run: SIGNOFF FAIL on one slew pin at SS (0.3384 ns), setup +17.0 ps under the ECO floor
   core_clk pin at the M5 track width            fourteenth run: signoff drc with seed 3, whose windows hold the pin, passes at both levels
   kit tip spacing on M2 and M3, whole die       fourteenth run: short-edge-gaps 0 markers at both levels; its failing case fails on five pairs

A row stays open until every test named in it passes.
