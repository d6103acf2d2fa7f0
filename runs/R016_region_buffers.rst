.. ============================================================================
.. R016_region_buffers.rst  Fanout buffers in their regions, wider ends
.. ============================================================================

R016 Fanout Buffers in Their Regions and Wider Ends
===================================================

R015's trial global route left 102,258 of overflow, more than half of it
over the macros. R016 traced the nets across the macros to the fanout
buffers that design repair adds before placement, changed the flow where
the trace pointed, and took the committed flow to a routed database and a
recorded sign-off run. The flow first ran unchanged from synthesis to the
trial global route on this machine (R016a), as the base of the trials.

Diagnosis
---------

R016a repeated R015 within the noise of a new machine (71,094 cells,
setup +0.548 ns, overflow 104,727 against 102,258). The nets whose route
guides enter a macro were listed by the units of their pins. Most had a
buffer at one end, and 3,493 of the design's buffers were named ``gain``:
the fanout trees that ``repair_design -pre_placement`` builds before global
placement. Those trees belong to no placement region, and the placer had
pushed 1,990 of them out of the crowded ends into the channels between the
columns. Of these, 697 drive only cells of the comparator array::

    697 mid u_trigger
    505 mid col
    456 east u_merge
    452 west u_trigger
    164 mid u_ebuf

(buffers by zone and by the units that their trees reach). A buffer in
channel 1 at the north row's height, driving cells back in the west end,
puts a segment across column 0's north macro on every net of its tree.

Fix
---

Each fanout buffer now joins the placement region of the units that its
tree reaches, where those units all lie in one region: 1,149 joined the
comparator array's region, 484 the stream region, 388 the lookup region and
472 the merge region. The overflow that was left then lay mostly in the
comparator array's region and over the macros beside the ends: of the
39,085 that trial d's congestion report lists (it stops at 20,000 cells),
14,425 lie in the west end beside the north row, which the comparator
array's region fills, three quarters of it vertical, and 17,509 over the
macros. The ends were therefore widened: the west end is sized at a
density of 0.30 (was 0.35), the east end at 0.33 (was 0.40), and the regions
at 0.31 (was 0.36). In trial f that part of the west end kept 13,421 and the
macros 15,122 of the 34,870.

Trials
------

Trials b to g ran from the placed or floorplanned database of R016a to the
trial global route. Threads were eight unless stated; the trials at six and
seven threads ran beside another run.

=====  ===============================================  =======  ========  ========  ======  ========
Trial  Change from R016a                                Cells    Setup     Hold      Usage   Overflow
=====  ===============================================  =======  ========  ========  ======  ========
a      none                                             71,094   +0.548    +0.291    70.2%   104,727
b      a buffer per column on every net that reaches    71,402   +0.591    +0.301    73.3%   115,579
       the same macro pins in several columns (350)
c      b, and fanout buffers in their regions           71,253   +0.636    +0.281    61.7%   54,882
d      fanout buffers in their regions (6 threads)      70,918   +0.741    +0.281    60.6%   49,340
e      d, with routability-driven placement (7 thr.)    71,082   +0.581    +0.283    65.5%   62,314
f      d, ends at 0.30 and 0.33, regions at 0.31 (7)    73,009   +0.619    +0.278    54.7%   34,870
g      f, placer target density 0.50 (7 threads)        72,987   +0.621    +0.279    57.3%   36,052
h      R016, comparator array region at 0.25 and the    73,056   +0.621    +0.276    57.4%   37,250
       stream and lookup regions at 0.36 (6 threads)
i      R016, met4 straps at 9 pitches a column (52.13   73,008   +0.716    +0.278    52.6%   27,381
       um) in place of 17 (27.60 um) (6 threads)
=====  ===============================================  =======  ========  ========  ======  ========

The column buffers of trial b held the write data and the table addresses
in the center channel, but the router still took some of their nets across
column 4's macros, because the east end's vertical tracks were full, and
the total rose. Routability-driven placement inflated the cells by 27%,
could not reach its target and reverted to its least congested iteration.
A lower target density spread the cells but did not lower the overflow.
Trials d and f became the flow. Trials h and i ran on R016's own floorplan
while its sign-off run went on, as pointers for the next run: a taller
comparator array region did not help, while half as many met4 straps took
the overflow from 34,426 to 27,381 with the same placement, because each
strap pair and the via stacks down to the rails beneath it block vertical
tracks on met2 to met4. The static IR drop of 0.86% leaves room for a
sparser grid, but trial i's drop was not measured.

Placement and clock trees
-------------------------

=============================  ==============  ==============
Figure                         R015            R016
=============================  ==============  ==============
Synthesized cells              43,779          43,779
Core                           2,809.92 x      2,903.76 x
                               1,607.52 um     1,607.52 um
