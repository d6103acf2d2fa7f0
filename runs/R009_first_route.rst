.. ============================================================================
.. R009_first_route.rst  First pass through clock trees and routing
.. ============================================================================

R009 First Pass Through Clock Trees and Routing
===============================================

R009 is the committed flow of commit a05b321 (units kept through mapping,
ends sized for their units, no placement regions, six trigger patterns)
taken through stitching, clock trees and routing, with the route stage of
commit b20d0f0. ``.ci/run`` on a clean clone of a05b321 placed the design
with the same figures (utilization 0.389, 1,546 cells centred on an SRAM)
and passed in 23 min 19 s.

Placement
---------

=============================  ==============
Figure                         R009
=============================  ==============
Synthesized cells              50,671
Scan flops                     7,721
Cells with taps, detailed      68,308
Cell area with taps            456,444 um²
Utilization                    0.389
Setup WNS / TNS, global        -0.247 / -0.247 ns
Setup WNS, detailed            +0.374 ns
Hold WNS, detailed             +0.494 ns
=============================  ==============

Detailed placement could not reach the 0.55 ns setup margin::

    [INFO RSZ-0094] Found 40 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.

The trial global route (ten rounds of congestion repair) overflowed less
than before, but still far too much::

    met1   121.24%   88207
    met2   103.09%   48012
    met3    68.98%   27658
    met4    61.01%    7131
    Total   90.15%  171008

The center channel carried 267, 261, 320, 234 and 349 nets past columns 0
to 4, against 146 met3 tracks. Every cell now carries its unit's name, so
the crossing nets could be traced: at column 2, 205 of the 320 were the
hash unit's own nets, because the placer had stretched the evaluation queue
and the hash along the center channel towards the columns that their
outputs reach. Most of the overflow lies in grid cells over the macros,
whose capacity is zero below met5 (a route that found no room in the
channels was left across a macro): about 31,000 of the 41,400 units of overflow
that the report lists.

Scan and clock trees
--------------------

Stitching put 627 flops in each of chains 0 and 1 (word clock) and 1,077 or
1,078 in each of chains 2 to 7 (core clock), every synchronizer's first
stage followed by its own second stage. The scan shift simulation
(``scripts/scan_shift.sh``) passed on a netlist written from the stitched
database, with every chain's length and content checked.

The tree step took 3 minutes. The 20 SRAM clock pins were put on the leaf
nets of their own capture flops, and hold repair inserted 361 buffers.
``scripts/clock_report.tcl`` on the database after the tree, at ss with
placement parasitics:

=========================================  ========================
Figure                                     R009
=========================================  ========================
core_clk insertion, min to max             4.954 to 6.354 ns
core_clk skew at the flops                 1.400 ns
word_clk insertion, min to max             2.281 to 2.516 ns
word_clk skew at the flops                 0.236 ns
Port register skew, worst group            0.069 ns (hdr_*)
SRAM clock pin against capture flops       -0.534 ns worst (column 4, copy B, clk1)
Setup WNS after the tree                   +0.598 ns
Hold WNS after the tree                    +0.091 ns
=========================================  ========================

Routing
-------

The full global route (up to 50 rounds of congestion repair) had not
finished after 69 minutes and was stopped. With ten rounds it took 7
minutes::

    met1   129.24%   99268
    met2   107.88%   56523
    met3    75.76%   32804
    met4    65.24%    9491
    Total   96.23%  198086
    worst slack max -2.324    tns max -97.587    (global route parasitics)

Antenna repair on this route inserted 5,392 diodes and began rerouting
12,895 nets; it was stopped after 20 minutes, and the route stage now
leaves antenna repair out where the global route overflows. Detailed
routing then started from the saved global route, with the route stage of
commit b20d0f0, and took 97 minutes (eight threads) for its first round::

    [INFO DRT-0199]   Number of violations = 1609032.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0  15106      0  14489      0  66043      0   6708
    Short                0     12 319794  25023 353689  49409 528102  31738 162746
    Total wire length = 4766396 um.
    Total number of vias = 536288.

The router's end setting of one (``congested_route_rounds``) did not stop
it there: it started a second round, which was stopped, so no routed
database was written. Fill, GDS, IR drop, timing with extracted parasitics
and the layout checks of the sign-off command were therefore not run. A
route with 1.6 million markers would not have told more about the floorplan
than the global route already does.

Sign-off checks of the netlist
------------------------------

The sign-off command's netlist checks were run on the database after the
clock trees, through a scratch copy of ``signoff/psf.toml`` whose database
file was that stage's (``--only size,equiv,rtl,structure,crossings,gatesim``,
6 jobs, 3 minutes). Detailed routing adds no cell on a congested route, so
the netlist is the one that routing keeps::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed      (scan_en held at 0)
    PASS  crossings    11 of 11 items passed    (shift mode not searched)
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          6 of 6 items passed      (scan_en held at 0)
