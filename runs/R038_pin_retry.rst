.. ============================================================================
.. R038_pin_retry.rst  Route repair stage with pin access retries
.. ============================================================================

R038 Route Repair With Pin Access Retries
=========================================

R038 is ``make route-repair`` of commit 41a1a85 on a copy of R037's build
folder, so only the route repair stage ran, at the committed eight router
threads. The commit lets the stage's incremental route retry a pin that
the router cannot reach (flow/route_retry.tcl) in place of taking up every
wire, which R037 did after one such pin.

The router stopped on the same pin as in R037, and the retry took up the
wires of the flop and its neighbours and went on incrementally::

    [ERROR DRT-1231] Pin u_merge.g_rule\[6\].group_all$_DFFE_PN0P_/RESET_B does not have access point
    route: no access point on a pin of u_merge.g_rule\[6\].group_all$_DFFE_PN0P_, wires of 24 nets taken up (attempt 1)

===========================  ==============  ==============  ==============
Figure                       R035            R037            R038
===========================  ==============  ==============  ==============
Route stage markers          1,065           1,538           1,538
Nets routed again            85              55,374 (all)    155 and 24
First and last round         1,828 / 196     37,275 / 2,530  5,237 / 2,432
Antenna nets                 859             800             815
Stage time, threads          13 min, 14      51.6 min, 8     31.6 min, 8
===========================  ==============  ==============  ==============

The retry works and saves 20 of the stage's 52 minutes, but the route
that it continues from is R037's, whose route stage left 652 markers among
trigger pattern 5's cells, and ten rounds take it only to 2,432. The cause
of the markers is the placement at pattern 5 (records R035 and R037), not
the way the stage routes. No finish, GDS or sign-off was run on R038.

Trial R038a: column 2's patterns stacked
----------------------------------------

On R037's scan database (commit ec3d0e9's flow at four threads), trigger
pattern 2 was held in the north half of the center channel at column 2 and
pattern 5 in the south half, each across the column's whole width, so that
the window copy east of the column reaches each pattern without crossing
the other. It was taken to the route stage's global route::

    setup after detailed placement      +0.613 ns (R037 +0.628)
    setup after the clock tree          +0.670 ns (R037 +0.572)
    route stage's global route          758 (R037 589)
    setup after its repair              +0.375 ns (R037 +0.289)

The congested cells in the center channel at column 2 rose from 255 to
476, 429 of them horizontal (R037: 217), since each pattern's own wiring
now spans the column's width. Not kept, and not routed in detail.
