.. ============================================================================
.. R035_eco_rounds.rst  Release run with the 75 MHz ECO rounds on R034's base
.. ============================================================================

R035 Release Run, ECO Rounds on the Sliced Merge Unit's Base
============================================================

R035 is one ``make signoff`` of commit 8942431 in a new checkout whose build
folder started empty, at the committed thread counts (8 for the flow, 14
for the router, 6 for the ECO chain beside the base sign-off). It ran from
01:14 to 03:00 without a stop (105m44s): synthesis to GDS in 57 minutes, the base
sign-off and the project's own scripts, the three ECO rounds with their
sign-off runs, and ``make views``, and exited 2, since the sign-off is not passed and the
clock report fails. It is the release run of release 1.0.

Base
----

Every stage repeats R034 to the figure (commit 2888611's flow, record
R034): 78,150 cells with taps after detailed placement, setup +0.622 ns;
clock tree +0.718 ns; route stage global route overflow 456 (in 395 grid
cells) and +0.311 ns after its repair; the router's six rounds ended at 1,065 markers
and 862 antenna nets in 23 minutes (R034: 39m33s on another machine); the
route repair stage left 196 markers and 859 antenna nets in 13 minutes.

``signoff run signoff/psf.toml -j 8 --record``::

    SIGNOFF OPEN psf (not signed off): 23 passed; open: routing, antenna,
    drc, lvs, electrical, goals; not applicable: frozen, rebuilt, levels,
    faults, record

Clocks passes (24 of 24) now that its stale pending row is gone. Every
figure equals R034's: setup +0.375 ns at ss in func, +2.121 at tt and
+2.420 at ff; hold +0.049 ns at ff, +0.110 at tt, +0.288 at ss; 42 shorts,
859 antenna nets, 77 DRC markers in 5 items, 18 LVS shorts, 32 slew and 3
capacitance pins at ss, IR drop 0.88%, 149.1 mW.

Own scripts: XCHECK PASS, SCAN PASS on all 8 chains, floorplan check 0 of
86 failed with the utilization (0.284) open, clock report FAIL (core_clk
up to 4.530 ns against 4.20, skew 0.338 ns, column 3's copy B clk0 51 ps
late), eco_endpoints 3 of 17,657 endpoints negative at 13.333 ns, WNS
-0.163 ns, TNS -0.397 ns, VIEWS PASS.

ECO rounds
----------

Round 1 read the base database and the sign-off's extraction at 13.333 ns
and resized five cells on the hit paths into the egress result registers.
Its incremental route took up the wires of 60 nets and ran six router
rounds (576, 229, 216, 182, 163, 132 markers) at six threads, in 9 minutes
for the whole round. Rounds 2 and 3 read round 1's extraction, found no
endpoint to repair and changed no cell, so their route is round 1's.

=======  ==================  ==================  =========  ==========  =========
Round    Setup before (ns)   Setup after (ns)    TNS (ns)   Hold (ns)   Changed
=======  ==================  ==================  =========  ==========  =========
1        -0.180              +0.114 projected    -0.448     +0.053      5 resized
2        +0.101              +0.101              0.000      +0.053      none
3        +0.101              +0.101              0.000      +0.053      none
=======  ==================  ==================  =========  ==========  =========

The "before" figures are each round's own timing on the extraction it
starts from, at ss with the round's derates. The change count
(``scripts/eco_count.tcl``) gives ``eco_count: PASS, 5 cells (0.01%)
changed in all, within 3.0%`` against 55,677 logic cells, and each round's
netlist passes equiv and rtl.

``signoff run signoff/psf_eco.toml -j 6 --record``::

    SIGNOFF FAIL psf_eco (not signed off): 23 passed; failed: slack; open:
    routing, antenna, drc, lvs, electrical, goals

