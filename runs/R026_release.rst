.. ============================================================================
.. R026_release.rst  Release run with nearest-flop scan chains and the repair
..                   on the extracted route
.. ============================================================================

R026 Release Run
================

R026 is the flow of run R025's findings on a clean clone: scan chains in
nearest-flop order and a repair stage on the extraction of the detailed
route (commit 8294221). The clone ran ``make route-global`` (trial d of
R025), then ``make signoff``. That stopped in the new repair stage (below);
commit 0162ffb changed only the stage's script, and ``make signoff`` went on
from it, every earlier database kept, since none of its inputs had changed.
Commit a773326 then set the ECO chain to six threads and kept the route of
a round that changes nothing, and the ECO chain stopped in round 1 for the
same router error as the repair stage; commit 3e26a3a routes the block again
after a round's change, and ``make eco-signoff`` ran on at fourteen threads
(``ECO_THREADS=14``), once the base sign-off had finished. The flow ran at
eight threads and the route stages at fourteen. The placement equals R024's,
since the inputs of every stage up to detailed placement are unchanged.

Base flow
---------

==========================================  ==================  ==================
Figure                                      R024                R026
==========================================  ==================  ==================
Core chains                                 24.5 to 30.0 mm     12.9 to 15.6 mm
Setup, hold after the clock tree stage      +0.612, +0.083 ns   +0.643, +0.083 ns
Hold buffers of the clock tree stage        257                 189
Route stage global route                    3,266 (45.3% use)   2,180 (44.1% use)
Setup after the repair on the global route  −0.238 ns           −0.006 ns
Router violations after six rounds          5,803               3,669
==========================================  ==================  ==================

The router's rounds on the route stage's route::

    43,643  27,703  25,706  9,954  5,601  3,669

The extraction of that route at ss and ff and the repair on it::

    before repair, extracted parasitics
    worst slack max -1.305
    tns max -73.458
    worst slack min 0.030
    after repair, extracted parasitics of the unchanged nets
    worst slack max 0.235
    worst slack min 0.051
    cells added                      27
    cells resized                   224

The stage's first form routed only the changed nets. Its router stopped in
its first round::

    [ERROR DRT-1231] Pin u_merge.counter\[72\]$_DFFE_PN0P_/RESET_B does not have access point

on a flop that the repair had not changed, on a reset net whose cells it
had not changed either. Commit 0162ffb routes every signal net again from a
new global route after the repair, which overflowed by 2,510 in 1,764 grid
cells (44.6% use), and six rounds left 3,245 violations::

    43,421  26,313  25,758  9,952  5,120  3,245

and 905 antenna nets. Of the 3,245, 549 lie in the east end, 506 at column
2's macros and 400 in the center channel at column 2, where the global
route overflows. About 870 lie at the SRAM data pins on the
channel-facing edges of every column, overflow or not: 458 met4 spacing
to the macro, 135 met4 shorts with it and 272 met4 pieces below the
minimum area (``NS Metal``, 278 on R024).

Sign-off
--------

``signoff run signoff/psf.toml -j 8 --record`` on the final database::

    SIGNOFF FAIL psf (not signed off): 20 passed; failed: clocks; open: routing, antenna, drc, lvs, slack, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which had no folder of
locked limits beside it; ``signoff run --only lock`` with that folder in
place passed (2 of 2 items). Clocks failed on clock slew at tt, which
R024's route met and which had no pending row: 152.98 ps at
``u_ebuf.g_entry[1].contents[3]/CLK``, 8 of 7,959 pins. The row
``psf:clocks`` now stands in ``signoff/pending``.

===============================  =====================  =====================
Figure                           R024                   R026
===============================  =====================  =====================
Setup at ss, func                −1.611 ns, 88          −0.832 ns, 78
                                 endpoints              endpoints
Setup at tt, ff                  +1.820, +2.208 ns      +1.794, +2.195 ns
Hold, worst of all corners       +0.051 ns              +0.035 ns at ff
Slew, capacitance at ss          850, 212 pins          449, 83 pins
Clock pins over 150 ps at tt     none (144.5 ps)        8 (152.98 ps)
Antenna nets                     913                    905
Router violations                5,803                  3,245
Routing check shorts             822                    351
LVS shorts, macro edge faults    153, 72                144, 23
DRC markers                      1,403 (10 items)       1,078 (7 items)
Static IR drop VPWR, VGND        0.873%, 0.866%         0.871%, 0.864%
Power (typical, workload)        149.29 mW              148.76 mW
===============================  =====================  =====================

