.. ============================================================================
.. R029_route_patterns.rst  Routed pattern regions and the antenna round
.. ============================================================================

R029 Routed Pattern Regions and an Antenna Round
================================================

R029 routes the placement of trial R028b, with column 2's trigger patterns
2 and 5 held in the two halves of the center channel at column 2. On the
build folder of R028, ``make route-global`` and ``make route`` ran on commit
0073dab (from global placement on, since only ``flow/global_place.tcl``
had changed), then ``make route-repair``, ``make finish gds``, the base
sign-off run and the project's own scripts on commit b62de62, which adds an
antenna round to the route repair stage. The flow ran at eight threads and
the route stages at fourteen. Global placement repeated R028b's trial to
the byte (the same 5_global_place.odb size and detailed placement figures).
The ECO rounds did not run.

Route stage
-----------

=================================  ================  ================
Figure                             R028              R029
=================================  ================  ================
Setup, hold after the clock tree   +0.643, +0.083    +0.546, +0.096
Global route overflow              2,079             1,439
Setup, hold after its repair       -0.445, +0.047    +0.042, +0.014
Router markers after six rounds    2,370             1,751
Antenna nets                       1,065             1,009
=================================  ================  ================

The router's rounds::

    R028   43,342  26,237  24,796  8,566  4,332  2,370
    R029   40,151  23,519  22,413  7,092  3,131  1,751

The global route's overflow by region (route stage, after its repair): east
end 717 vertical and 102 horizontal, west end 243 vertical, the center
channel at column 0 107 vertical in grid cells that the macros' top edge
cuts (capacity 0). The horizontal overflow of 496 in the center channel at
column 2 and of 246 in the channel between columns 2 and 3 is gone. Of the
1,751 markers, 822 lie in the east end and 422 still in the center channel
at column 2, 75 within 3 um of a macro edge. The markers at column 2 sit in
pattern 5's half (x 1,431 to 1,531 um, y 811 to 961 um, up to 109 in one
50 um square), on the pattern's own nets: the region is large (63,385 um2
for 15,215 um2 of cells), and the placer packs the pattern at its target
density of 0.62 in one corner of it, so the markers are met1 shorts of pin
access there rather than global overflow.

Route repair and the antenna round
----------------------------------

The route repair stage on the extracted route::

    before repair, extracted parasitics
    worst slack max -1.976
    tns max -98.939
    worst slack min 0.024
    after repair, extracted parasitics of the unchanged nets
    worst slack max -0.114
    tns max -0.114
    worst slack min 0.051
    cells added                      17
    cells resized                   192
    nets routed again             54015
    nets without guides               0

The one endpoint left is the reset pin of ``u_ebuf.read_eop`` on the path
from ``core_rst_n`` through the reset synchronizer's bypass and the reset
tree, under its ``max_delay`` of 10 ns; on the extracted route its last wire
(``wire8969``, 22 loads) reached a slew of 3.559 ns and 1.857 ns of wire
delay. Setup repair resizes only, so it could not rebuffer it. Sign-off, with
its own extraction, times every path met (below).

The detailed router's rounds on the kept guides::

    40,815  23,761  23,396  8,834  4,043  2,314

leaving 987 antenna nets. The stage then ran the new antenna round, since
the 2,314 markers were under its limit of 4,000: ``repair_antennas`` placed
4,945 diodes, the diodes were legalized with every other cell locked (the
placement check passed), and the router ran six more rounds::

    77,394  39,502  36,155  23,673  17,086  14,267

