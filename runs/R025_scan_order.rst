.. ============================================================================
.. R025_scan_order.rst  Route stage overflow, scan chain order and repair
..                      after detailed routing
.. ============================================================================

R025 Scan Chain Order and Repair After Detailed Routing
=======================================================

R025 looked for the cause of the two misses that run R024 left: the route
stage's global route overflowed by 3,266 where the trial global route of the
same floorplan had left 967 (R022, trial k), and setup missed by 1.611 ns at
sign-off where the route stage had left −0.238 ns. Every experiment below
read R024's own stage databases, or ran the flow from synthesis in a
worktree, and each is named with its thread count.

Where the overflow comes from
-----------------------------

The global router was run on R024's databases stage by stage, with ten
rounds of congestion repair and the route stage's layer adjustments. The
trial route leaves out nets of over 1,000 pins, as ``flow/global_route.tcl``
does, since the clock has no tree before the clock tree stage.

=================================  =======  ================================
Database of R024                   Overflow Largest zones
=================================  =======  ================================
6_detail_place, trial route         804     center channel at column 2
                                            205 H, east end 216 V
7_stitch, trial route              2,294    center channel at column 2
                                            743 H, channel 3's mouth 225 H,
                                            east end 409 V
8_cts, route stage's route,        3,130    center channel at column 2
clock on met3 and met4                      852 H, east end 636 V
8_cts, clock on met1 to met4       3,145
8_cts, clock on met2 to met4       2,994
=================================  =======  ================================

The clock layers change little. The scan stitch nearly triples the overflow.
Its chains ran north and south in turn through strips 55 um wide. In a dense
unit the flops of a strip lie about 1.5 um apart in height and anywhere in
the strip's width, so each step of the chain crossed the strip: R024's
7,951 steps took 146.3 mm of horizontal wire and 32.7 mm of vertical, all
of the horizontal part on met1 and met3 in the center channel. Nearest-flop
order from each chain's ``scan_in`` pin, in the same stripes, takes the
chains on R024's placement from 24.5 to 30.0 mm a core chain to 12.9 to
15.6 mm (44 mm horizontal and 57 mm vertical in all), and the trial route
after the stitch from 2,294 to 1,280 (center channel at column 2 331 H,
east end 361 V, eight threads). A two-opt pass over the nearest-flop order
was estimated at a further 8% of chain length and not taken up.

The center channel's overflow at column 2 lies in the two trigger patterns'
own nets (2,585 of the net names in its overflowing grid cells belong to
the patterns, 1,250 to column 2's other logic). The picture of the placed
cells shows each column's logic as one cluster at the placer's target
density of 0.62, with gaps between them; column 2's cluster, with two
patterns, spans 450 um. The east end's vertical overflow lies in the merge
unit's own nets at x 2,620 to 2,760 um and y 760 to 880 um.

Trials
------

Each trial ran from synthesis to the route stage's global route in a
worktree. The overflow is the route stage's first global route, before its
repair; setup is after detailed placement and after the repair on the
global route.

=====  ========================================  =======  ========  =========  ==========
Trial  Change                                    Threads  Overflow  Setup, DP  Setup, GR
=====  ========================================  =======  ========  =========  ==========
a      placer and region density 0.45            5        3,019     +1.049     +0.069
b      placer and region density 0.40            5        4,247     +0.812     −0.026
c      placer and region density 0.35            5        16,319    +0.683     stopped
d      nearest-flop chains (commit 8294221)      8        2,180     +0.583     −0.006
e      d with placer and region density 0.45     6        2,593     +1.049     −0.145
f      d with routability-driven placement,      6        3,112     +0.672     −1.125
       target congestion 1.0, inflation up to 3
=====  ========================================  =======  ========  =========  ==========

Trials a to c ran on commit 47ac497 with the earlier chain order (R024:
3,266). A lower target density lengthened the wires more than it relieved
the clusters: routing usage rose from 44.1% (d) to 46.8% (e), and the
overflow at the macros' edges grew. Routability-driven placement did not
reach its target in four rounds (weighted congestion 1.23 to 1.18) and
moved the merge unit's overflow up to 1,182 vertical in the east end.
Trial d is the flow of commit 8294221 at its own thread counts, so its
placement is R024's (the stitch report of the clean clone equals that of
the test on R024's database) and it is the start of run R026.

Repair after detailed routing
-----------------------------

The new stage ``flow/route_repair.tcl`` was run on R024's routed database
at three and four threads. With the kit's extraction at ss and ff, each
corner in a run of its own (``flow/extract.tcl``), it read::

    before repair, extracted parasitics
    worst slack max -1.611
    tns max -91.662
    worst slack min 0.051

which is the sign-off's own setup, total and hold of R024. Repair of
design rules found 325 slew and 38 capacitance violations and resized 227
cells and added 19 buffers; repair of setup, by resizing only, took 84
failing endpoints from −1.578 ns to +0.308 ns with 54 more resized cells::

    after repair, extracted parasitics of the unchanged nets
    worst slack max 0.308
    worst slack min 0.051
    cells added                      19
    cells resized                   275
    nets taken up                  1017

Its detailed router started from 18,776 violations on R024's overflowing
route and was stopped; the test served the scripts, and R026 runs the stage
on its own route.

Not done
--------

No partial placement blockage or other local density control was tried on
the two clusters. The trials at five and six threads do not reproduce the
committed flow's placement at eight.
