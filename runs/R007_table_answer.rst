.. ============================================================================
.. R007_table_answer.rst  CI run with the table answer selected per column
.. ============================================================================

R007 Table Answer Selected per Column
=====================================

R005's worst path was the table's readback answer: a five-way multiplexer
whose slice select fanned out across the die in the answer's cycle. Each
column's copy A word is now gated by its own registered select and the five
words are ORed. The bench, mutants (29 of 30, 20 of 20 in control logic) and
coverage (100% of lines and branches) are unchanged.

``.ci/run`` on a clean clone of commit 027a752, with the committed flow at
eight threads, passed in 15 min 29 s: function checks, the four-state check,
the flow checks, the floorplan check (one open item), the SRAM driver check
(315 registers, none with an asynchronous reset) and ``signoff run --early``
(placement, constrained, exceptions, sdc).

=========================  ============  ============
Figure                     R006          R007
=========================  ============  ============
Synthesized cells          not kept      45,658
Scan flops                 not kept      7,808
Placed cells with taps     67,089        67,445
Cell area with taps        503,692 um²   505,088 um²
Utilization                0.452         0.453
Setup WNS at ss            -1.363 ns     -0.407 ns
Setup TNS at ss            -67.427 ns    -0.664 ns
Hold WNS                   +0.285 ns     +0.282 ns
Cells centred on an SRAM   5,641         6,396
=========================  ============  ============

The worst path is now the trigger pattern compare, from the stage-11 window
presence bits to the registered hit of pattern 5 (-0.407 ns), followed by a
crossing path from a buffer entry to the read register (-0.148 ns). Setup at
global placement is within the plan's 0.7 ns, but not yet within the 0.55 ns
margin that review finding R10 asks for after the clock tree. Global route
was not run on this placement.
