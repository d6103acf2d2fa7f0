.. ============================================================================
.. R034_ends_030.rst  The sliced merge unit routed with both ends at 0.30
.. ============================================================================

R034 The Sliced Merge Unit Routed, Both Ends at 0.30
====================================================

R034 is ``make finish gds`` on commit 2888611 in the project's build folder
at the committed thread counts (8, and 14 for the router), from the
floorplan on, since the floorplan settings changed (synthesis of commit
148ccf2's RTL was R033's), and then, by a script that waits for it, what
``make signoff`` runs after the GDS: ``signoff run signoff/psf.toml -j 8
--record --out build/signoff/psf``, ``scripts/xcheck.sh``,
``scripts/scan_shift.sh``, the floorplan check and the clock report on the
final database, ``make views`` and ``scripts/eco_endpoints.tcl``. The ECO
rounds and their sign-off, which ``make signoff`` also starts, did not run.
The merge unit is in group slices (record R033) and both ends are sized at
a density of 0.30.

Stages
------

===========================  ===========  ===========  ===========================
Stage                        Setup (ns)   Hold (ns)    Other
===========================  ===========  ===========  ===========================
Detailed placement           +0.622       +0.276       cell area 508,374 um² with
                                                       taps, utilization 0.261
Clock tree                   +0.718       +0.085       core_clk 3.782 to 4.610 ns
                                                       before repair (placement
                                                       parasitics)
Global route, before repair  -1.303       +0.053       overflow 456 (40.01%)
Global route, after repair   +0.311       +0.053       704 slew and 99 capacitance
                                                       misses found; 578 resized,
                                                       372 buffers
Detailed route (6 rounds)    not read     not read     1,065 markers, 862 antenna
                                                       nets, 39m33s at 14 threads
Route repair, extracted      +0.214       +0.034       before its repair
Route repair, after          +0.348       +0.054       2 cells added, 7 resized,
                                                       85 nets routed again; 196
                                                       markers after 10 rounds
                                                       (26m57s), 859 antenna nets
===========================  ===========  ===========  ===========================

