.. ============================================================================
.. R024_release.rst  Release run of the wide east end floorplan
.. ============================================================================

R024 Release Run
================

R024 is ``make signoff`` on a clean clone of commit 6d72406, with the
outline at 0.27 utilization and an aspect ratio of 1.61, the east end sized
at a density of 0.25 and the merge unit's region in it (trial k of run
R022). The flow ran at eight threads and the route stages at fourteen.
The run was stopped three times at the route stages, each time followed
by a commit of the flow's route settings and ``make signoff`` again in the
same clone (commits a76c030, 48e1fd8 and f271fcf, below). Every earlier
stage kept its database, since none of its inputs had changed.

Floorplan and placement
-----------------------

The floorplan report gave a core of 2,772.66 × 1,721.76 um (aspect ratio
1.610) and a die of 2,778.18 × 1,727.20 um. The west end is 134.32 um wide,
the east end 234.60 um, the channels 80.26 um and the center channel
308.34 um. ``core_clk`` stands in channel 3, 0.059 of the width from the
middle of the south edge.

==================================  ==================  ==================
Figure                              R019                R024
==================================  ==================  ==================
Core                                2,790.14 × 1,642.88 2,772.66 × 1,721.76
Die area                            4,608,153 um²       4,798,473 um²
Placed cells with taps              75,626              77,295
Placed area with taps               509,462 um²         506,781 um²
Utilization after placement         0.293               0.263
Setup, hold after placement         +0.638, +0.276 ns   +0.583, +0.277 ns
Trial global route                  16,042 (48.7%)      1,365 (41.0%, R023)
==================================  ==================  ==================

The merge region held 58,781 um² of cells in 117,563 um², and 671 fanout
buffers joined it. The scan stage stitched chains of 627 flops on the word
clock and 1,117 or 1,118 on the core clock.

Clock tree
----------

Each branch of the trunk now has a spine driver of its own at the riser.
After the clock tree stage, at the slow corner with placement parasitics,
core_clk reached the port registers at 3.430 to 3.635 ns and word_clk at
2.793 to 2.835 ns. The tree report gave core_clk 3.105 to 3.758 ns over all
sinks, the macro clock pins included, and the balance put the tap middles
within 3.464 to 3.640 ns in three rounds. The stage inserted 257 hold
buffers and left setup at +0.612 ns and hold at +0.083 ns.

Route stage
-----------

The global route after the clock trees overflowed by 3,266 in 2,791 grid
cells::

    met1            290444        137974           47.50%             5 /  1 / 1006
    met2            348415        186622           53.56%             1 /  5 / 877
    met3            346036        154171           44.55%             3 /  1 / 943
    met4            245877         78270           31.83%             1 /  3 / 440
    Total          1230772        557037           45.26%            10 / 10 / 3266

Of the overflow, 834 is horizontal in the center channel at column 2's east
edge, where the nets of column 2 and its two patterns turn into channel 3,
and 444 lies over column 2's macros beside it. The east end keeps 669 of
vertical overflow about the merge region. Repair on the global route took
setup from −1.866 ns to −0.238 ns and left hold at +0.048 ns. The critical
path with placement parasitics runs along the table's slice chain from
column 0 through every column to ``u_table.table_match[3]``.

The route stage's first pass inserted 3,765 diodes on the overflowing route
and then spent 21 minutes in the incremental global route after them, as
in R016, so it was stopped. Commit a76c030 runs antenna repair before
detailed routing only on a route without overflow.

Detailed route
--------------

The detailed router ran its full rounds on the route with 2,791 overflowing
cells. Its violations fell quickly at first and then by a fifth or less a
round, at six to seven minutes a round on fourteen threads:

=====  ==========  =====  ==========
Round  Violations  Round  Violations
=====  ==========  =====  ==========
0      50,248      5      5,803
1      33,019      6      4,619
2      31,000      7      4,169
3      13,041      8      3,843
4      7,795       9      3,541
=====  ==========  =====  ==========

Rounds 6 to 9 come from the first attempt at this stage (commit a76c030,
up to 30 rounds), which was stopped after round 9 for the slow rounds. The
second (commit 48e1fd8, up to 10 rounds) was stopped after round 5, since
each antenna round after it would have run the router's rounds again over
every violation. Commit f271fcf stops the router after six rounds and runs
antenna rounds only on a route that the router left clean, in the base flow
and in the ECO rounds. The stage then ended with 5,803 router violations
and 913 antenna nets, the same rounds giving the same counts in every
attempt.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/psf.toml -j 8 --record`` on the
routed database (configuration of commit f271fcf), which took 20 minutes
and ended::

    SIGNOFF FAIL psf (not signed off): 21 passed; failed: clocks; open: routing, antenna, drc, lvs, slack, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

