.. ============================================================================
.. R015_regions_route.rst  Committed flow with regions, through routing
.. ============================================================================

R015 Committed Flow with Placement Regions, through Routing
===========================================================

R015 is the committed flow of commit 94ca9a6: the west end tiled with
placement regions, the comparator array, header terms and elastic buffer
mapped for area, macro edges aligned to the global router's cells, and the
center channel planned at 200 um (runs R013 and R014). It ran from
synthesis to the trial global route at eight threads, and on from the same
database through stitching, clock trees and the route stage.

Placement
---------

=============================  ==============  ==============
Figure                         R009            R015
=============================  ==============  ==============
Synthesized cells              50,671          43,779
Core                           2,667.72 x      2,809.92 x
                               1,506.88 um     1,607.52 um
Aspect ratio                   1.77            1.75
Cells with taps, detailed      68,308          71,129
Cell area with taps            456,444 um²     486,545 um²
Utilization, detailed          0.389           0.291
Setup WNS, global              -0.247 ns       -0.600 ns
Setup WNS, detailed            +0.374 ns       +0.600 ns
Hold WNS, detailed             +0.494 ns       +0.289 ns
Trial global route overflow    171,008         102,258
Usage                          90.2%           70.1%
Nets past columns, center      234 to 349      164 to 431
=============================  ==============  ==============

Detailed placement now reaches the 0.55 ns setup margin. Of the overflow
that the trial route lists, 26,424 lies over the macros and 13,775 in the
comparator array's region, and columns 1 and 2 carry 285 and 260 nets in
the center channel against 280 met3 tracks. Column 3's 431 are mostly the
column's own logic, which the placer put into the center channel beside
the macros' address pins.

The nets that the trial route leaves across a macro were traced by their
pins (1,326 nets, 25,327 grid cells over macros):

==============================================  ======  ==========
Pins                                            Nets    Grid cells
==============================================  ======  ==========
West end and the channels between the columns   566     12,812
East end and the channels                       145     3,292
An SRAM pin                                     75      3,168
Channels only                                   115     2,517
West end and east end                           42      2,010
East end only, west end only                    93      1,528
==============================================  ======  ==========

Of the first group, 7,758 grid cells are nets of the comparator array whose
repair buffers legalization put into channel 1 at the height of the north
row, so that each wire from the array to its buffer crosses column 0's
north macro. Two side trials on this flow did not help. Holding the merge unit to a
band of 1,120 um round the center channel instead of the whole east end
left 103,869. Moving every repair buffer of a west-to-east net out of the
inner channels at row height into the center channel (677 buffers, as in
R014 but leaving the gaps alone) left 120,703, with met2 at 93%, since the
wires to those buffers then ran the channels' full height. The router's
other engine (``-use_cugr``) left 252,367 of wire overflow on this placement
and then crashed (signal 11).

Scan, clock trees and netlist checks
------------------------------------

Stitching gave chains of 627, 627 and 1,077 or 1,078 flops, as before, and
``scripts/scan_shift.sh`` passed on a netlist written from the database
after the clock trees::

    SCAN PASS all 8 chains
    scan_shift: PASS

The tree step took 137 s and inserted 382 hold buffers.
``scripts/clock_report.tcl`` on that database, at ss with placement
parasitics::

    clock_report: core_clk 4.095 to 4.668 ns, skew 0.573 ns; word_clk 2.780 to 2.972 ns,
    skew 0.192 ns; SRAM worst skew -0.448 ns; port register worst skew 0.056 ns

=============================  ==============  ==============
Figure                         R009            R015
=============================  ==============  ==============
core_clk insertion             4.954 to 6.354  4.095 to 4.668 ns
core_clk skew at the flops     1.400 ns        0.573 ns
word_clk skew at the flops     0.236 ns        0.192 ns
Port register skew, worst      0.069 ns        0.056 ns
Setup WNS after the tree       +0.598 ns       +0.565 ns
Hold WNS after the tree        +0.091 ns       +0.089 ns
=============================  ==============  ==============

The sign-off command's netlist checks ran on the database after the clock
trees through a scratch copy of ``signoff/psf.toml`` whose database file
was that stage's (6 jobs)::

    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed      (scan_en held at 0)
    PASS  crossings    11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          6 of 6 items passed

so the area-mapped netlist is equivalent to the RTL and passes the
testbench's runs as gates. ``signoff run --early`` on the placed database
passed (lock, placement, constrained, sdc, exceptions).

Route
-----

The route stage's global route, with the clock trees in place and ten
rounds of repair, left more than the trial::

    met1   83.06%   45004
    met2   86.79%   42277
    met3   63.97%   19639
    met4   54.72%    6876
    Total  73.60%  113796
    worst slack max -2.783    tns max -180.094    worst slack min -0.144
    (global route parasitics)

