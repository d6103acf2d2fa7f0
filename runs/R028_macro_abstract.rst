.. ============================================================================
.. R028_macro_abstract.rst  SRAM abstract from its layout, and the route
..                          repair on kept guides
.. ============================================================================

R028 SRAM Abstract and Route Repair on Kept Guides
==================================================

R028 is the flow of commit a5cbfa4 on a machine whose build folder started
empty: ``make route-global`` on commit 475b7bd first (the kit's abstract),
then, on the content of commit a5cbfa4, ``make route-global`` again (every
stage from the SRAM views on, since the abstract is an input of each),
``make route-repair``, ``make finish gds``, the base sign-off run and the
project's own scripts. The flow ran at eight threads
and the route stages at fourteen. The ECO rounds did not run (below).

Reproduction
------------

The first ``make route-global`` of this machine, on commit 475b7bd, gave the
route stage's global route of R026 to the unit (2,180 overflow, 44.14%
usage, setup -0.006 ns after its repair), so the flow repeats on a new
machine at its thread counts.

The SRAM abstract
-----------------

Record R027 traced the markers at the SRAM pins to the kit's abstract. The
kit's GDS of the macro was read for this run (``klayout.db``, layers met3
70/20 and met4 71/20, within 1.66 um of each long edge): it draws no met3
within 1.30 um of either long edge, where the abstract obstructs a met3
strip 0.62 to 0.76 um inside the edge, and no met4 between the pins there,
where the abstract obstructs met4 from 0.62 to 1.66 um inside the edge. The
first met3 drawn is the supply ring at 1.36 um. Of the macro's drawn met4 in
the 1.66 um band, the only shapes outside the LEF pin rectangles are the 107
pin columns running on inward from 1.06 to 1.66 um.

``flow/macro_abstract.py`` now rewrites the run-time copy of the LEF: it
drops the 7 met3 and 118 met4 obstruction rectangles of those bands and
adds the 107 drawn pin column rectangles as obstructions. It stops if the
GDS draws any met3 in the met3 band, any other met4 in the met4 band, or if
the counts differ. It was run once on a copy of the kit's GDS with one met3
rectangle added 0.3 um inside the edge, and stopped ("the GDS draws met3
within 0.76 um of a long edge"), and once on an abstract it had already
rewritten, and stopped.

Before the script, two variants were routed on the pin access test (one
macro on an empty die, two threads, ten rounds):

===========================================  ========  ========  ==========
Abstract                                     R90       MYR90     R90, -0.14
===========================================  ========  ========  ==========
Kit's (``make -j3 pin-access`` on 475b7bd)   112       116       50
met3 strips dropped only                     41        not run   not run
met3 and met4 bands, pin columns added       0         0         0
===========================================  ========  ========  ==========

With only the met3 strips dropped, the east edge kept 12 met4 spacing
markers and the west edge all 29 met4 slivers. With both bands, ``make -j3
pin-access`` on commit a5cbfa4 gives no marker in any of its three cases.

In the block, the route stage's global route has 1,243,429 resources
against 1,230,839 and overflows by 2,079 against 2,180. The detailed
router's rounds::

    R026   43,643  27,703  25,706  9,954  5,601  3,669
    R028   43,342  26,237  24,796  8,566  4,332  2,370

Of R028's 2,370 markers after the route stage, 107 lie within 3 um of a
macro edge (64 at west edges, 13 at east edges, 30 at the short edges),
against about 1,200 in R026. The rest lie where the global route overflows:
684 in the east end, 605 in the center channel at column 2 and 330 in the
channel between columns 2 and 3; by kind, 1,223 met1 shorts, 664 met1
spacing, 207 met2 shorts. The route left 1,065 antenna nets.

Route repair on kept guides
---------------------------

In R026 the route repair stage routed the block again from a new global
route, which detoured the nets that the repair had just sized: setup went
from +0.235 ns projected to -0.832 ns at sign-off. The stage now starts the
incremental global route before the repair and ends it after legalization,
so that the repair's new nets get guides, keeps every other net's guides of
the route stage, takes up every signal wire, and routes again along the
kept guides. A test on the route stage database of this machine's first
``make route-global`` (commit 475b7bd; one cell resized, one buffer
inserted, four threads) showed every one of the 54,876 nets' guides
unchanged after the incremental route and two guides on the new net.

The stage on R028's route::

    before repair, extracted parasitics
    worst slack max -1.806
    tns max -108.684
    worst slack min -0.000
    after repair, extracted parasitics of the unchanged nets
    worst slack max 0.379
    tns max 0.000
    worst slack min 0.057
    cells added                      23
    cells resized                   210
    nets routed again             54018
    nets without guides               0

The detailed router's rounds on the kept guides::

    45,143  27,896  25,787  9,182  4,619  2,824

against R026's 3,245 after a new global route. Of the 2,824 markers, 123
lie within 3 um of a macro edge and 2,701 where the global route overflows
(705 in the center channel at column 2, 663 in the east end, 610 in the
channel between columns 2 and 3); 1,030 antenna nets were left. Each of the
two detailed routes took about an hour at fourteen threads (six rounds of
10 to 12 minutes).

Antenna repair on the detailed route
------------------------------------

A test at one thread on a copy of R028's route stage database:
``check_antennas`` found 1,065 nets (146 s), and one iteration of
``repair_antennas`` with the kit's diode and a ratio margin of 30 inserted
5,241 diodes in 179 s, after which ``check_placement`` failed (DPL-0033).
The cause was not traced, and the flow does not repair antennas on a
detailed route with markers.

Sign-off
--------

``signoff run signoff/psf.toml -j 8 --record`` on the final database first
failed only on the stale pending rows ``psf:slack`` and ``psf:clocks``
("nothing fails under the pending row ... remove the row"). The rows were
removed, the other rows given R028's figures, and the run was repeated::

    SIGNOFF OPEN psf (not signed off): 23 passed; open: routing, antenna, drc, lvs, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

===============================  =====================  =====================
Figure                           R026                   R028
===============================  =====================  =====================
Setup at ss, func                −0.832 ns, 78          +0.348 ns
                                 endpoints
Setup at tt, ff (func)           +1.794, +2.195 ns      +1.685, +2.169 ns
Setup at ss, shift and capture   not read               +1.695 ns
Hold, worst of all corners       +0.035 ns at ff        +0.054 ns at ff
Slew, capacitance at ss          449, 83 pins           320, 28 pins
Clock pins over 150 ps at tt     8 (152.98 ps)          none (clocks pass)
Antenna nets                     905                    1,030
Router markers                   3,245                  2,824
Routing check shorts             351                    576
LVS shorts, macro edge faults    144, 23                171, 9
DRC markers                      1,078 (7 items)        656 (9 items)
m4.1 DRC markers                 554                    none
Static IR drop VPWR, VGND        0.871%, 0.864%         0.87%, 0.86%
Power (typical, workload)        148.76 mW              148.71 mW
===============================  =====================  =====================

DRC by rule in R028: m1.2 547, m2.2 49, m1.7 21, m3.2 14, m1.1 10, ct.2 8,
m2.7 3, m2.1 2, m4.2 2, all at the router's markers where the global route
overflows, most in the east end and the center channel at column 2. The
worst slew is at ``u_egress.stage_valid[2]`` (9.61 ns, its driver
``wire11226`` at 519.3 fF), on a net in the east end's congestion. The
sign-off draw of mutants caught 28 of 30 in all (3 equivalent) and 20 of 20
in control; its survivors are ``psf_repack.v:168``, proved equivalent in
R020, and ``psf_evq.v:172`` (below).

The project's own scripts on the final database: the four-state reset
simulation passes (``XCHECK PASS``; its negative case without the core reset
fails as it should), the scan shift simulation passes all eight chains, the
floorplan check fails 0 of 86 items with the utilization open (0.283), the
clock report fails as in R026, since the tree is R026's (skew 0.314 ns, one
SRAM clock pin 6 ps early), and at 13.333 ns 5 of 17,670 endpoints are
negative (WNS −0.190 ns, TNS −0.546 ns, on the sign-off parasitics).
``make views`` wrote the base views and read them back (``VIEWS PASS``,
with and without supply pins).

