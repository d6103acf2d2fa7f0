.. ============================================================================
.. R033_merge_slices.rst  The merge unit in group slices, and the ends at 0.30
.. ============================================================================

R033 The Merge Unit in Group Slices, and Both Ends at 0.30
==========================================================

R033 asks whether the east end's overflow, which run R032 traced to the
merge unit's crossbar of eight rule bands by 64 groups, goes when the unit
is held in eight slices of eight groups (commit 148ccf2), and what then
binds. It has three parts: trial R033a, a trial global route of commit
148ccf2 at four threads in a clone; run R033, ``make finish gds`` of commit
3db8a62 (the same RTL and flow, with the route repair stage's antenna round
off) at the committed thread counts, stopped in its route repair stage once
R033b had shown a better floorplan; and trial R033b, the ends at a density
of 0.30, taken through the route stage's global route at four threads.

The change
----------

``psf_merge`` keeps its 64 groups in eight ``psf_merge_slice`` instances.
Each holds its eight groups' vector bits and all eight rules' mask bits for
them, behind one clock gate a rule, decodes every hit's group number
against its own groups, and gives each rule two partial terms (any masked
group set, every masked group set) and the read rule's mask byte. The unit
ORs or ANDs the slices' terms by the rule's ALL bit. A slice takes only its
byte of the data word. Function and tests, on commit 148ccf2:

================================  ============================================
Check                             Result
================================  ============================================
``signoff run --only              bench 16 of 16 items, latency 12 cycles,
design,bench``                    4 bytes a cycle
``--only mutants,coverage``       mutants 29 of 30 caught (survivor
                                  ``psf_repack.v:168``, proved equivalent by
                                  ``make proofs``), 4 others equivalent;
                                  control 20 of 20; coverage 3 of 3 items
``make proofs``                   every task PASS; the queue mutant's cover
                                  now names slice 0's mask bits
``.ci/run`` (clean clone, empty   CI EXIT 0 in 16m37s on commit 3db8a62
HOME)
Merge unit, synthesized           57,240 um² (53,107 um² before), of which
                                  8 slices of 4,826 to 5,026 um²
================================  ============================================

Trial R033a: global route of the sliced unit
--------------------------------------------

``make groute`` of commit 148ccf2 with ``thread_count`` 4, against trial
R032i, the same flow with the rule bands::

    trial                        R032i    R033a
    setup after detailed place   +0.683   +0.899 ns
    trial global route overflow  462      341
    of it in the east end        231      0

What is left in R033a: 74 in the center channel at column 0 and about 60
at the other macro edges, all in routing cells of no capacity (the SRAM
pins' access), 57 vertical in the west end, and about 65 horizontal in the
center channel at columns 1 and 2.

Run R033: the route stage of the sliced unit
--------------------------------------------

``make finish gds`` on commit 3db8a62 (ends at 0.40 and 0.25), stopped in
its route repair stage. Setup after detailed placement +0.899 ns, after the
clock tree +0.558 ns (hold +0.087 ns). The route stage's global route::

    Total          1255447        512109           40.79%             5 / 11 / 1058

against 1,439 for R029's. By region (cells at the macro edges have no
capacity):

====================  ==========  ===============================
Region                Overflow    Of it in cells of no capacity
====================  ==========  ===============================
West end, vertical    399         0
Center channel 0, V   127         127
Macro 0 south, V, H   165         165
Center channels 1, 2  169         0
(horizontal)
East end              0
====================  ==========  ===============================

Setup on the global route -0.432 ns before its repair and +0.160 ns after
it (R029 +0.042 ns), hold +0.058 ns. The detailed route's six rounds::

    round        0       1       2       3      4      5
    violations   36,581  21,403  19,966  5,865  2,106  1,100
    R029         40,151  23,519  22,413  7,092  3,131  1,751

in 40m45s at fourteen threads, 890 antenna nets. Of the 1,100 markers, 511
lie in the center channel at column 2 (x 1,400 to 1,550 um, y 750 to
1,000 um, where trigger pattern 5 is held), 173 in the center channel at
column 4, 167 at the south macro of column 0, 54 in the west end and 2 in
the east end (R031's route repair left 283 of its 431 there).

The west end's overflow lies at y 600 to 800 um and 1,000 to 1,100 um, the
center channel's mouths; its sources are repair buffers' nets, the
repacker, the elastic buffer and the buffer entries' gated clocks. The
west end's cells, in 100 um bands of height, fill y 300 to 1,400 um at
about 0.7 of the 134 um end's area, while the end as a whole is at 0.29:
the placer packs them to the target density and leaves the north and
south of the end empty, and the end's 134 um cannot carry the vertical
wiring of that block.

Trial R033b: both ends at 0.30
------------------------------

``end_density`` 0.30 and ``east_end_density`` 0.30 in place of 0.40 and
0.25: west end 175.72 um, east end 202.40 um, the core's width unchanged.
``make groute`` and then ``make route-global`` at four threads (thread
counts changed in the clone only)::

    trial                                R033a    R033b
    setup after detailed placement       +0.899   +0.622 ns
    trial global route overflow          341      227
    of it in the west end                57       0
    route stage's global route           1,058    456   (R033 for R033a)
    of it in the west end                425      22
    setup after its repair               +0.160   +0.311 ns
    hold after its repair                +0.058   +0.053 ns

What is left in R033b's route stage: 90 at column 0's center channel and
about 100 at other macro edges in cells of no capacity, 151 horizontal in
the center channel at columns 1 and 2, 61 in the channel between columns 0
and 1.

Trial R033c: target density 0.50
---------------------------------

R033b with ``place_density`` 0.50 in place of 0.62, to spread the clusters
that the placer packs at the target density (pattern 5's compare logic, the
west end's units). Through the route stage's global route at four threads::

    setup after detailed placement      +0.613 ns (R033b +0.622)
    route stage's global route          747 (R033b 456)
    setup after its repair              -0.026 ns (R033b +0.311)

The overflow moved into the channel between columns 0 and 1 (136 vertical)
and to the macro edges of column 1. Not kept.

Trial R033d: antenna repair on R033b's route stage global route
---------------------------------------------------------------

``repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30``
at four threads on R033b's route stage database, after a new global route
with the same settings::

    [INFO GRT-0012] Found 1379 antenna violations.
    [INFO GRT-0302] Inserted 354 jumpers for 314 nets.
    [INFO GRT-0012] Found 1118 antenna violations.
    [INFO GRT-0015] Inserted 3569 diodes.
    [INFO GRT-0009] rerouting 2901 nets.

The incremental global route of those 2,901 nets had not finished its
first pass after about 30 minutes, on a route whose 456 overflow lies
mostly in the macro edges' cells of no capacity, and the trial was stopped.
The antenna class needs a global route without overflow, or a repair that
does not route the whole overflowing route again.

Decision
--------

R033 was stopped in its route repair stage, and the ends at 0.30 were
committed (2888611) and run as R034.