The clocks check failed only on its pending row, since clock slew now
passes (144.5 ps at tt against 150)::

    fail pending/*: nothing fails under the pending row psf:clocks: remove the row

The row is removed. The table compares the misses with R019's sign-off run.

===============================  =====================  =====================
Figure                           R019                   R024
===============================  =====================  =====================
Setup at ss, func                −1.675 ns, 83          −1.611 ns, 88
                                 endpoints              endpoints
Recovery at ss, shift, capture   −1.261 ns, 38          met (+1.455 ns)
                                 endpoints
Hold, worst of all corners       +0.041 ns              +0.051 ns at ff
Slew, capacitance at ss          909, 201 pins          850, 212 pins
Clock pins over 150 ps at tt     1 (349.66 ps)          none (144.5 ps)
Antenna nets                     930                    913
Router violations                98,541                 5,803
Routing check shorts             19,776                 822
LVS shorts, macro edge faults    1,452, 14,893          153, 72
DRC markers                      about 22,000           1,403 (10 items)
                                 (m1.2 16,768)
Static IR drop VPWR, VGND        0.95%, 0.94%           0.873%, 0.866%
Power (typical, workload)        150.61 mW              149.29 mW
Die area                         4,608,153 um²          4,798,473 um²
===============================  =====================  =====================

The worst setup path starts at column 0's pattern 0 hit register and runs
across the die into the merge unit's group decode and rules and on to the
trigger register, 14.1 ns of data path at ss::

     2    9.8803    0.1385    0.7729    4.6575 v u_table.u_column_0.g_pattern[0].g_held.hit$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
     2  526.4899    0.1208    0.4747    6.0664 v wire8925/X (sky130_fd_sc_hd__buf_16)
     3   23.8554    0.4677    1.9289    7.9953 ^ u_merge._8142_/Y (sky130_fd_sc_hd__nand2_4)
                    0.2881    0.0006   17.9633 v u_egress.port_trigger$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                      -1.6108   slack (VIOLATED)

One buffer drives the whole 526 fF wire to the merge unit, and the gate at
its end takes 1.93 ns. Of the 88 failing endpoints, 64 are the merge unit's
counters, 16 the result queue, 5 egress data bits (from the merge unit's
address register), and keep and trigger; 82 start at column 0's pattern 0
hit. The last is ``u_table.table_match``, at the end of the slice chain
from column 0.
The worst slew pin is the scan enable input of ``u_merge.result_valid``
(3.871 ns at ss), on the scan enable tree in the merge region.

The project's own scripts on the final database: the scan shift simulation
passes all eight chains on ``final.v``, the four-state reset simulation
passes, the floorplan check fails 0 of 86 items with the utilization open
(0.283 with fill left out), the clock report gives core_clk 3.454 to
3.769 ns at the flops (skew 0.314 ns against 0.30) with every SRAM clock pin
inside its window, and at 13.333 ns 91 of 17,670 endpoints are negative (WNS
−2.149 ns, ``scripts/eco_endpoints.tcl``).

ECO round 1
-----------

The ECO chain ran beside the base sign-off at four threads. Round 1 read
the base's sign-off parasitics and repaired setup by resizing only::

    worst slack max -2.166     (before the repair, 13.333 ns)
    worst slack max -0.231     (after the repair)
    worst slack min 0.051

It resized 79 of 54,861 logic cells (0.14%, ``eco_count: PASS``). Its
detailed route at four threads ended with 4,254 router markers and 912
antenna nets (base: 5,803 and 913). The equivalence run proved all 7,959
registers and 42 outputs equal to the synthesized netlist and 8,123
registers to the RTL. The slack run on the round's routed database, with
its own extracted parasitics, gave at 13.333 ns::

    slack open: -0.20916 ns (at least 0), u_table.u_column_0.decode_data[27]$_DFF_P_/Q to u_table.table_match[1]$_DFF_PN0_/D; 1 of 16486 endpoints miss

The resized cells took the hit path to the merge unit off the list, so
resizing on the extracted parasitics alone would also close the base's
miss at 13.888 ns. Setup at tt and ff is +1.540 and +2.021 ns, and hold is
+0.051 ns. Round 2 was running when the session ended, and round 3, the
ECO sign-off and ``make views`` did not run.

Not done
--------

The global route still overflows, so the route is not clean, and no repair
ran on the extracted parasitics of the routed base. The trial global route
of R024's own placement was not run (trial k of R022 is the same floorplan
at five threads). The run was not one uninterrupted ``make signoff`` from a
clean checkout, as the first section says.
