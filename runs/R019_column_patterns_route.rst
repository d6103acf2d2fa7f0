.. ============================================================================
.. R019_column_patterns_route.rst  Column patterns routed on the 0.30 outline
.. ============================================================================

R019 Column Patterns Routed on the 0.30 Outline
===============================================

R019 is the committed flow of commit 2818bf1 from synthesis to GDS, with the
trigger patterns beside the table columns (RTL of commit fd15004), the
outline sized at 0.30 utilization after R018, the placed clock trunk of R017
and the power grid of R016j, followed by a sign-off run of the routed
database. It ran at eight threads, and the detailed route at fourteen.

Outline and placement
---------------------

Each end is sized for its units at a density of 0.40 and the four channels
take the rest of the width, so the channels are 107.86 um wide, against
52.66 um in R016, and the center channel is 225.38 um tall. The figures
below come from the floorplan and detailed placement reports.

==============================  ==================  ==================
Figure                          R016                R019
==============================  ==================  ==================
Synthesized cells (with SRAMs)  43,779              46,979
Synthesized area                331,176 um²         350,331 um²
Core                            2,903.76 × 1,607.52 2,790.14 × 1,642.88
Aspect ratio                    1.806               1.698
West end, east end              465.06, 145.36 um   127.42, 148.58 um
Placed cells with taps          73,008              75,626
Placed area with taps           486,579 um²         509,462 um²
Utilization                     0.267               0.293
Setup, hold after placement     +0.716, +0.278 ns   +0.638, +0.276 ns
Met4 strap pairs                105                 11
==============================  ==================  ==================

Global route
------------

The trial route after placement overflowed by 16,042 at 48.7% usage,
against 34,426 at 54.6% in R016 on a smaller free area per cell::

    Total          1106093        539024           48.73%            13 / 17 / 16042

The route stage's global route, after the clock trees, left 25,810 (R016:
44,662). Repair on its parasitics took setup from −4.098 ns to −0.218 ns on
one endpoint, with 287 buffers and 241 resized cells, and hold stayed at
+0.055 ns. Most of the overflow lies over the macros, where the router
takes horizontal nets across a macro row when the center channel is full at
a column (met3 use 100% at column 3), and in the east end (2,700).

The crossings report shows why the center channel fills. At every column
the largest kind is the column's own logic, whose cells spread along the
center channel under its macros, so 296 to 441 of its own nets cross its
center line. The buses between the columns (the column bus, the egress delay
line, the answer and slice chains, the table addresses and command) come to
150 to 200 nets at each column, within the budget of section 5.6 of the
specification.

Clock tree
----------

The trunk of R017 ran on the new floorplan. ``scripts/clock_report.tcl``
on the clock tree database (placement parasitics) gave core_clk 3.807 to
4.273 ns at the flops (skew 0.466 ns), word_clk 2.681 to 2.850 ns, every one
of the 20 SRAM clock pins inside its window, and the port registers within
0.024 ns. Insertion and skew miss their targets of 4.20 and 0.30 ns. The
stage inserted 203 hold buffers and left setup at +0.571 ns and hold at
+0.090 ns.

Detailed route
--------------

Two rounds of detailed routing on the overflowing global route took 46
minutes at fourteen threads and left 98,541 router violations (133,332 after
the first round). Antenna repair waits for a route without overflow, so
930 nets break an antenna rule.

Sign-off
--------

``signoff run signoff/psf.toml -j 10 --record`` (configuration of commit
e719377) took 44 minutes and ended::

    SIGNOFF OPEN psf (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record

The table compares the misses with R016's sign-off run.

===============================  =====================  =====================
Figure                           R016                   R019
===============================  =====================  =====================
Setup at ss, func                −2.272 ns, 89          −1.675 ns, 83
                                 endpoints              endpoints
Recovery at ss, shift, capture   met                    −1.261 ns, 38
                                                        endpoints
Hold, worst of all corners       −0.009 ns at tt        +0.041 ns
Slew, capacitance at ss          1,933, 292 pins        909, 201 pins
Clock pins over 150 ps at tt     7                      1 (349.66 ps)
Antenna nets                     1,008                  930
Routing check shorts             63,209                 19,776
LVS shorts, macro edge faults    1,221, 27,017          1,452, 14,893
DRC m1.2 spacing                 22,669                 16,768
Static IR drop VPWR, VGND        0.86%, 0.74%           0.95%, 0.94%
Power (typical, workload)        142.18 mW              150.61 mW
===============================  =====================  =====================

The worst setup path starts at the table's group register for offset 2 in
the east end and runs through the merge unit's group decode, the group
vector and the rules to the result register, 14.3 ns of data path at ss::

    0.0848    0.0005    4.6544 ^ u_table.table_group_2[2]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
    0.7687    1.1901    5.8445 ^ u_table.table_group_2[2]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
    1.2681    1.2858    7.1303 ^ gain3187/X (sky130_fd_sc_hd__buf_2)
    0.3731    0.0003   18.9852 ^ u_egress.port_trigger$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)

Its first buffer drives 166 fF at a slew of 1.27 ns, one of the slew misses
that the detours of the overflowing route leave after the repair on the
global route. The recovery misses in the test modes come from ``core_rst_n``,
which the reset synchronizers pass through in test mode, reaching the
lookup region's flops in the center channel through a buffer tree from the
south pin.

The project's own scripts on the final database: the scan shift simulation
passes all eight chains on ``final.v``, the floorplan check fails 0 of 86
items with two open (utilization 0.317 with fill left out, ``core_clk``
position), the clock report misses its insertion and skew targets (4.287
and 0.467 ns), and at 13.333 ns 85 of 17,851 endpoints are negative (WNS
−2.213 ns, ``scripts/eco_endpoints.tcl``). ``make views`` wrote every
hand-off view of the database and read each one back.

Not done
--------

Detailed routing was not continued past the two capped rounds, antenna
repair did not run, and the global route was not brought to zero overflow,
so the routing, DRC and LVS misses stand. No repair ran on the extracted
parasitics.
R019's synthesis ran before commit 07d9a56, which sorts the design in
synthesis because the netlist changed from run to run (run R016k), so the
present flow does not rebuild R019's netlist bit for bit.