The round took the antenna nets from 987 to 139, but left 13,467 markers
(the report's count after the last round), 5,631 of them in the east end,
3,864 in the center channel at column 2 and 1,188 at column 0. The router's
first round over the diodes started from more violations than the first
round of a new route, and six rounds did not bring it back. The round is
therefore now limited to a route without markers (the commit after
b62de62). Since the database of the route before the round was not written,
the sign-off figures below are those of the route with the diodes.

Sign-off
--------

``signoff run signoff/psf.toml -j 8 --record`` on R029's final database
(commit b62de62, verdicts below). Figures through a macro are estimates on
the SRAM's typical view.

==============================  ==================================  ==================================
Check                           R028                                R029
==============================  ==================================  ==================================
Setup at ss, func               +0.348 ns                           +0.197 ns
Setup at ss, shift and capture  +1.695 ns                           +1.536 ns
Hold, worst                     +0.054 ns at ff                     +0.058 ns at ff
Antenna nets                    1,030                               139
Slew, capacitance at ss         320, 28 pins                        599, 62 pins
Slew, capacitance at tt, ff     59, 7 and 4, 2 pins                 157, 16 and 28, 4 pins
Routing check                   576 shorts, 12 of 16 items fail     3,602 shorts, 14 of 18 items fail
LVS                             171 shorts, 9 macro-edge faults     240 shorts, 2 macro-edge faults
DRC                             9 items, 656 markers                11 items, 1,911 markers
Static IR drop, VPWR and VGND   0.87%, 0.86%                        0.88%, 0.87%
Power (tt, workload)            148.71 mW                           147.47 mW
Cell area                       515,621 um2                         526,560 um2
==============================  ==================================  ==================================

Verdict::

    SIGNOFF OPEN psf (not signed off): 23 passed; open: routing, antenna,
    drc, lvs, electrical, goals; not applicable: frozen, rebuilt, levels,
    faults, record

Slack at each mode and corner (worst of ``sta.tsv``)::

    mode     corner          setup     hold
    func     ss_100C_1v60    +0.197    +0.375
    func     tt_025C_1v80    +1.795    +0.137
    func     ff_n40C_1v95    +2.201    +0.058
    shift    ss_100C_1v60    +1.536    +0.375
    shift    tt_025C_1v80    +5.186    +0.137
    shift    ff_n40C_1v95    +6.986    +0.058
    capture  (as shift)

Recovery is met everywhere; the worst recovery check, ``u_ebuf.read_eop``
from the reset synchronizer, has +5.161 ns at ss in func. The DRC items by
count: m1.2 1,223, m2.2 486, m3.2 77, m1.7 74, m1.1 21, ct.2 14, m2.7 10,
m2.1 2, via.1a_b 2, m4.2 1 and npc.2 1. The npc.2 marker at (1,540.62,
898.83) is new in this run and was not traced. The worst slew pins are
antenna diodes (``ANTENNA_4944`` at 9.678 ns at ss) on nets that the router
detoured in its rounds after the antenna round.

Project scripts
---------------

==========================  ===============================================================
Script                      Result on R029's final database
==========================  ===============================================================
``scripts/xcheck.sh``       PASS (its negative case without core reset fails as intended)
``scripts/scan_shift.sh``   PASS, all eight chains
Floorplan and scan check    0 of 86 items failed, utilization 0.289 open
Clock report                FAIL: skew 0.319 ns against 0.30, two SRAM clk0 pins 24 and
                            18 ps after their windows (R028: 0.314 ns, one pin 6 ps early)
ECO endpoints at 13.333 ns  5 of 22,443 setup endpoints negative, WNS -0.341 ns, TNS
                            -0.666 ns (R028: 5, -0.190 ns)
==========================  ===============================================================

``make views`` wrote every view of the final database, each corner in a run
of its own, and read each back (``VIEWS PASS`` with and without supply
pins); ``egress_valid``'s clock-to-output is 5.236 ns in the ss view, 2.825
ns at tt and 1.813 ns at ff.

The clock report first stopped on this database (STA-2200): the fanout of
the SRAM read data and of the stream ports now ends at antenna diodes too,
which have no clock pin. The script now leaves diodes out of the cells whose
clock pins it times, and was run again on the same database; its figures
are those above.

The merge unit in the east end
------------------------------

R028b's trial global route overflowed by 490, 251 of it vertical in the
east end, at x 2,680 to 2,760 um and y 750 to 900 um beside the egress pins.
The merge unit's region there was filled evenly at a cell density of 0.56
to 0.69 (50 um bins), against 0.02 elsewhere in the east end, and the
overflowing cells list the merge unit's own nets (6,089 of the sources in
the route stage's east-end cells of R029, 229 of them group masks) rather
than nets that pass through. Three placements were tried from R028b's scan
database, each at four threads through the trial global route:

=====  ==========================================  ========  ==========  ==========  ==============================
Trial  Change                                      Overflow  Setup, DP   Setup, GR   Largest
=====  ==========================================  ========  ==========  ==========  ==============================
R028b  none (the flow of commit 0073dab)           490       +1.345 ns   -2.004 ns   east end 251 V
R029a  merge cells padded one site on each side,   3,285     +0.693 ns   -7.017 ns   east end 1,908 V, macro 4 south
       region sized for the padded area                                               503 V and 409 H
R029b  the same with two sites                     6,103     +0.601 ns   -5.100 ns   east end 3,130 V, macro 4 south
                                                                                      1,508 H and 1,144 V
R029c  target density 0.50, regions sized at 0.45  788       +0.855 ns   -2.834 ns   east end 221 V, channel 0-1
                                                                                      154 V
=====  ==========================================  ========  ==========  ==========  ==============================

Padding did not lower the unit's cell density (still 0.5 to 0.6 in 50 um
bins), since the placer took the padded cells as wider and the timing-driven
pass pulled them towards the pins. The region grew south to the corner of
column 4's south macro, where its nets then overflowed the macro's edge. A
lower target density left the east end's vertical overflow nearly as it was
(221 against 251) and moved cells into the channel between columns 0 and 1.
None of the three was kept, and the merge unit's cluster stays open.

Left open
---------

* The antenna round made the route far worse, and the route before it
  (2,314 markers, 987 antenna nets) was not signed off.
* The merge unit's cluster in the east end and pattern 5's cluster at
  column 2 are the two sources of the markers; three placements tried for
  the merge unit were worse at the trial global route (above).
* The ECO rounds did not run on this base.
* Commit b62de62's ``make`` rebuilds this run. The commit after it limits
  the antenna round to a route without markers and legalizes the diodes of
  the route stage's and ``route_detail``'s antenna repair too, so ``make``
  from that commit redoes the stages from the route stage on; those paths
  did not run in R029, since both routes overflowed and kept markers.
