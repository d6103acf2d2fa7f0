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

Decision
--------

Trial g became the flow of commit 63866d9: the outline at 0.27 and 1.6,
the merge region of trial d sized at 0.50, and the stream pins facing the
center channel. The die grows from 4,608,153 um² (R019) to about
4,801,600 um², further from the outline goal. The detailed router now runs
its full rounds, up to 30, on a route with up to 3,000 overflowing grid
cells, since capped rounds on R019's route left 98,541 violations. The
routed run of this flow is R023.

Not done
--------

The trials ran at five to eight threads, so their placements are not those
of the committed flow at eight threads. No trial ran past the trial global
route.