Detailed routing then ran one round on that global route, without antenna
repair, since the route overflows (eight threads, 78 minutes; the route
stage took 5,570 s in all)::

    [INFO DRT-0199]   Number of violations = 817220.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0    109      0     83      0    901      0     10      0
    Metal Spacing        3      0  12754      0  10465      0  27848      0   4247
    Min Hole             0      0     12      0      5      0      0      0      0
    Recheck             64      0   3525      0   5761      0   4899      0   1445
    Short                5     13 175328   4633 255979  20292 234883   3844  49845
    Total wire length = 5129363 um.
    Total number of vias = 537353.

=============================  ==============  ==============
Figure                         R009            R015
=============================  ==============  ==============
Route-stage global overflow    198,086         113,796
Markers after the first round  1,609,032       817,220
Time of the first round        97 min          78 min
Antenna nets left              not counted     1,193
Routed database kept           no              yes
=============================  ==============  ==============

Nothing was drawn across a macro: the router kept to the channels and
left shorts there instead. The routed database went on through fill, the
final views and GDS (``final.gds``, streamed without a warning), and the
layout picture ``runs/psf_routed.png`` is drawn from it.

Sign-off
--------

``signoff run signoff/psf.toml`` then ran on the routed database and its GDS
(12 jobs, ``patience = 3``), every mode at ss, tt and ff. The lines below are
the command's own, shortened where they list more than a few items::

    PASS  lock, design, size, structure, bench, coverage, grid, macros, equiv,
          placement, crossings, parasitics, corners, gatesim, power,
          exceptions, constrained, mutants, ir, rtl
    FAIL  antenna      0 of 1 items passed      1193 nets break an antenna rule
    FAIL  electrical   10 of 28 items passed    slew/func/ss_100C_1v60: 7754 pins over;
                                                worst u_table.u_column_0.u_copy_b.u_macro/din0[31] 6.456 ns (at most 1.5)
    OPEN  slack        56 of 66 items passed    setup/func/ss_100C_1v60: -5.4468 ns,
                                                u_trigger.pattern_group[11]$_DFFE_PP_/Q to u_egress.port_keep$_DFF_PN0_/D;
                                                225 of 16004 endpoints miss
    FAIL  clocks       20 of 24 items passed    port_skew/func/ss_100C_1v60/core_clk: 0.56524 ns (at most 0.5);
                                                slew/func/tt_025C_1v80: 228.14 ps (at most 150)
    FAIL  sdc          31 of 33 items passed    input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
    OPEN  routing      4 of 27 items passed     rules/Cut_Short/via2: 4961 ...

Static IR drop with the workload's activity and 5 mW for each SRAM, fed at
the met5 pins of the west and east edges, is 0.84% on VPWR and 0.72% on
VGND (typical corner), within the 3% limit. The worst paths per mode and
corner, as the slack check gives them:

=======  =========  =================  ======================================================
Mode     Corner     Worst              Path
=======  =========  =================  ======================================================
func     ss         setup -5.447 ns    ``u_trigger.pattern_group[11]`` to
                                       ``u_egress.port_keep``, across the die
func     tt, ff     setup met          
all      ss         hold -0.228 ns     ``u_trigger.window_10[116]`` to the scan input of
                                       ``u_trigger.g_pattern[1].pattern[93]``
all      tt         hold -0.178 ns     the same path
all      ff         hold -0.123 ns     the same path
shift,   ss, tt,    setup met          
capture  ff
=======  =========  =================  ======================================================

LVS failed on 2 of its 10 items (1,382 s), with 869 shorts between nets,
the supplies among them, and 96,082 places at the macros' edges where a
wire touches a macro's inner met1; the shorts follow from the router's
markers, and the macro-edge faults are yet to be traced. DRC with the kit's
deck took 2,580 s and failed 24 of its 27 items (m1.2 spacing 37,599,
m2.2 16,810, m3.2 10,017 and more). The run ended::

    SIGNOFF FAIL psf (not signed off): 21 passed; failed: antenna, drc, lvs,
    clocks, electrical, sdc, record; open: routing, slack; not applicable:
    frozen, rebuilt, levels, faults

The record check failed because ``runs/signoff.csv`` has no row yet: the
next full run is to be made with ``--record`` and its row committed. The
run's power figure is 142.99 mW at the typical corner with the workload's
activity.

Every failing check now has a row in ``signoff/pending`` with its figure
and cause: the antenna, slew, capacitance, setup and clock misses come from
the congested route, which gets neither antenna repair nor repair after
routing. The sdc miss is the constraints' own: the func SDC gives the scan
ports the 10 ns budget that the limits set for shift and capture only.

Decision
--------

The regions and the area mapping stay. What remains is a routing problem of
a few kinds of net rather than of the channels' capacity, since columns 1 and
2 use about half of their met3 tracks. The next changes are aimed at those
nets: the table's write data registered in each column beside its macros,
so that no write-data segment runs along a row, and the comparator array's
results and its repair buffers kept off the channel beside column 0 at the
north row's height. Neither needs the outline to grow again.
