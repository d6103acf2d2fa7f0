.. ============================================================================
.. R032_east_end.rst  East end trials, slew margins and the antenna round
.. ============================================================================

R032 East End Trials, Slew Margins and an Incremental Antenna Round
===================================================================

R032 asks two things. First, whether the merge unit's vertical overflow in
the east end, which holds most of R031's router markers and its failing
clock leaf, follows the east end's width or the unit's density: eight
trials, each a trial global route (``make groute``) from the synthesized
netlist of R029 at four threads, three or four side by side. Second, what
slew and capacitance margins in the route repairs and an antenna round that
routes only the diodes' nets and their neighbours do on R029's route: the
route repair stage of commit 2178023, run on its own on R029's route
stage database and extraction, as R031 did, then ``make finish gds``, the
base sign-off run and the project's own scripts.

Where the east end overflows
----------------------------

On R031's route stage congestion report (R029's route stage, after its
repair) the east end overflows by 717 vertically in 486 routing cells,
at x 2,600 to 2,775 um and y 750 to 950 um, beside the egress pins (y 716
to 820 um on the east edge). Cell density there, in 25 by 50 um bins of the
clock tree database, is 55 to 68%, and even over the whole merge region:
the placer packs the unit at the block's target density of 0.62 and leaves
the rest of its region (sized at 0.50) less full. The channels between the
macro columns hold cells at 11 to 16% of their area.

The nets that the overflowing cells list are the merge unit's own
(u_merge._5606_, _7030_, _943_ and so on, 6,097 of the 8,301 sources in
the east end's vertically overflowing cells): buffers and NAND gates that
drive 4 to 10 loads spread over 160 to 300 um of height and 10 to 100 um of
width. The rule masks lie in eight bands, each across the region's width
(rule 7 at y 757 um up to rule 3 at y 988 um, mean of each band's 64 mask
flops), so that each group bit of ``packet_groups`` and each configuration
data bit runs north-south through all eight bands, and each band's readback
word joins the others north-south: a crossbar of eight rules by 64 groups
whose vertical demand the region's width has to carry.

Trials of the east end
----------------------

Each trial changes the flow of commit 8dd3e7b as stated, at four threads:

=====  =================================================  ========  ============  ===========  ==========
Trial  Change                                             Overflow  East end V    Setup, DP    Setup, GR
=====  =================================================  ========  ============  ===========  ==========
R032d  none (the flow of commit 8dd3e7b)                  490       251           +1.345 ns    -2.004 ns
R032a  east end 288.42 um wide (``east_end_density``       1,410     790           +1.096 ns    -4.407 ns
       0.19, ``end_density`` 0.37), channels 66.46 um
R032b  R032a with the merge region at a density of 0.42   871       426           +0.824 ns    -3.125 ns
R032c  east end 312.34 um, channels 59.56 um, merge       973       476           +0.587 ns    -6.685 ns
       region at 0.45
=====  =================================================  ========  ============  ===========  ==========

R032d repeats R028b's trial to the figure (490, 251 and +1.345 ns). A wider
east end did not take the overflow down: in R032a the overflow stayed beside
the egress pins (x 2,625 to 2,750 um, y 800 to 900 um), the rules' mask
flops now lay in eight north-south strips of 40 to 50 um, and the nets
that overflowed were again the unit's own (gated rule clocks of 64 flops
spanning 360 to 400 um of height, NAND and buffer nets of 8 to 10 loads
spanning 100 to 280 um against 10 to 110 um of width). Setup after
detailed placement fell in all three; the paths were not read. None of the
three was kept.

Three trials then held the merge region at its width and put placement
blockage stripes across it, north-south, so that the unit would spread at
a lower density than the rest of the block (the region sized for the room
between the stripes):

=====  ===============================  =============================================================
Trial  Stripes                          Result
=====  ===============================  =============================================================
R032e  6.9 um every 20.7 um, 11         global placement stopped: GPL-0301, utilization 153.9% in the
                                        lookup region
R032f  6.9 um every 13.8 um, 17         global placement ran; detailed placement failed on 91 merge
                                        unit cells (DPL-0036)
R032g  13.8 um every 34.5 um, 7         global placement stopped: GPL-0301, utilization 455.8%
=====  ===============================  =============================================================

The global placer counts the area of every placement blockage as fixed area
in every region, wherever the blockage lies: R032e's lookup region, which
holds no stripe, reported 58,012 um² of fixed instances, the stripes' area,
and R032f's reported 126,942 um² and a utilization of -211.6%. Stripes
inside one region therefore break the placement of the others, and the
approach was dropped. Nothing of it is committed.

Two more trials followed on commit 9b24b44 at four threads. R032i, the
flow as committed (with and2_0 padded): detailed placement passed, setup
+1.345 ns after it, and the trial global route overflowed by 462, 231 of
it vertical in the east end. R032j, the same with global placement not
timing-driven: +0.683 ns after detailed placement, 464 overflow, 207
vertical in the east end. The timing-driven pull towards the egress pins
therefore accounts for little of the east end's overflow.

Antenna jumpers
---------------

On R031's route stage database, a new global route and ``repair_antennas
-jumper_only -allow_congestion`` (three threads, trial R032h) found 1,575
antenna violations on the global route, inserted 367 jumpers on 331 nets
and left 1,293. Jumpers alone take down a sixth of the violations, so the
round below uses diodes.