Aspect ratio                   1.75            1.81
Cells with taps, detailed      71,129          73,008
Cell area with taps            486,545 um²     486,579 um²
Utilization, detailed          0.291           0.267
Setup WNS, detailed            +0.600 ns       +0.716 ns
Hold WNS, detailed             +0.289 ns       +0.278 ns
Trial global route overflow    102,258         34,426
Usage                          70.1%           54.6%
Setup WNS after the tree       +0.565 ns       +0.501 ns
Hold WNS after the tree        +0.089 ns       +0.087 ns
Hold buffers of the tree step  382             481
=============================  ==============  ==============

Columns 0 to 2 carry 256 to 288 nets in the center channel against 280 met3
tracks, and column 0's north gap 13 (was 50). Column 3's 469 are mostly its
own logic, as in R015.

The first tree of R016 clocked the flops from 3.78 to 5.41 ns. The macro
clock pins had each been given a twin of their capture flops' leaf buffer,
placed beside the pin, and the twin's wire then loaded the branch above
the leaf. The twin now stands beside the leaf buffer and drives a second
buffer beside the pin. With placement parasitics at the typical corner, the
clock pins over the 150 ps limit fell from 129 (worst 412 ps, at a macro's
clk1, on R016a's tree with the pins on the leaf) to 7 (worst 165 ps, at a
capture flop), and the macros are clocked 0.1 to 0.6 ns after their capture
flops at ss.

Route
-----

The route stage's global route, with the trees in place, left 44,662 after
ten rounds (R015: 113,796)::

    met1   61.29%   12602
    met2   70.02%   20767
    met3   52.99%    5953
    met4   46.23%    5340
    Total  58.49%   44662

Repair with the global route's parasitics then inserted 1,784 buffers in
870 nets and resized 339 cells for 609 capacitance misses, and setup repair
took the worst slack from −3.270 ns (82 endpoints, ``u_trigger``'s pattern
groups to ``u_egress.port_keep``) to +0.150 ns with 59 buffers and 143
resized cells. After legalization and the incremental route, setup stood
at −0.885 ns (TNS −6.599 ns) and hold at +0.013 ns.

Antenna repair on this route found 1,684 nets, placed 321 jumpers and then
4,891 diodes, after which the router's incremental pass searched round the
congested cells for nets to move and had not finished after 15 minutes
(the process was stopped in ``FastRouteCore::findNetsNearPosition``). The
flow now repairs antennas before detailed routing only on a route without
overflow, and the detailed route became a stage of its own that reads the
global route's database, so it restarted from the saved route.

Detailed routing then ran two rounds on the saved route, without antenna
repair, since the route overflows (14 threads, 42 and 44 minutes)::

    [INFO DRT-0199]   Number of violations = 286655.      (first round)
    [INFO DRT-0199]   Number of violations = 245247.      (second round)
    Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing        143      0     18      0    160      0     11      0
    Metal Spacing        0  12491      0   7243      0   9776      0   2332
    Min Hole             0      5      0      3      0      0      0      0
    NS Metal             0      3      0      0      0      0      0    276
    Recheck              0      0      0      7      0      1      0      0
    Short                0  93442     94  62050   1058  38363    577  17194
    [INFO ANT-0002] Found 1008 net violations.

The router's marker file lists 22,356 markers, against the 245,247
violations that its log counts.

=============================  ==============  ==============
Figure                         R015            R016
=============================  ==============  ==============
Route-stage global overflow    113,796         44,662
Router violations, last round  817,220 (1st)   245,247 (2nd)
Antenna nets left              1,193           1,008
Routed database kept           yes             yes
=============================  ==============  ==============

Fill, the final views and GDS followed (``final.gds``, streamed without a
warning), and the layout picture ``runs/psf_routed.png`` is drawn from the
filled database.

Sign-off
--------

``signoff run signoff/psf.toml --record`` then ran on the routed database
and its GDS (12 jobs, ``patience = 3``), every mode at ss, tt and ff, with
the configuration of commit 0ed543e. The lines below are the command's own,
shortened where they list more than a few items::

    PASS  lock, design, size, structure, bench, coverage, grid, equiv, macros,
          placement, crossings, gatesim, parasitics, corners, mutants, power,
          exceptions, constrained, sdc, rtl, ir
    OPEN  antenna      0 of 1 items passed      1008 nets break an antenna rule
    OPEN  electrical   10 of 28 items passed    slew/func/ss_100C_1v60: 1933 pins over;
                                                worst u_merge._8393_/A 3.022 ns (at most 1.5)
    OPEN  slack        62 of 66 items passed    setup/func/ss_100C_1v60: -2.2722 ns,
                                                u_trigger.pattern_group[11]$_DFFE_PP_/Q to
                                                u_egress.port_keep$_DFF_PN0_/D; 89 of 16004 endpoints miss
    OPEN  clocks       21 of 24 items passed    slew/func/tt_025C_1v80: 402.72 ps (at most 150),
                                                u_table.u_column_3.spare_out[5]$_DFF_P_/CLK; 7 of 7721 pins over
    OPEN  routing      4 of 24 items passed     rules/Cut_Short/via2: 1058 ...
    OPEN  lvs          8 of 10 items passed     macro/sky130_sram_2kbyte_1rw1r_32x512_8: 27017 faults
                                                at the macro's edge: a wire touches its inner met1 ...;
                                                shorts: 1221 shorts: VPWR ... with VGND ...
    OPEN  drc          3 of 22 items passed     rule/m1.2: 22669 of 'm1.2 : min. m1 spacing : 0.14um';
                                                m2.2 7724, m3.2 3956, m1.7 3682, m2.7 1319 and more
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN psf (not signed off): 22 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
    faults, record