Trial: column 2's patterns in halves of the center channel
----------------------------------------------------------

Column 2 holds trigger patterns 2 and 5. In the route stage's global route
the center channel at column 2 overflowed by 496 horizontally, at x 1,400
to 1,547 um (the column's east side), and the channel between columns 2 and
3 by 246; the nets listed there are those two patterns' own and the column's.
Left free, both patterns cluster at the column's east side, towards the
merge unit. The trial holds each pattern in a placement region of half the
center channel's width at column 2 (pattern 2 west, pattern 5 east, 15,215
um² in 63,385 um² each, density 0.24), in a worktree of commit a5cbfa4 at
the committed thread counts. Both rows below are the trial global route of
``make groute`` on the detailed placement, before the clock trees:

=====  ================================  ========  ==========  ==========================
Trial  Placement                         Overflow  Setup, DP   Largest zones
=====  ================================  ========  ==========  ==========================
R028a  commit a5cbfa4 (R028's own)       959       +0.583 ns   center channel column 2
                                                               287 H, east end 221 V,
                                                               channel 2-3 100 H
R028b  patterns 2 and 5 in halves of     490       +1.345 ns   east end 251 V, center
       column 2's center channel                               channel column 0 75 V
=====  ================================  ========  ==========  ==========================

The overflow at column 2 and in the channel beside it is gone, and setup
after detailed placement rose. The east end's vertical overflow in the merge
unit's nets stays. Setup at the trial global route was -1.903 ns (R028a)
and -2.004 ns (R028b) with global route parasitics, before any repair.
R028b is the flow of the commit after 41e2476; it has not run past the trial
global route.

ECO rounds
----------

The ECO rounds now keep the base's guides in the same way
(``eco/round_finish.tcl``). They did not run in R028: at fourteen threads a
full detailed route of this block took about an hour in R028 (route stage
and repair stage alike), so the three rounds did not fit the session. The
ECO figures of the README stay those of R026, on R026's base database.

Not done
--------

* The ECO rounds did not run on R028's base (above), so the ECO figures
  of the README are R026's.
* The new placement of R028b has not been routed.
* The merge unit's cluster in the east end (663 router markers, the
  slew and capacitance misses on ``u_egress.stage_valid[2]``) was not
  worked on.
* The sign-off draw of mutants left a second survivor,
  ``rtl/psf_evq.v:172`` (the register of ``eval_header_any`` loaded on
  every cycle rather than at ``eval_end``, and with it ``eval_error`` and
  ``eval_header_all``). ``eval_last`` is loaded from ``eval_end`` at the
  same edge, and the merge unit's copies of these registers travel beside
  ``final_10`` to ``final_12``, which suggests that the mutant is
  equivalent; this was reasoned from the RTL, not proved, and no test kills
  it yet.
* Antenna repair on the detailed route was tried once outside the flow
  (above); its placement failure was not traced.