Route repair with margins, and the incremental antenna round
------------------------------------------------------------

The route repair stage of commit 2178023 at fourteen threads, on R029's
route stage database and extraction (as R031). Its repair of slew and
capacitance now keeps a margin of 30% and 20% of the limits::

    before repair, extracted parasitics
    worst slack max -1.976
    tns max -98.939
    worst slack min 0.024
    after repair, extracted parasitics of the unchanged nets
    worst slack max 0.301
    tns max 0.000
    worst slack min 0.051

``repair_design`` found 1,121 slew and 128 capacitance violations at the
margins (R031 without them: 274 and 38), resized 850 cells and inserted
197 buffers in 515 nets; setup repair then found 82 endpoints (R031: 106)
and resized 15. In all 864 cells were resized and 198 added (R031: 192 and
17), and the incremental route took up the wires of 7,553 nets (R031:
2,239). The router's ten rounds, 86 minutes::

    round     0       1       2       3      4      5      6      7      8      9
    markers   51,088  19,057  16,088  8,362  4,816  3,063  2,361  1,988  1,729  1,431

against R031's 22,684 to 431. 938 nets broke an antenna rule (R031: 993).
The stage wrote this database, then ran its antenna round:
``repair_antennas`` on the incremental global route found 1,433 violations
and inserted 4,727 diodes, and the router, on the diodes' nets and their
neighbours, ended its round 0 with 87,222 violations after 19 minutes and
stood at 77,820 halfway through round 1 when the run was stopped (the
round's guard could not have kept it). The database before the round is
the run's result; ``make finish gds``, the base sign-off run and the
project's own scripts ran on it.

Sign-off and the project's own scripts
--------------------------------------

``signoff run signoff/psf.toml -j 8 --record`` on the final database:
SIGNOFF OPEN psf, 22 passed; open: routing, antenna, drc, lvs, clocks,
electrical and goals, each on its pending row (clocks now has one, so it
reads open where R031 read failed).

======================================  ==========================  ==========================
Figure                                  R031                        R032
======================================  ==========================  ==========================
Setup at ss in func (sign-off)          +0.000 ns                   +0.133 ns
Hold, worst of all modes and corners    +0.044 ns                   +0.049 ns
At 13.333 ns (``eco_endpoints``)        26 of 17,668, -0.538 ns     10 of 17,668, -0.405 ns
Slew and capacitance pins at ss, func   294 and 31                  276 and 52
Worst slew at ss                        8.609 ns                    5.631 ns
Router markers (stage)                  431                         1,431
Routing check                           96 shorts, 9 of 13 fail     372 shorts, 11 of 15 fail
DRC on the kit's deck                   7 items, 111 markers        10 items, 297 markers
LVS                                     42 shorts, 1 macro edge     109 shorts, 1 macro edge
Antenna nets                            993                         938
Clock slew at tt                        366.85 ps at 14 pins        361.77 ps at 14 pins
Cell area                               514,186 um²                 518,174 um²
Power                                   148.03 mW                   148.02 mW
======================================  ==========================  ==========================

The worst slew still lies at ``u_egress.stage_valid[2]``, now behind
``wire11286`` (304.6 fF at ss). The clock slew misses at the same east-end
leaf as in R031 (``u_merge.counter[60]`` and 13 more flops). DRC's markers
lie at the router's: m1.2 205, m2.2 58, m1.1 9, ct.2 6, m1.7 6, m3.2 7,
m2.7 2, m3.7 2, m4.2 1 and the npc.2 marker. Own scripts: four-state reset
simulation PASS (and its negative self-test FAIL as meant), scan shift
PASS on all eight chains, floorplan check 0 of 86 failed with the
utilization open (0.285), clock report FAIL (skew 0.321 ns, the SRAM clk0
pin 2 ps early, as in R031, since the tree is R029's), ``make views`` VIEWS
PASS. Figures through a macro rest on the SRAM's typical-only view and are
estimates.

Diagnosis and what changed
--------------------------

* The margins belong before the detailed route. In the route repair stage
  every repaired driver takes its neighbours' wires up with it, and three
  times the nets routed again left three times the markers. Commit b1577bb
  gives the route repair stage its own margin settings, at 0, and keeps 30%
  and 20% in the repair on the global route, where the detailed router has
  not yet run; that part is not yet run on a route stage.
* Diodes placed after the detailed route start the router from more
  violations than a new route, whether it routes everything again (R029:
  77,394) or only the diodes' nets and their neighbours (R032: 87,222). The
  antenna round stays in the stage behind its guard; antennas need repair
  on a global route that fits, which the east end's overflow still
  prevents.
* The npc.2 marker of R029 and R031 at (1,540.62, 898.83) stands between
  the and2_0 ``u_table.u_column_2.g_pattern[5].g_held.u_pattern._2072_``
  and the clock buffer ``clock_tap_channel_3_gates_0_delay_2`` abutting its
  left side: and2_0's npc has an outward edge 0.16 um inside that side.
  ``scripts/npc_edges.py`` lists the kit's cells whose npc stops within
  0.27 um of a side (conb_1 and and2_0; it exits 1 on a layout without
  npc, seen on a one-cell layout), and commit d1d405e pads both before
  every legalization. Not yet run.
* The east end's vertical overflow is the merge unit's own crossbar and did
  not follow its region's width or density in these trials. It stays open.
