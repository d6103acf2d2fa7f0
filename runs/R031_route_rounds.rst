.. ============================================================================
.. R031_route_rounds.rst  Router rounds, incremental route repair, antennas
.. ============================================================================

R031 Router Rounds, Incremental Route Repair and Antennas
=========================================================

R031 asks where the router's markers of run R029 go with more rounds, and
whether the route repair stage can route only what it changed. It runs on
R029's build folder: R029's placement and clock trees (commit 0073dab), R029's
route stage database ``9_route.odb`` (six rounds, 1,751 markers) and its
extraction at ss and ff. Three trials came first, each at fewer threads on
a machine shared with the others (R031a to R031c), then the route stage with
30 rounds (R031d, stopped), then the run itself: the route repair stage of
commit d7c39d5 on R029's route stage database, ``make finish gds``, the
base sign-off run and the project's own scripts. Two clock tree trials
(R031e and R031f) followed the sign-off.

R031a: more rounds on the kept route
------------------------------------

``detailed_route -droute_end_iter 24`` at eight threads on R029's
``9_route.odb``, read as it is. The router kept every wire: its first three
rounds only checked the route, and the later rounds worked round the
markers::

    round    0      1      2      3      4      5      6      7
    markers  1,754  1,754  1,751  1,413  1,206  943    806    494
    minutes  1.1    1.4    0.3    5.1    4.4    3.7    6.2    4.1

The trial was stopped after round 7 to free the cores for the route stage.

R031b: the route repair stage routing only what it changed
----------------------------------------------------------

The route repair stage of commit 1dcb51f at six threads, on R029's route
and extraction. The repair was R029's to the cell (192 resized, 17 added,
setup -1.976 ns before and -0.114 ns projected after). The stage then took
up the wires of 2,239 nets, those of the changed cells and of every cell
within 1 um of one along its row and in the rows above and below, where
R029 had taken up all 54,015. The router's rounds::

    round                          0       1       2       3
    R031b, 2,239 nets, 6 threads   22,684  7,676   6,569   3,409
    minutes                        14.0    9.6     7.3     13.2
    R029, 54,015 nets, 14 threads  40,815  23,761  23,396  8,834
    minutes                        8.9     9.1     8.8     11.7

The router did not stop on a pin (DRT-1231), which had stopped the
incremental route of the changed nets alone in ECO round 1 of run R026. The
trial was stopped after round 3, when the route stage started at fourteen
threads; its times are those of a machine running 28 threads on 15 cores.

R031c: antenna repair on the overflowing global route
-----------------------------------------------------

``repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
-allow_congestion`` at six threads on the route stage's global route of
commit 1dcb51f (the same as R029's: overflow 1,439, setup +0.042 ns), where
the route stage repairs antennas only on a route without overflow, since the
incremental global route after the diodes had not finished after 15 and 21
minutes on R016's and R024's congested routes. With ``-allow_congestion``
the repair took 215 seconds and the legalization of its diodes 3 seconds::

    antenna nets on the global route, before    1,128
    jumpers (five passes)                       432, 97, 17, 12, 2
    diodes (five passes)                        4,347, 1,548, 1,041, 722, 733
    diodes in all                               8,391
    antenna nets on the global route, after     17

A detailed route of it (six rounds at six threads, sharing the machine
with the sign-off run and then with CI) started after the run's route
repair stage. Its first two rounds, against R029's route stage without
diodes::

    round                          0       1
    with 8,391 diodes, 6 threads   78,013  59,634
    minutes                        27.5    27.9
    R029, no diodes, 14 threads    40,151  23,519

It was stopped after round 1, before the landing of this record, so
neither its last markers nor the antenna nets that its route leaves are
known. The diodes nearly double the violations of the router's first
round and more than double those of its second.

R031d: the route stage with 30 rounds
-------------------------------------

``make route-global`` and ``make route`` on commit 1dcb51f at fourteen
threads (rounds 0 to 3 shared the machine with R031a and R031b). The global
route repeated R029's (overflow 1,439, setup +0.042 ns, hold +0.014 ns), and
so did the first six rounds, to the marker::

    round    0       1       2       3      4      5      6      7    8    9    10
    markers  40,151  23,519  22,413  7,092  3,131  1,751  1,203  867  663  520  307
    minutes  12.9    13.0    10.1    10.7   5.8    5.3    4.3    3.2  6.2  10.5 12.4

Rounds 9 and 10 took 10 and 12 minutes for a few hundred markers, and in
round 11 the router ran on about three of its fourteen threads (290% in
``top``): the round waited on a few clips, which were not traced; R029's
markers lie in the east end and at pattern 5, where its global route
overflows. At that pace the 19 rounds left
would have taken about four hours more, so the route stage was stopped in
round 11 and its database was not written. Commit d7c39d5 sets the route
stage back to six rounds (R029's route stage) and gives the route repair
stage ten rounds of its own.

Clock report at the clock tree and two clustering trials
--------------------------------------------------------

``scripts/clock_report.tcl`` on R029's clock tree database (``8_cts.odb``)
reads a core skew of 0.275 ns (target 0.30) and one SRAM clock pin,
``u_table.u_column_2.u_copy_a`` clk0, 5 ps after its window (3.697 against
3.692 ns); on R029's final database the same script read 0.319 ns and two
pins 24 and 18 ps late. The stages after the tree add the rest; which of
their changes did was not traced.

The tree builder clusters each tap's sinks by its buffers' maximum
capacitance (its log: "Sinks will be clustered based on buffer max cap"). On
R029's clock tree database the east end's leaves are the longest: five of
them span 230 to 431 um (half-perimeter of their sinks), and 12 of the 410
leaves span more than 150 um. Two trials ran ``flow/cts.tcl`` at four
threads on R029's stitched database with the clustering bounded, and read
the same script:

=====  =======================================  ======  ==========  =====  ========  ======  ====
Trial  Clustering                               Leaves  Over 150 um  Skew   Setup     Hold    Hold
                                                                    (ns)   (ns)      (ns)    buf.
=====  =======================================  ======  ==========  =====  ========  ======  ====
R029   the tree builder's own                   410     12          0.275  +0.546    +0.096  189
R031e  diameter at most 100 um                  192     29          0.471  +0.546    +0.082  222
R031f  diameter at most 40 um, 12 sinks         521     6           0.610  +0.546    +0.088  187
=====  =======================================  ======  ==========  =====  ========  ======  ====

With 40 um and 12 sinks the east end's leaves span at most 129 um, but the
taps' balance leaves a core skew of 0.610 ns and one SRAM clock pin 4 ps
early; with 100 um the leaves grew. Neither was kept: bounded leaves need
the tap balance to follow them.

R031: the route repair stage on R029's route
--------------------------------------------

``flow/route_repair.tcl`` of commit d7c39d5 at fourteen threads, run on its
own with the command line that ``make route-repair`` uses, since HEAD's
``make`` would have redone the route stage first (its flow files changed,
though six rounds give R029's route stage again, as R031d showed). It read
R029's route stage database and R029's extraction of it at ss and ff. The
repair was R029's to the cell::

    before repair, extracted parasitics
    worst slack max -1.976
    tns max -98.939
    worst slack min 0.024
    after repair, extracted parasitics of the unchanged nets
    worst slack max -0.114
    tns max -0.114
    worst slack min 0.051
    cells added                      17
    cells resized                   192
    nets routed again              2239
    nets without guides               0
    router markers                  431
    antenna nets                    993

The router did not stop on a pin, and its ten rounds (62 minutes) went::

    round    0       1      2      3      4      5      6    7    8    9
    markers  22,684  7,676  6,569  3,409  2,240  1,374  998  794  623  431
    minutes  6.3     4.4    3.2    6.9    5.7    4.9    4.7  4.3  9.3  12.5

R029's route repair stage, which took up all 54,015 signal wires, left
2,314 markers after six rounds. Of the 431, 283 lie in the east end, 43
along the south-row macro of column 0, 20 in the center channel at column 2
(R029's route stage: 422 in pattern 5's half there), 17 at column 4's
center channel and 17 along its south-row macro; 365 lie more than 3 um
from a macro edge. By kind: met1 shorts 123 and spacing 102, met2 shorts 74
and spacing 42, and the rest on met3 and met4. The antenna round stayed
off (commit 7d541d6), so the 993 antenna nets are those of the route.
``make finish gds -o build/flow/9_repair.odb`` then wrote the final database and GDS; the picture
``runs/psf_routed.png`` is this database.

Sign-off
--------

``signoff run signoff/psf.toml -j 8 --record`` on R031's final database
(commit d7c39d5 with the records of this run not yet written; the pending
rows were R029's). Figures through a macro are estimates on the SRAM's
typical view.

==============================  ==================================  ==================================
Check                           R029                                R031
==============================  ==================================  ==================================
Setup at ss, func               +0.197 ns                           +0.000 ns (+0.000149)
Setup at ss, shift and capture  +1.536 ns                           +1.830 ns
Hold, worst                     +0.058 ns at ff                     +0.044 ns at ff
Clock slew at tt                within 150 ps                       366.85 ps at 14 pins (FAIL)
Antenna nets                    139 (987 before the round)          993
Slew, capacitance at ss         599, 62 pins                        294, 31 pins
Slew, capacitance at tt, ff     157, 16 and 28, 4 pins              48, 7 and 16, 1 pins
Routing check                   3,602 shorts, 14 of 18 items fail   96 shorts, 9 of 13 items fail
LVS                             240 shorts, 2 macro-edge faults     42 shorts, 1 macro-edge fault
DRC                             11 items, 1,911 markers             7 items, 111 markers
Static IR drop, VPWR and VGND   0.88%, 0.87%                        0.88%, 0.87%
Power (tt, workload)            147.47 mW                           148.03 mW
Cell area                       526,560 um2                         514,186 um2
==============================  ==================================  ==================================

Verdict::

    SIGNOFF FAIL psf (not signed off): 22 passed; failed: clocks; open:
    routing, antenna, drc, lvs, electrical, goals; not applicable: frozen,
    rebuilt, levels, faults, record

Slack at each mode and corner (worst of ``sta.tsv``)::

    mode     corner          setup     hold
    func     ss_100C_1v60    +0.000    +0.345
    func     tt_025C_1v80    +1.737    +0.101
    func     ff_n40C_1v95    +2.162    +0.044
    shift    ss_100C_1v60    +1.830    +0.345
    shift    tt_025C_1v80    +5.353    +0.101
    shift    ff_n40C_1v95    +7.077    +0.044
    capture  (as shift)

The worst setup paths at ss in func run from the trigger patterns' hit
registers to the egress result registers through the merge unit::

    +0.0001  u_table.u_column_1.g_pattern[1].g_held.hit -> u_egress.port_trigger
    +0.0565  u_table.u_column_0.g_pattern[0].g_held.hit -> u_egress.port_keep
    +0.3343  u_table.u_column_1.g_pattern[1].g_held.hit -> u_egress.result_queue[19]

The repair projected -0.114 ns on the reset path into ``u_ebuf.read_eop``
(as in R029); sign-off's worst recovery check is that endpoint at +5.297 ns.
The clocks check failed at tt in every mode on one leaf net,
``clknet_leaf_25_clock_tap_east_end_0_clock``: its 15 merge unit flops
stand over 389 um of height (x 2,747 to 2,764 um, y 645 to 1,034 um), and
R029's route stage routed it to 1,214 um through the east end. The route
repair stage of R031 did not take it up (1,218 um on the final database),
where R029's stage routed every wire again and passed the clock checks.
The row ``psf:clocks`` now lists it. DRC by item: m1.2 83, m2.2 19, m1.7 3,
m3.2 3, ct.2 1, m2.7 1 and npc.2 1 (at 1,540.62, 898.83, as in R029). The
worst antenna ratio is ``test_mode``'s on met3, 9,984.5 against 400.

Project scripts
---------------

==========================  ===============================================================
Script                      Result on R031's final database
==========================  ===============================================================
``scripts/xcheck.sh``       PASS (its negative case without core reset fails as intended)
``scripts/scan_shift.sh``   PASS, all eight chains
Floorplan and scan check    0 of 86 items failed, utilization 0.283 open
Clock report                FAIL: skew 0.321 ns against 0.30, the clk0 pin of
                            ``u_table.u_column_0.u_copy_b`` 2 ps before its window
ECO endpoints at 13.333 ns  26 of 17,668 setup endpoints negative, WNS -0.538 ns, TNS
                            -2.921 ns, on the hit paths into the egress result registers
                            (R029: 5 of 22,443, -0.341 ns)
==========================  ===============================================================

``make views`` wrote every view of the final database, each corner in a run
of its own, and read each back (``VIEWS PASS`` with and without supply
pins); ``egress_valid``'s clock-to-output is 5.382 ns in the ss view, 2.897
ns at tt and 1.850 ns at ff.

Decision
--------

The incremental route repair is kept: on the same route and the same
repair it left 431 markers where every wire routed again left 2,314, and
the layout checks fell accordingly (DRC 111 markers, LVS 42 shorts, routing
96 shorts). Setup at sign-off fell from +0.197 to +0.000 ns on the hit
paths into the egress, whose cause was not traced, and the stage kept a
detoured clock leaf, which fails the clock slew at tt. What is
left lies mostly in the east end, where the merge unit's own nets overflow
the global route, and the late router rounds spend their time there. The
next run starts from the merge unit's placement and the east end's clock
leaves (one of the tree builder's leaves there spans 389 um), with antenna
repair on the global route, whose detailed route is still to be run.
