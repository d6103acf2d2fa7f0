.. ============================================================================
.. R037_gate_hub.rst  Folded queue RTL and the clock gate hub routed
.. ============================================================================

R037 Folded Queue RTL and the Clock Gate Hub
============================================

R037 is ``make finish gds`` of commit e2292d6 in R036's clone and build
folder, from global placement on (synthesis, floorplan, grid and scan are
R036's, of the same inputs), with the flow at four threads (uncommitted;
placement repeats at four and eight) and the router at the committed
eight, followed by ``make signoff`` in the same folder. Over R035's commit
8942431 it has the psf_queue module shared by the evaluation queue and the
window copies (commit 9be2461: 46,944 synthesized cells against 46,962,
the same 7,959 flops), and the gate hub of the clock trunk (commit 6f2ad0c,
trial R035b). The clone has no locked file beside it, so sign-off's lock
check was not applicable.

Stages
------

===========================  ===========  ===========  ==================================
Stage                        R035         R037         Note
===========================  ===========  ===========  ==================================
Detailed placement, setup    +0.622 ns    +0.628 ns    78,170 cells with taps, 508,602 um²
Clock tree, setup            +0.718 ns    +0.572 ns    latest tap 3.717 ns (R035 4.262)
Tree before repair           3.782-4.610  3.209-3.986
Global route overflow        456          589
Setup after its repair       +0.311 ns    +0.289 ns
Router markers, 6 rounds     1,065        1,538        652 on pattern 5's nets (R035 271)
Extracted setup              +0.214 ns    +0.116 ns    before the route repair
Route repair markers         196          2,530        every wire routed again
Antenna nets                 859          800
===========================  ===========  ===========  ==================================

The route repair stage's incremental route stopped at once::

    [ERROR DRT-1231] Pin u_merge.g_rule\[6\].group_all$_DFFE_PN0P_/RESET_B does not have access point
    route repair: WARNING, incremental route stopped: DRT-1231

so the stage took up all 55,374 signal wires and routed them again on the
kept guides. Its ten rounds (37,275 down to 2,530 markers) took 44.6
minutes at eight threads and left 2,530 markers, as R029's full reroute did
(2,314).

Sign-off
--------

``make signoff`` ran the base sign-off, the project's own scripts and the
ECO chain::

    SIGNOFF FAIL psf (not signed off): 21 passed; failed: clocks; open:
    routing, antenna, drc, lvs, electrical, goals

=========================  ===============================  ===================
Item                       R037                             R035
=========================  ===============================  ===================
Setup, ss, func            +0.304 ns                        +0.375 ns
Setup, tt and ff           +1.931, +2.301 ns                +2.121, +2.420 ns
Hold                       +0.027 ns at ff, +0.074 at tt    +0.049, +0.110
Clocks                     clock slew at tt 213.97 ps at    pass
                           u_table.u_column_2.capture[115]
Routing                    84 shorts, 9 of 13 items fail    42, 6 of 10
Antenna                    800 nets                         859
DRC                        4 items, 150 markers             5 items, 77
LVS                        41 shorts and one wire on a      18 shorts
                           macro's inner met1
Slew and capacitance, ss   47 and 3 pins                    32 and 3
IR drop                    0.88%, 148.8 mW                  0.88%, 149.1 mW
=========================  ===============================  ===================

Own scripts: XCHECK PASS, SCAN PASS on all 8 chains, floorplan check 0 of
86 failed with the utilization (0.284) open, eco_endpoints 11 of 17,657
endpoints negative at 13.333 ns (WNS -0.234 ns), and the clock report::

    core_clk     6705     3.559     3.953     0.395     3.789
    FAIL core_clk skew 0.395 ns over the target of 0.300 ns
    FAIL u_table.u_column_0.u_copy_b.u_macro/clk0 at 3.932 ns outside its window of 3.605 to 3.915 ns
    FAIL u_table.u_column_1.u_copy_b.u_macro/clk1 at 3.998 ns outside its window of 3.605 to 3.916 ns
    FAIL u_table.u_column_2.u_copy_b.u_macro/clk1 at 3.974 ns outside its window of 3.409 to 3.961 ns

The insertion target is now met (3.953 ns against 4.20; R035 4.530 ns).
Skew rose to 0.395 ns. Its earliest flop, at 3.559 ns, is one of column 2's
copy B clk1 capture flops; at the clock tree stage the spread was 3.673 to
3.964 ns in trial R035b. The change between the two was not traced.

Diagnosis
---------

The gate hub did what trial R035b showed on the clock tree: the latest tap
fell from 4.262 to 3.717 ns and the insertion at the flops from 4.530 to
3.953 ns. Everything the route decides got worse. The new RTL's placement
differs from R035's (the queue logic of the evaluation queue and the five
window copies maps to other cells), and pattern 5's hot spot grew from 271
to 652 of the route stage's markers. The route repair stage then stopped on
a pin next to a resized cell and routed every net again, which left 2,530
markers. The shorts, DRC markers, LVS shorts and the one clock pin over its
slew at tt all lie where those markers are. R035 stays the best base. The
pattern 5 hot spot (records R035, R036) and a fallback that takes up only
the wires round the pin that the router cannot reach, rather than every
wire, are the next work.

The ECO chain on this base did not finish. Round 1 resized five cells,
projecting setup at 13.333 ns from -0.251 to +0.094 ns, and its incremental
route stopped on the same pin (DRT-1231), took up every wire and routed
again; the chain was stopped in that route's second round (21,503
violations) to free the machine for run R038.