The worst setup path runs from the table's group register through the
merge unit's decode and rules into the trigger register::

     2    7.4445    0.1316    0.7259    4.3894 ^ u_table.table_group_0[2]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
     3  163.7557    1.2421    1.0797    5.4690 ^ gain3217/X (sky130_fd_sc_hd__buf_2)
     5   70.0657    0.3624    0.3345    8.2600 ^ u_merge._7934_/Y (sky130_fd_sc_hd__nand3_4)
     3  245.5314    3.5716    2.8523   11.1123 v u_merge._10467_/Y (sky130_fd_sc_hd__clkinv_1)
     9   76.1635    0.3413    0.3996   16.9577 ^ u_egress._409_/X (sky130_fd_sc_hd__buf_4)
                    0.6003    0.0007   17.4501 ^ u_egress.port_trigger$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)

A clkinv_1 drives 245.5 fF in the east end's congested merge region. The
repair had sized the path for the extracted route before the new route;
the new route detoured the net again, so the repair and the route do not
yet converge where the route overflows. The worst slew is
``wire11234`` into ``u_egress.stage_valid[2]`` (582 fF, 10.65 ns at ss), then
SRAM ``din0`` pins of columns 2 to 4 (up to 3.88 ns) and the scan enable
pins of column 0's capture flops (3.17 ns).

The project's own scripts on the final database: the scan shift simulation
passes all eight chains, the four-state reset simulation passes, the
floorplan check fails 0 of 86 items with the utilization open (0.283), the
clock report fails (core_clk 3.454 to 3.769 ns at the flops, skew 0.314 ns
against 0.30, and ``u_table.u_column_2.u_copy_b`` clk1 at 3.375 ns, 6 ps
before its window), and at 13.333 ns 87 of 17,670 endpoints are negative
(WNS −1.370 ns, TNS −69.095 ns). ``make views`` wrote the base views and
read them back (``VIEWS PASS``).

ECO round 1
-----------

Round 1 read the base's sign-off parasitics at 13.333 ns and resized 13 of
54,824 logic cells::

    worst slack max -1.387
    tns max -70.563
    worst slack min 0.035
    worst slack max 0.047
    tns max 0.000
    worst slack min 0.035

Its router, on the changed nets only, stopped in its fifth round::

    [ERROR DRT-1231] Pin u_table.u_column_4.u_copy_a.u_macro/dout0[3] does not have access point

Commit 3e26a3a routes the block again after a round's change.

ECO rounds after commit 3e26a3a
-------------------------------

``ECO_THREADS=14 make eco-signoff`` ran the three rounds, each with its own
new route, its slack run and its equivalence run, then the ECO sign-off.

=====  =======  ==========  ==========  ==========  ========  =======
Round  Resized  Start WNS   Repaired    Routed WNS  Markers   Antenna
=====  =======  ==========  ==========  ==========  ========  =======
1      13       −1.387 ns   +0.047 ns   −2.094 ns   3,443     943
2      8        −2.094 ns   +0.004 ns   −0.410 ns   3,443     879
3      2        −0.410 ns   +0.014 ns   −0.765 ns   3,300     938
=====  =======  ==========  ==========  ==========  ========  =======

Slack is setup at 13.333 ns at ss in func: at the start of the round with
the previous database's sign-off parasitics, after its repair with those
parasitics, and on its routed database with its own (the slack run of the
next round, and the ECO sign-off for round 3). Hold stayed at +0.035 to
+0.071 ns. The change count passes (23 of 54,824 logic cells, 0.04%,
``eco_count: PASS``), and every round is proved equal to the synthesized
netlist and to the RTL. Each repair meets its target on the parasitics it
read, and each new route detours other nets where it overflows, so the
rounds do not converge. The ECO sign-off::

    SIGNOFF FAIL psf_eco (not signed off): 22 passed; failed: clocks, record; open: routing, antenna, drc, lvs, slack, electrical, goals; not applicable: rebuilt, levels, faults

Clocks and record failed only on the pending rows ``psf_eco:clocks`` and
``psf_eco:record``, which no longer had a miss under them and are removed.
Setup is −0.765 ns (40 of 16,486 endpoints, ``u_table.u_column_3`` pattern
3 hit to ``u_egress.port_trigger``) and output setup −0.134 ns at
``scan_out[2]``; frozen (4 of 4), equiv, rtl and gatesim (24 of 24) pass.
``make views`` then wrote the base and ECO round 3 views and read each back
(``VIEWS PASS``).

Not done
--------

The run is not one uninterrupted ``make signoff`` (first section). The
macro pin access at the SRAM data pins and the two congested clusters are
left for the next run; the partial placement blockage tried on column 2's
cluster stopped global placement (GPL-0301), since the placer counted the
blockage's area in the lookup region too (167% utilization there).