The router's rounds in the route stage and in the route repair stage::

    route stage   36,181  20,590  19,128  6,302  2,240  1,065
    R029          40,151  23,519  22,413  7,092  3,131  1,751
    route repair  1,828  1,201  1,155  701  520  366  276  231  223  196
    R031          (of R029's route stage)                          431

Setup on the extracted detailed route before its repair is +0.214 ns,
where R029's and R031's was -1.976 ns: the route no longer detours round
the east end.

Where the route stage's markers lie: 517 in the center channel at column
2, 211 at column 4, 141 at column 1, 82 at column 3, 44 in the channel
between columns 0 and 1, 43 in the center channel at column 0, 8 in the
west end and none in the east end. At column 2 they are met1 shorts (248)
and met1 spacing (207), then met2, at x 1,450 to 1,589 um and y 750 to
1,000 um, where trigger pattern 5 is held: the trigger patterns' cells
stand at 0.55 to 0.74 of the area of 25 um bins (clock tree database), and
pattern 5 sits beside column 2's own logic at the macro's east edge.

After the route repair stage the 196 markers lie 150 in the center channel
at column 2, 25 at column 4, 16 in the channel between columns 0 and 1 and
5 at column 3; 155 are on met1 (85 shorts, 70 spacing), and 115 touch a
trigger pattern's net.

Sign-off
--------

``signoff run signoff/psf.toml -j 8 --record`` on commit a84d46b (commit
2888611's flow, with R033's record added) in 34 minutes::

    SIGNOFF FAIL psf (not signed off): 22 passed; failed: clocks; open:
    routing, antenna, drc, lvs, electrical, goals; not applicable: frozen,
    rebuilt, levels, faults, record

``clocks`` failed on one item only::

    fail pending/*: nothing fails under the pending row psf:clocks: remove the row

Its other 24 items pass: clock slew at tt 130.95 ps against 150 (R031:
366.85 ps at 14 pins behind the east end's leaf), core_clk port skew
0.212 ns at ss. The row is removed, and ``signoff run signoff/psf.toml -j 8
--only clocks`` on the same build afterwards gives::

    PASS  clocks       24 of 24 items passed, 363 s

=========================  =============================================  ==================
Item                       R034                                           R031
=========================  =============================================  ==================
Setup, ss, func            +0.375 ns, column 2's pattern 2 hit to         +0.000 ns
                           ``u_egress.port_trigger``
Setup, tt and ff           +2.125, +2.541 ns                              +1.737, +2.162 ns
Setup, shift and capture   +5.899 ns at ss                                +1.830 ns
Hold                       +0.049 ns at ff, +0.110 at tt, +0.288 at ss    +0.044 ns at ff
Routing                    42 shorts, 6 of 10 items fail                  96, 9 of 13
Antenna                    859 nets                                       993
DRC                        5 items, 77 markers (m1.2 59, m2.2 12, m1.1    7 items, 111
                           3, m3.2 2, m1.7 1); no npc.2
LVS                        18 shorts, no wire on a macro's inner metal    42 shorts, 1
Slew and capacitance, ss   32 and 3 pins in each mode; worst slew         294 and 31
                           3.356 ns at u_table.u_column_4.u_copy_b's
                           din0[30]
IR drop                    0.88% VPWR, 0.87% VGND, 149.1 mW               0.88%, 148.03 mW
Cell area                  523,311 um²                                    514,186 um²
Wire length                3.578 m                                        3.806 m (R032)
Goals                      die 4,821,944 um² against 3,950,000            4,798,473 um²
=========================  =============================================  ==================

Bench 16 of 16, gate-level bench 24 of 24 (12 runs from four initial states
on the synthesized and final netlists), equivalence of every register,
output and macro input, coverage 499 of 499 lines and 244 of 244 branches,
mutants 29 of 30 and control 20 of 20 pass.

Own scripts on the final database and netlist:

=====================================  ===============================================
Script                                 Result
=====================================  ===============================================
``scripts/xcheck.sh``                  XCHECK PASS (69 cycles, 8 egress words); the
                                       run without core reset fails as it must (42 of
                                       69 cycles with an unknown control output)
``scripts/scan_shift.sh``              SCAN PASS all 8 chains (627, 627, 1,118,
                                       1,117, 1,118, 1,117, 1,118, 1,117 flops)
``scripts/check_floorplan.tcl``        0 of 86 items failed, utilization 0.284 open,
                                       aspect 1.613
``scripts/clock_report.tcl``           FAIL: core_clk 4.192 to 4.530 ns (target 4.20),
                                       skew 0.338 ns (0.30), u_table.u_column_3.
                                       u_copy_b's clk0 at 4.622 ns against its window
                                       of 4.139 to 4.571 ns
``make views``                         VIEWS PASS, with and without supply pins
``scripts/eco_endpoints.tcl``          3 of 17,657 endpoints negative at 13.333 ns,
                                       WNS -0.163 ns, TNS -0.397 ns (R031: 26,
                                       -0.538 ns)
=====================================  ===============================================

The clock report's insertion rose by about 0.75 ns against R031's tree
(3.455 to 3.776 ns); the cause is not traced. The merge unit's slices
brought 64 clock gates of eight flops each in place of eight gates of 64.

Trial R034a: the trigger patterns' cells padded
-----------------------------------------------

Commit e09762d with ``set_placement_padding -instances`` of one site on
each side for the 13,806 cells of the six trigger patterns before every
legalization (global placement, detailed placement, stitching, clock tree,
route stages), at four threads in a clone, through the route stage's
global route, to spread the patterns' packed cells where R034's markers
lie::

    setup after detailed placement      +0.621 ns (R034 +0.622)
    route stage's global route          519 (R034 456)
    setup after its repair              +0.170 ns (R034 +0.311)

The horizontal overflow in the center channel at columns 1 and 2 rose
(101 and 85 against 79 and 72 in trial R033b, the same placement as
R034's). The global route does not see the met1 pin access among the
patterns' cells that R034's markers show, so padding would have to be
judged by a detailed route; it was not kept and has not been routed.
