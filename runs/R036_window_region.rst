.. ============================================================================
.. R036_window_region.rst  Column 2's window copy held between its patterns
.. ============================================================================

R036 Column 2's Window Copy Between Its Patterns
================================================

R036 is ``make finish gds`` of commit d054817 in a clone with an empty build
folder, the flow at four threads (uncommitted; placement repeats at four
and eight threads) and the router at the committed eight. The commit adds,
over R035's commit 8942431, the psf_queue module shared by the evaluation
queue and the window copies (commit 9be2461), the gate hub of the clock
trunk (commit 6f2ad0c, trial R035b), and a region for column 2's window
copy: a strip at the middle of the column, sized at the region density of
0.50, with pattern 2 held west of it and pattern 5 east of it. The region
was to take the window's fanout buffers off pattern 5's east edge, where
R035 left 103 of its 196 markers (record R035).

The placer's regions::

    region pattern_2   2301 cells  15215 um2 in  56986 um2  density 0.267
    region window_2     242 cells   6399 um2 in  12797 um2  density 0.500
    region pattern_5   2301 cells  15215 um2 in  56986 um2  density 0.267

=============================  ===========  ===========
Figure                         R035         R036
=============================  ===========  ===========
Setup after detailed placement +0.622 ns    +0.701 ns
Setup after the clock tree     +0.718 ns    +0.632 ns
Route stage global route       456          8,028
Setup after its repair         +0.311 ns    +0.181 ns
=============================  ===========  ===========

The route stage's global route overflowed by 8,028 in 6,002 grid cells
(met1 4,602, met3 2,628, met2 626, met4 172; R035: 456 in 395 cells),
mostly over column 2's macros, where no track is free: 741 cells in the
200 um square at x 1,400 um and y 1,000 um, 570 and 571 at y 800 and 600.
The nets there are column 2's own logic, which now stood on both sides of
the three regions (loads at x 1,140 to 1,165 um and at x 1,598 to 1,666 um
on one net), and long egress and configuration nets. With the three regions
across the whole center channel at column 2, the column's own cells were
pushed out to its edges, and their nets crossed the macros.

The run was stopped in the router's first rounds, since 6,002 cells is
above the congested cell limit, at which the router gets two rounds only.
The region is reverted (commit e2292d6). A window region would have to take
column 2's own logic with it, or stand at the column's edge; neither was
tried.
