.. ============================================================================
.. R013_west_regions.rst  West end tiled with placement regions
.. ============================================================================

R013 West End Tiled with Placement Regions
==========================================

R011 held the evaluation queue and the hash in one region, and the
comparator array that they displaced spread along the center channel. R013
is a series of placements of the R009 netlist (50,671 cells) that hold every
large unit in a region of its own, with the floorplan changes below. Each
ran from the floorplan to the trial global route in a folder of its own,
eight threads unless stated.

Floorplan changes
-----------------

- Every macro edge is set one sixth of a routing cell (6.9 um, 15 met2
  pitches) inside a routing cell, and the column pitch is a whole number of
  cells (469.2 um, channels of 52.66 um), so that no routing cell along a
  pin edge is more than a fifth covered.
- Each end is sized for its units at its own density (west 0.40 to 0.45,
  east 0.45), and the center channel was raised from 100 to 150 um.
- The west pins moved below the middle of the edge, since the comparator
  array takes the north part of the west end.

Placement
---------

===  ==========================================  ==========================================================
Try  Regions                                     Outcome
===  ==========================================  ==========================================================
a    queue and hash, merge                       Converged, with the comparator array spread along the
                                                 whole center channel; detailed placement then crashed
                                                 (signal 11), and at 6 threads stopped with DPL-0036 on
                                                 110 buffers that stood inside a region they do not
                                                 belong to
b    comparator array, queue and hash, merge     Diverged at eight threads (wirelength 4.1e7 by iteration
                                                 4,990), converged at six threads with a center channel
                                                 of 108 um
c    comparator array, stream units (buffer,     Diverged at a target density of 0.62 and of 0.70, in
     header, repack), queue and hash, merge      both cases at iteration 1,400, just after the timing-
                                                 driven pass
d    as c, the timing pass only reweighting      Converged; setup +0.572 ns after detailed placement
e    as c, without timing-driven placement       Converged; setup +0.585 ns after detailed placement
===  ==========================================  ==========================================================

Two causes came out of these tries. Buffers that the timing-driven pass of
the placer keeps belong to no region but stand inside one, and the
placement diverged pushing them out; the pass now only reweights nets
(``-keep_resize_below_overflow 0``), and design repair after placement adds
the buffers. Regions are taken off again once global placement and design
repair are done, so that legalization and later repair move cells freely.

Global route
------------

Every trial global route of try b stopped before its repair rounds, with
the router's edge usage wrapped past its limit::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (186, 31) usage=65535 limit=3000

It stopped the same way with the routing obstructions over the macros
removed, with no repair rounds at all, and at another thread count and
random seed. Leaving out the nets of over 1,000 pins
(``-skip_large_fanout_nets 1000``) cured it: the only such net is
``core_clk`` with 4,332 pins, which has no tree before the clock tree stage.
The trial route now leaves it out.

=============================  ===========  ===========  ===========
Figure                         b (6 thr.)   d            e (3 thr.)
=============================  ===========  ===========  ===========
Trial global route overflow    65,677       220,607      225,098
met1 / met2 usage              83% / 86%    110% / 107%  112% / 107%
Nets past column 0, center     299          346          347
Cells with taps, detailed      69,752       76,049       76,068
Utilization, detailed          0.332        0.336        0.336
=============================  ===========  ===========  ===========

In try b the header terms, pushed out of the full west end, lay along the
center channel, and 151 of the 299 nets past column 0 were theirs. In tries
d and e every unit stayed in its region, but the regions stood at 0.52 to
0.56 of their area as the placer counts it, and the comparator array's
region alone overflowed by 28,027 (met2 mostly). Most of the rest lay over
the macros: 2,453 nets crossed a macro rather than detour through the
channels, most of them buffered nets between the comparator array and the
merge unit, or the table's write data (``din0``) along a row.

Forty repair rounds in place of ten made try b worse (93,661), and the
router's other engine (``-use_cugr``) left 149,150.

Decision
--------

The regions hold the units where the data flow puts them, and stay in the
flow. The comparator array's routing demand is too high for its region at
this density: its cells are to be cut (run R014) and its region made less
dense.
