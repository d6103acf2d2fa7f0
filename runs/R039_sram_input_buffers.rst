.. ============================================================================
.. R039_sram_input_buffers.rst  SRAM input buffers, pattern fanout regions
.. ============================================================================

R039 SRAM Input Buffers and the South Row's Routing Cells
=========================================================

R039 is ``make signoff`` of commit 0bc4ef9 from an empty build folder, at
the committed thread counts (8 for the flow and for the router), restarted
once on commit d8f48b8 and stopped in the route stage's detailed route. Its
purpose was three fixes on the causes found in record R035:

* Every SRAM input but the clocks gets a buf_2 of its own in front of its
  pin (``flow/detail_place.tcl``). On R035's route 200 SRAM input pins
  broke the antenna side area rule, with ratios up to 22,268, since long
  met3 and met4 wires ran into the macro's small gate area; one diode
  lifts the limit only to 2,775. The same long wires gave the 24 SRAM data
  pins over the slew limit (3.356 ns at column 4's ``din0[30]``).
* The fanout buffers of column 2's trigger patterns join their pattern's
  placement region (``flow/global_place.tcl``). On R035's placement 75 of
  the 119 fanout buffers of pattern 5, buf_12 with up to 34 loads, stood
  at x 1,550 to 1,600 um, at the region's east edge, where the route left
  103 of its 196 markers; those of pattern 2 were spread over its region.
* The route repair stage's antenna round is on again
  (``antenna_round``), since with the SRAM pins buffered it has cell inputs
  only, and 885 of R035's 975 cell pins were under the 2,775 that one
  diode allows.

First start
-----------

Synthesis to the clock tree ran, 570 SRAM input buffers were placed (57
inputs on each of the ten macros) and 125 fanout buffers joined each of the
two pattern regions::

    fanout buffers joining regions: stream 471 lookup 351 merge 574 pattern_5 125 pattern_2 125
    SRAM input buffers: 570

The route stage's repair on the global route then stopped::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_table.u_column_0.u_copy_a.input_buffer_addr1_0/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net lookup_address_1\[0\]

The buffers had been marked dont_touch, so that no repair would take them
out again. Commit d8f48b8 holds them only through the detail placement
stage's setup repair and releases them after it.

Second start
------------

From detailed placement on, on commit d8f48b8:

===============================  ===============  ===============  ===============
Figure                           R035             R037             R039
===============================  ===============  ===============  ===============
Setup, detailed placement        +0.622 ns        +0.628 ns        +0.900 ns
Setup, clock tree                +0.718 ns        +0.572 ns        +0.769 ns
Route stage global route         456              589              614
Setup after its repair           +0.311 ns        +0.289 ns        +0.235 ns
===============================  ===============  ===============  ===============

Pattern 5's fanout buffers now stand inside its region (x 1,350 to 1,550
um, none east of it), and the global route's horizontal overflow in the
center channel at column 2 moved with them, to x 1,300 to 1,500 um (about
150 of the 274 horizontal overflow in cells that have capacity). Of the
route's 614 overflow, 282 are in routing cells of no capacity, and 172 of
these lie in the row of cells from y 710.7 to 717.6 um, which holds the
south macros' top edge (y 711.81 um). Trial R039a below traces them.

The detailed route was stopped in its third round, and the run replaced by
R040, which adds the fix of trial R039a. Neither the route, the antenna
round nor the sign-off ran on R039.

Trial R039a: the south row's top edge and its routing cells
-----------------------------------------------------------

Global route alone, as the route stage runs it, on R035's clock tree
database at four threads, with the five south macros (and the keep-outs
over them) moved down by a fraction of a um, so that their top edge lies
at a different depth in its routing cell (cells of 6.9 um from y = 0):

===================  ==========  ===========================  ===========================
Edge depth (um)      Overflow    In the cells of the edge     In the row of cells below
===================  ==========  ===========================  ===========================
1.11 (flow)          370         160                          0
0.91                 393         161                          0
0.81                 377         157                          0
0.66                 280         0                            5
0.43                 256         0                            55
===================  ==========  ===========================  ===========================

The overflowing nets in the edge's row at 1.11 um are the pins' nets and
those of the cells in the first rows above the macros (``u_evq`` nets,
clock leaves, capture nets), each with a usage of 1 against a capacity of
0: the router takes the vertical tracks of the whole row as blocked once
the macro reaches more than about 0.7 um into it. At 0.43 um the row keeps
its tracks, but the pins' centres (0.53 um inside the edge) fall in the row
below, which the macro covers, and 55 of their nets overflow there. Only a
depth between those, as at 0.66 um, clears both.

The global router's ``-grid_origin`` option, given an offset of 0.36 um in
y, left every figure the same (370), so the cells cannot be moved instead.
The north row's top edge, at 5.85 um into its cell, overflows by 25 in the
same way; the depths that fit lie 19.04 um lower, which would narrow the
center channel, and it is left.

Since the met4 data pins must stay on the met3 tracks (record R027), the
row moves in steps of 0.68 um, and the first position whose edge lies
0.58 to 0.70 um into its cell is 14.28 um lower: the south gap becomes
11.71 um and the center channel 322.62 um (commit 48e9a8e).

Trial R039b: the south row lowered
----------------------------------

Commit 48e9a8e's flow in a clone at six threads, from synthesis to the
route stage's global route:

===============================  ===============  ===============
Figure                           R039, 8 threads  R039b, 6
===============================  ===============  ===============
Setup, clock tree                +0.769 ns        +0.743 ns
First global route               507              228
After the repair                 614              234
In cells of no capacity          282              65
Setup after the repair           +0.235 ns        +0.219 ns
===============================  ===============  ===============

The edge's row no longer overflows, and the south gap none. What is left
is 153 horizontal overflow, 128 of it in the center channel at column 2
(x 1,300 to 1,500 um), and the north row's 25. Of the buffer-driven nets
that overflow there, 252 are long wires' repeaters (``wire*`` buf_16, such
as the evaluation queue's header and bus nets on their way east) and 267
the patterns' fanout trees (``gain*``). Run R040, the same flow at eight
threads, repeats every figure of this table.

The trial global route of the same clone (``make groute``, on the detailed
placement, reports/global_route.crossings.txt) counts the nets that cross
each column's centre line in the center channel:

======  ======  ============  ======================================
Column  Nets    met3 tracks   Largest kind
======  ======  ============  ======================================
0       648     314 of 474
1       628     316 of 474
2       492     334 of 474    248 of column 2's own nets
3       403     207 of 474
4       731     401 of 474
======  ======  ============  ======================================

At column 2 half the crossing nets are the column's own, which run from
the window copy east of the column to pattern 2 in the west half of the
center channel, across pattern 5.