The slack check failed on one item only::

    fail pending/*: nothing fails under the pending row psf_eco:slack: remove the row

Its other 66 items pass, so setup at 75 MHz is met: +0.101 ns at ss in
func, +1.570 at tt and +2.041 at ff, shift and capture +2.229 ns at ss;
hold +0.049 ns at ff, +0.110 at tt and +0.288 at ss. The row is removed,
and ``signoff run signoff/psf_eco.toml -j 6 --only slack`` on the same
build afterwards gives::

    PASS  slack        66 of 66 items passed, 131 s
 Frozen (logic,
clock tree, pins, outline: 0 changes), equiv, gatesim (24 of 24, latency
12 cycles on the ECO netlist) and clocks pass. The worst path at ss::

    u_table.u_column_0.g_pattern[0].g_held.hit  (clock 4.518 ns)
      -> u_table nor2/nand2 -> u_merge slice 3 -> u_merge -> u_egress
    u_egress.port_keep  arrival 16.751 ns  slack +0.101 ns

=========================  =============================================
Item                       ECO round 3 database (R035)
=========================  =============================================
Routing                    30 shorts, 121 router violations, 5 of 9 items
                           fail (base 42 shorts)
Antenna                    859 nets
DRC                        3 items, 52 markers (m1.2 47, m2.2 4, m1.1 1)
LVS                        13 shorts
Slew and capacitance, ss   32 and 3 pins, as on the base
IR drop                    0.90%, 152.8 mW
=========================  =============================================

Diagnosis of the base's open items
----------------------------------

Clock insertion. On the clock tree stage's database the east spine driver
(``clock_spine_east``, clkbuf_16) drives 72 loads: the east branch buffer
and the taps of the east end's clock gates, 64 of them the merge unit's
slice gates. At ss it carries 866.8 fF with a 1.288 ns output slew (sign-off
path above), and its output arrives 0.36 to 0.71 ns after the other spine
drivers' (1.681 ns against 0.968 to 1.318 ns, placement parasitics). The
east branch buffer then sees a 1.164 ns input slew. The tap balance brings
every tap to the latest one, which was 4.262 ns. Trials R035a and R035b
below trace it further.

Router markers. Of the 196 markers that the route repair stage left, 103
lie at x 1,500 to 1,600 um and y 900 to 1,000 um, at pattern 5's north-east
corner, and 96 touch a net of pattern 5. The nets they short against are
mostly fanout buffers of column 2's window copy (``gain*``, buf_12 with 31
to 34 loads in pattern 5, and buf_4), which stand at x 1,590 to 1,594 um at
the region's east edge. The window copy itself sits east of pattern 5
(x 1,610 to 1,807 um), so its bits cross pattern 5's east edge to both
patterns: 359 buffers stand within x 1,450 to 1,700 um and y 750 to 1,050
um, 139 of them buf_12. Pattern 2 (west half) and pattern 5 are placed at
the same density (0.49 to 0.61 in 25 um bins), so density alone does not
explain the markers.

Antennas. ``check_antennas`` on the route stage's database finds 1,175
violations on 862 nets, all of the side area ratio: met3 812, met4 229,
met2 105, met1 29. 200 are SRAM input pins, whose gate area in the macro
abstract is small, so their ratios reach 22,268; the median ratio is 722
against 400, and 681 nets have a single violating pin.

SRAM data input slew. The worst pin, din0[30] of column 4's copy B, is on
net net11073, driven by one buf_16 (``wire11074``) at x 1,550.7 um on the
core's south edge, which also drives din0[30] of copy B in columns 2 and 3.
Column 4's pin lies on its macro's east edge at x 2,581 um, about 1,030 um
from the driver. The flow's own extraction of the detailed route gives the
same 3.357 ns at that pin, with 0.63 pF of wire on the net, so the route
repair stage's repair_design had the violation in view and left it. Its
wire is long against the pins' spread (x 1,557 to 2,582 um, y 4 to 421
um); that repair_design sized its fix on the net's estimated wire rather
than on the routed one is likely but not shown.

Trials R035a and R035b: gate hub of the clock trunk
---------------------------------------------------

Each is the clock tree stage alone on R035's stitched database, at four
threads in a clone, with a hub buffer (clkbuf_16) at the middle of the east
end's gate taps, fed by the east spine driver, and the clock report run on
the stage's database:

=============================  ==============  ==============  ==============
Figure                         R035            R035a           R035b
=============================  ==============  ==============  ==============
Gate taps on the hub           none            71, every gate  70, gates of
                                                               up to 16 flops
Latest tap before balance      4.262 ns        4.310 ns        3.801 ns
Tree before repair             3.782-4.610 ns  not kept        3.331-4.028 ns
Setup after the stage          +0.718 ns       not kept        +0.653 ns
core_clk at the flops          4.162-4.479 ns  not kept        3.673-3.964 ns
Skew                           0.317 ns        not kept        0.292 ns
Clock report                   3 fails         not run         1 fail
=============================  ==============  ==============  ==============

In R035a the latest tap was trigger pattern 4's clock gate, which clocks
192 flops through two stages of tree and, being tapped on the east spine,
became the latest once the hub added a stage in front of it. R035b keeps
gates of more than 16 flops on the spine driver. Its one fail is column 3's
copy B clk0, 8 ps after its window. R035b is committed (commit 6f2ad0c) and
is first routed in run R037.
