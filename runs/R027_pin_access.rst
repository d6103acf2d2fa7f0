.. ============================================================================
.. R027_pin_access.rst  Router markers and DRC markers at the SRAM pins
.. ============================================================================

R027 SRAM Pin Access
====================

R027 looked for the cause of the markers that run R026 left at the SRAM
pins on every column, with or without congestion. It read R026's router
report of the route repair stage and its sign-off DRC report, and ran the
pin access test of ``make -j3 pin-access`` (``scripts/pin_access/``) on
commit 14b1259 plus that test: one SRAM with a buffer on each of its 107
signal pins, routed alone on an 800 x 800 um die with the kit's tracks, at
two threads and ten router rounds. No flow stage of the block ran.

Where the markers are
---------------------

The SRAM is placed in R90 (copy a) and MYR90 (copy b). Its port 0 data,
address and mask pins (bottom edge of the macro's own view, 72 pins) then
face east, into the column channel, and its port 1 read data, address and
clock pins (top edge, 35 pins) face west. All are met4 rectangles
0.38 x 1.06 um at a pitch of 0.68 um or more, set in notches of the
macro's met4 obstruction 0.60 um to each side, with a met3 obstruction
strip 0.62 to 0.76 um inside the edge. Met4 is the vertical layer, so a
pin on a vertical edge is reached either by a via from met3 or by a met4
jog the wrong way.

R026's markers within 3 um of a macro edge, by edge:

=======================================  ======  ======
Source, R026 route repair stage          East    West
=======================================  ======  ======
Router: met4 spacing to the macro        457     1
Router: met3 spacing to the macro        307     17
Router: met3 and met4 shorts             143     29
Router: met4 NS Metal                    0       277
Sign-off DRC: m4.1 (met4 width)          0       554
Sign-off DRC: m3.2, m1.2, m1.7           19      7
=======================================  ======  ======

The two edges fail in two different ways.

* East edge: the only met4 track inside the pin lies 0.24 um inside the
  macro edge (column 0: track x 553.38 um, edge 553.62 um). The router puts
  its via or its met4 jog on that track, and the via's met3 pad comes
  0.19 um from the met3 obstruction strip, the met4 jog 0.23 um from the
  met4 obstruction (0.30 um needed, 0.40 um beside a wide shape). The
  sign-off DRC finds nothing there: the obstruction is wider than the
  macro's drawn metal, so these are markers of the router against the
  abstract only. The sign-off routing check reads the same abstract.
* West edge: the port 1 pins lie off the met3 tracks. The macro is 683.10
  um long, 0.38 um off a whole number of met3 pitches, so when the east
  pins are on the met3 tracks the west pins sit about half a pitch between
  them. The router comes in on a met3 track, takes a via at the macro edge
  and runs a met4 jog along x = edge, half on the pin. The 0.15 um sliver
  beside the pin is the router's NS Metal and the kit's m4.1 (width) marker:
  all 554 m4.1 markers of R026 are at west edges.

Pin access test
---------------

=======================  ==========================  ==========================
Case (west edge x, um)   East edge markers           West edge markers
=======================  ==========================  ==========================
R90, 137.08 (flow)       83 (met4 spacing 40, met3   29 (met4 NS Metal)
                         spacing 34, shorts 9)
MYR90, 137.08 (flow)     88 (met3 spacing 34, met4   28 (met4 NS Metal)
                         spacing 30, shorts 24)
R90, 136.94              7 (met4 spacing 0.37 um     43 (met4 spacing 29,
                         to a wide shape)            met3 spacing 12, shorts 2)
=======================  ==========================  ==========================

The test reproduces R026's pattern on an empty die, so congestion is not
its cause. Moving the macro 0.14 um west puts the met4 track 0.10 um inside
the east edge and clears all but 7 east markers, but moves the west edge's
markers from the sliver to spacing faults. The macro's width, 416.54 um, is
0.70 um off a whole number of met4 pitches (0.92 um), so a shift in x that
suits one edge cannot suit the other, and no shift of the macro alone
clears both edges. Trials at shifts of -0.24, -0.18, 0, +0.12, +0.22,
+0.46 and +0.50 um, and in y by -0.30 and +0.38 um, run the same way at three
and ten rounds before the test was committed, gave 92 to 171 markers each.

What is left to do
------------------

The fix belongs to the pin access, not to the placement of the macros:
access points placed for each SRAM pin before detailed routing (a via on
met3 at the pin's outer 0.3 um, off the met4 track grid) or a track pattern
of met4 per column edge. Neither was tried in this session. Both are open
in ``signoff/pending`` under ``psf:routing``, ``psf:drc`` and ``psf:lvs``.

``scripts/pin_access/markers.py`` stops with an error on a report whose
markers it cannot parse; it was run once on a report with a marker line
and no source or box, and failed ("parsed 0 of 1 markers").
