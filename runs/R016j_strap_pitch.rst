.. ============================================================================
.. R016j_strap_pitch.rst  Met4 straps by region on R016's databases
.. ============================================================================

R016j Met4 Straps by Region
===========================

R016 laid a met4 pair every 27.6 um across the whole core, 105 pairs, and its
static drop of 0.86% left most of the IR limit unused while the straps and
their via stacks took vertical tracks where the trial global route
overflowed. Trial i of R016 had already halved the straps and lowered the
overflow, without an IR analysis. The grid stage now gives each region its
own pitch limit, derived in section 6.4 of the design specification, and lays
12 pairs on R016's floorplan.

Runs
----

Each run used three threads on copies of R016's databases. The power grid
stage ran on R016's floorplan, and on its routed and placed databases with
their supply wires and pins removed::

    met4 straps     2.76 to   465.82 um  2 pairs  pair pitch  231.5 um
    met4 straps   886.36 to   935.02 um  1 pairs  pair pitch   48.7 um
    met4 straps   467.82 to   884.36 um  1 pairs  pair pitch  416.5 um
    met4 straps  2763.16 to  2906.28 um  1 pairs  pair pitch  143.1 um
    supply pins: VPWR has 122 met5 strap ends
    supply pins: VGND has 122 met5 strap ends
    [INFO PSM-0040] All shapes on net VPWR are connected.
    [INFO PSM-0040] All shapes on net VGND are connected.

The first grid on the placed and routed copies kept R016's supply pins while
pdngen ran, and it then made only 114 strap ends for each net. With the pins
removed first, as on a floorplan, it made 122. The trial route below used the
first grid, whose met4 straps are the same.

Static IR drop was analysed with ``analyze_power_grid`` on the routed copy,
with each instance's power from R016's sign-off run plus 5 mW for each macro
(142.18 mW), the kit's layer and cut resistances, and the 122 met5 pins of
each net as the only feed points. The same script on R016's own database
repeats the sign-off figures::

    R016 grid  VPWR  Worstcase IR drop: 1.55e-02 V   Percentage drop  : 0.86 %
    R016 grid  VGND  Worstcase IR drop: 1.33e-02 V   Percentage drop  : 0.74 %
    new grid   VPWR  Worstcase IR drop: 1.62e-02 V   Percentage drop  : 0.90 %
    new grid   VGND  Worstcase IR drop: 1.64e-02 V   Percentage drop  : 0.91 %

The trial global route (``flow/global_route.tcl``) then ran on R016's
placement with the new grid::

    met1            274763        149206           54.30%             6 /  2 / 5694
    met2            326294        200929           61.58%             2 / 11 / 11717
    met3            326466        151448           46.39%             7 /  1 / 2614
    met4            229633         86281           37.57%             2 /  8 / 3126
    Total          1157156        587864           50.80%            17 / 22 / 23151

Results
-------

The trial route of R016's own database, run again at three threads, repeated
its figures exactly (34,426, setup −3.841 ns).

============================  ==============  ==============
Figure                        R016            R016j
============================  ==============  ==============
Met4 pairs                    105             12
Via stacks to the rails       23,020          4,579
IR drop VPWR                  0.86%           0.90%
IR drop VGND                  0.74%           0.91%
Trial route overflow          34,426          23,151
met2 overflow                 17,963          11,717
met4 overflow                 3,990           3,126
met2 resources                297,925         326,294
met4 resources                203,505         229,633
Usage                         54.59%          50.80%
Setup WNS at trial route      −3.841 ns       −4.031 ns
============================  ==============  ==============

The worst drop stays over the macros, where the ring straps carry the macros'
current to both edges, and the drop in the west end rises from 0.34% to
0.59%. Both nets stay below the block's share of 2.0%. The center channel
carries 1 to 7 more nets at each column than in R016, and at column 1 the
met3 count rose from 143 to 166.

Not checked
-----------

The IR analysis ran on the routed database of R016 with its old routing left
in place, so no detailed route, DRC or LVS has seen the new grid. The macros'
pin access under the column straps, which now stand at the middle of each
column's span, was not checked. The slack at the trial route is with global
route parasitics only and moves by a few tenths of a nanosecond between
routes.
