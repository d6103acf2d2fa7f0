.. ============================================================================
.. R022_center_channel.rst  Outline and merge region trials to global route
.. ============================================================================

R022 Outline and Merge Region Trials
====================================

R022 is a set of trials from synthesis to the trial global route, run to
find why R019's route overflowed and to remove the cause before the next
routed run. Trial a is the committed flow of commit c27341d (R019's flow,
with the merge unit's command taken from column 4). Every other trial
changes one or two settings from the trial before it, each in a worktree
of its own with a build folder of its own.

Trial a
-------

The congestion report of trial a, summed by zone, put the overflow in three
places: the east end (4,482, nearly all vertical), over the macros of
column 4 beside it (6,499, on grid cells of no capacity) and over the
macros of columns 1 and 3 (2,488), where the router took horizontal nets
across a macro row because the center channel was full at those columns::

    met1            257319        135608           52.70%             7 /  1 / 6866
    met2            311612        199377           63.98%             1 / 10 / 6772
    met3            308678        138725           44.94%             5 /  1 / 1809
    met4            218769         76941           35.17%             1 /  6 / 1586
    Total          1096378        550651           50.22%            14 / 18 / 17033

The crossings report counted 559 and 595 nets across the centre lines of
columns 1 and 4 in a center channel of 321 met3 tracks (219 um).

Trials
------

==========  ========================================================  =======  ========  ======  =========
Trial       Change                                                    Threads  Overflow  Usage   Setup
==========  ========================================================  =======  ========  ======  =========
a           none (commit c27341d)                                     8        17,033    50.2%   +0.610 ns
b           outline at 0.27 utilization and 1.6 aspect ratio: center  6        7,900     44.0%   +0.589 ns
            channel 308.34 um, channels 100.96 um
c           b, placer target density 0.45                             5        11,761    47.5%   +0.597 ns
d           b, merge region in the center channel from the east       5        1,260     41.0%   +1.326 ns
            edge, sized at a density of 0.50
e           d, placer target density 0.50                             5        1,416     41.3%   +1.507 ns
f           d, stream pins facing the center channel, merge region    7        2,241     41.3%   +0.807 ns
            sized at 0.40
g           f, merge region sized at 0.50                             7        1,365     41.0%   +1.253 ns
==========  ========================================================  =======  ========  ======  =========

Setup is the worst slack after detailed placement at ss with placement
parasitics. The taller center channel of trial b took the overflow at the
middle columns away, and what was left lay in the east end (3,001, vertical)
and over column 4's macros (3,833). The merge unit, held in the east end's
full height, clustered round the egress pins in a strip 145 um wide, so its
decode and rule nets ran north and south and filled the strip's vertical
tracks. A lower target density (trial c) spread it further along the strip
and made this worse.

In trial d the merge unit's region is the center channel's height from the
east edge westwards, as long as the unit needs at a density of 0.50
(58,781 um² of cells in 117,563 um²). The east end's vertical overflow fell
from 3,001 to 121 and the overflow over column 4's macros from 3,833 to
248. The merge unit's nets now cross column 4's centre line, where 481 of
the remaining overflow lies, mostly at the south edge of the region next to
the east end. A region sized at 0.40 (trial f) reached further west over
column 4 and took that overflow to 1,401. The stream pins, moved from 240 um
either side of the middle of the west and east edges to the center
channel's height, changed little (trial g against d). The global route of
trial g::

    met1            290919        128453           44.15%             4 /  1 / 568
    met2            349745        181497           51.89%             1 /  4 / 374
    met3            346574        136151           39.28%             4 /  1 / 334
    met4            248870         60258           24.21%             1 /  2 / 89
    Total          1236108        506359           40.96%            10 /  8 / 1365

========================  ==============  ==============  ==============
Zone                      a               b               g
========================  ==============  ==============  ==============
East end                  75 H, 4,482 V   242 H, 3,001 V  37 H, 160 V
Over column 4's macros    4,017 H, 2,482  2,288 H, 1,545  202 H, 90 V
                          V               V
Center channel, column 4  398 H, 386 V    171 H, 182 V    489 H, 71 V
Center channel, column 2  175 H, 76 V     161 H, 19 V     151 H, 22 V
Over column 1's macros    1,090 H, 285 V  3 H, 7 V        none
Over column 3's macros    1,013 H, 100 V  3 H, 6 V        none
All zones                 17,033          7,900           1,365
========================  ==============  ==============  ==============

Trials after the first routed attempt
-------------------------------------

Run R023 took trial g's flow through the clock trees and the route stage,
whose global route overflowed by 4,044 in 3,229 grid cells, 1,202 of it
horizontal in the center channel at column 4 (the merge region) and 912 at
column 2. Four more trials started from R023's commit, each at five
threads, and are compared with the trial route of R023's own placement
(1,365, the same as trial g).

=====  ========================================================  ========  =========  ==============================
Trial  Change from commit 63866d9                                Overflow  Setup      Largest zones
=====  ========================================================  ========  =========  ==============================
h      routability-driven global placement                       1,493     +0.745 ns  column 4 center 721 H
i      one site of padding on the merge and pattern cells        1,365     +1.253 ns  as R023
j      pattern 5 in column 3 in place of column 2 (RTL           1,517     +1.182 ns  column 4 center 541 H,
       parameter)                                                                     column 3 center 205 H
k      east end sized at a density of 0.25 (229.08 um, channels  967       +1.540 ns  east end 345 V, column 2
       80.26 um), merge region in the east end about the                              center 181 H
       middle of the core, as tall as the unit needs at 0.50
=====  ========================================================  ========  =========  ==============================

Routability-driven placement inflated the cells by 3% in one round and
moved the merge unit's overflow rather than removing it. Trial i gave a
global route equal to R023's to the unit, so the padding given to the
instances did not reach the placer, and it was not pursued. Moving pattern 5
moved column 2's overflow to column 3. In trial k the merge unit's region
(58,781 um² in 117,563 um², 227 um wide and 518 um tall) stands clear of
column 4, the center channel there carries no overflow, and setup after
detailed placement rose to +1.540 ns. Trial k's aspect ratio came out at
1.598, below the floorplan rule's 1.6, since the column pitch is cut to
whole routing cells, so the flow asks for 1.61.

Decision
--------

Trial g became the flow of commit 63866d9 (run R023): the outline at 0.27
and 1.6, the merge region of trial d sized at 0.50, and the stream pins
facing the center channel. Trial k then became the flow of commit 6d72406
(run R024), at an aspect ratio of 1.61. The die grows from 4,608,153 um²
(R019) to about 4,790,000 um², further from the outline goal. The
detailed router now runs its full rounds, up to 30, on a route with up to
6,000 overflowing grid cells, since capped rounds on R019's route left
98,541 violations.

Not done
--------

The trials ran at five to eight threads, so their placements are not those
of the committed flow at eight threads. No trial ran past the trial global
route.
