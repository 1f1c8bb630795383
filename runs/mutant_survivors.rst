.. ==========================================================================
.. mutant_survivors.rst
.. The four mutants that the top-level bench cannot catch
.. ==========================================================================

======================================
Mutants that survive the top bench
======================================

1 Setting
=========

The sign-off's mutation check of the third full run left four mutants alive
(numbers 7, 17, 22 and 109 of its draw). The check passes its bars, 27 of 30
in the full draw (90%, bar 85%) and 19 of 20 in the control draw (95%, bar
70%), but every survivor was traced to see whether a better bench test
could catch it. The same draw and verdicts came back from a later run of
``signoff run ... --only lock,design,bench,coverage,mutants`` at commit
4874a6e (46 caught, 4 equivalent, 4 survived).

2 Method
========

The sign-off's own mutated netlist was simulated beside the unmutated RTL
in a scratch copy of the bench, with the inputs of all ten bench runs, and
every output port was compared in the middle of every cycle of both clocks
(m_axis_tdata from the first beat, since it has no reset). The comparison
was seen to work on mutants 14, 28 and 111, which the bench catches, with
hundreds to hundreds of thousands of differences each. Each survivor was
also applied by hand to a scratch copy of the RTL, and breaches of the
internal rule that it affects were counted with probes into the design.
The unmutated RTL gave zero breaches in every probe.

3 Results
=========

No survivor changes any port in any cycle of the ten runs. The sign-off
rejects a top-level bench that reads internal signals, so none can be
caught there. The table below gives what each one breaks and where it is
caught.

.. code-block:: text

   Mutant  Change                                   Rule it breaks (specification)           Port differences  Caught by
   7       fab_ack synchroniser stage 0 stuck at 1  write pointer clears only after fab_ack  0                 tests/unit/fifo_tb.sv
                                                    (section 5.3), 24 early clears
   17      root-gate tail test inverted             root gate closed when idle               0                 tests/unit/sequencer_tb.sv
                                                    (section 4.2), open 4,121 idle cycles
   22      transposer bank 0 write gate stuck open  none stated                              0                 nothing
   109     product_valid reset one cycle late       valid bits clear in the first reset      0                 tests/unit/front_tb.sv
                                                    cycle (section 5.4), 9 late clears

Mutant 7 cannot reach the ports in simulation because the core's copy of
the fab reset and the write pointer's copy both take two core stages, and
the pointer moves at least one fab edge after the fab reset asserts, so the
read side is always in reset when the cleared pointer arrives. The result
was the same with core clock periods of 0.6, 1.25, 2.1 and 3.0 ns. The FIFO
unit test fails on it ("core saw the write pointer move back after 1 reset
cycles", seeds 1 to 4), because its margin check stands in for the
synchroniser's uncertainty.

Mutants 17 and 22 cost only clock power. Registers behind the root gate load
through enables, and a macro with its write gate open still writes only on
its write enable (299,369 extra write-clock cycles over the ten runs for
mutant 22). The specification states no rule for the transposer gates
outside reset.

Mutant 109 shows at the ports only in a one-cycle core reset, because the
only load of product_valid is held in reset itself, and a core reset lasts
at least 44 cycles by the specification. A shorter reset has no specified
outcome. The front-end unit test now reads 28 valid bits of ingest, both
DFTs and the transposer after the first edge of each core reset, and needs
at least one of them set before the mid-traffic reset. With the mutation
applied to a scratch copy of the RTL it fails ("valid bits
0000000000000000000000100000 still set after the first reset edge", reset
run); the unmutated RTL passes all three runs.

4 Open
======

- The unit tests that catch mutants 7, 17 and 109 run in CI (``make
  unit``), but not in the sign-off's count, which takes only benches of
  the top, so the sign-off still lists the four as survivors.
- Mutant 22 waits for a rule on the transposer write gates outside reset.
- The idle power check was not run on the mutant 17 netlist.