Every check that failed has a row in ``signoff/pending``, so the verdict is
SIGNOFF OPEN, and its figures stand in ``runs/signoff.csv`` (power 142.18 mW
at the typical corner with the workload's activity). DRC took 2,545 s and
LVS 1,731 s. The 27,017 LVS faults lie well inside the macros, such as
(1488.26, 1003.11) in column 2's north macro, where the detailed router
followed guides that the global route laid across them.

The sdc check, which failed in R015 on the scan ports' budgets in func,
passes with the func entry of ``signoff/psf.toml``, and the port register
skew that failed there now passes in every mode. Static IR drop with the
workload's activity and 5 mW for each SRAM, fed at the met5 pins of the west
and east edges, is 0.86% on VPWR and 0.74% on VGND (typical corner). The
worst paths per mode and corner, from the slack check's tables:

=======  =========  =================  ======================================================
Mode     Corner     Worst              Path
=======  =========  =================  ======================================================
func     ss         setup −2.272 ns    ``u_trigger.pattern_group[11]`` to
                                       ``u_egress.port_keep``, across the die
func     tt         setup +1.101 ns    ``scan_in[5]`` to the scan input of
                                       ``u_egress.stage_3_to_9[276]``
func     ff         setup +1.945 ns    the same path
shift,   ss         setup +5.250 ns    ``u_ebuf.g_entry[4].contents[38]`` to
capture                                ``u_ebuf.read_data[7]``
all      ss         hold +0.035 ns     ``u_trigger.command_data_10[21]`` to the scan input of
                                       ``u_trigger.pattern_group[19]``
all      tt         hold −0.009 ns     the same path
all      ff         hold +0.019 ns     the same path
=======  =========  =================  ======================================================

The project's own scripts on the final database and netlist:

- ``scripts/scan_shift.sh build/flow/final.v``: ``SCAN PASS all 8 chains``.
- ``scripts/xcheck.sh``: ``XCHECK PASS``, with its run without the core
  reset failing as it must (42 of 69 cycles with an unknown control
  output).
- ``scripts/check_floorplan.tcl``: 0 of 86 items failed, utilization
  0.292 and aspect ratio 1.806 open. It first stopped on the routed
  database at the routing layer item and counted fill cells into
  utilization. With its wires read through the wire decoder it fails, as it
  must, on the 26,562 met4 paths when met4 is taken out of its signal layer
  list.
- ``scripts/clock_report.tcl`` (placement parasitics): core_clk 4.173 to
  4.912 ns, skew 0.738 ns; word_clk 2.669 to 3.009 ns, skew 0.340 ns; the
  macros 0.16 to 0.86 ns after their capture flops; port registers within
  0.084 ns.
- ``scripts/eco_endpoints.tcl`` (sign-off's ss parasitics): at 13.333 ns,
  92 of 17,123 setup endpoints miss, WNS −2.810 ns, TNS −173.609 ns.

=============================  ==============  ==============
Figure                         R015            R016
=============================  ==============  ==============
Setup WNS, ss, func            −5.447 ns       −2.272 ns
Setup endpoints missing        225             89
Hold WNS                       −0.228 ns (ss)  −0.009 ns (tt)
Slew pins over, ss             7,754           1,933
Capacitance pins over, ss      561             292
Clock pins over 150 ps, tt     142             7
Antenna nets                   1,193           1,008
IR drop VPWR, VGND             0.84%, 0.72%    0.86%, 0.74%
LVS shorts                     869             1,221
Wires on a macro's met1        96,082          27,017
DRC rule items failing         24 of 27        19 of 22
DRC m1.2 spacing               37,599          22,669
Verdict                        SIGNOFF FAIL    SIGNOFF OPEN
=============================  ==============  ==============

Decision
--------

The region buffers, the wider ends, the macro clock buffers and the repair
on the global route stay. What remains is the comparator array's vertical
wiring in its region and the overflow over the macros beside the ends. The
next changes are aimed there: a sparser met4 grid in the ends and the
channels (trial i), checked against the IR limit, the stream units spread
into the west end's south-west corner, which stands nearly empty in the
layout picture, and the merge unit's own nets kept off column 4.

The slowest path runs combinationally from the array's pattern group
registers in the west end to the egress keep bit in the east end. The group
numbers are static configuration, so a copy of them registered beside the
merge unit would cut the path, an RTL change that this run's slack report
gives the reason for.

The placement was seen not to repeat exactly: CI's clean build of commit
0ed543e, whose placement scripts and settings are those of R016, left 1,620
cells centred on a macro after global placement, against 1,599 in R016.
