.. ============================================================================
.. R042_store_decisions.rst  Store decisions on synchronous resets, new base
.. ============================================================================

R042 Store Decisions on Synchronous Resets, New Base
====================================================

R042 is ``make signoff`` of commit be5f578 in the main checkout, from
21:56 to 23:44, at the committed thread counts, on a build folder whose
synthesis, floorplan, grid and scan stages of the same RTL had been made
beside the first start. It is the base of the mended RTL and constraints,
and its ECO chain ran the three 75 MHz rounds on it. Both sign-off runs
were repeated with ``--record``, last on commit a530bf5, whose reference
model follows the mended word reset and whose bench places a core reset's
packet at the end of the reset (below). Commits ce80f2a to a530bf5 change no
input of the flow.

Cause
-----

A word reset asserted inside the setup window of a storing ``word_clk``
edge could change the store decision between edges. ``write_enable`` came
from ``port_valid``, ``word_open``, ``word_cont``, the handshake flops and
the word side's synchronizers, all cleared asynchronously by the word
reset, while the entries' clock gates and the Gray write pointer have no
reset. The gate and the pointer could decide apart, and the core side could
load an entry that was never written. The same shape stood on the read side
(the read pointer against the read register, both behind ``read_load``)
and ahead of the configuration fields without a reset value (header masks,
trigger patterns and groups, group masks).

The structural check ``scripts/check_store_decisions.tcl`` walks back from
every such element to the registers behind it. On the netlist of commit
562ee23 (floorplan database of a new checkout)::

    check_store_decisions: word_rst_n, 97 target nets, 92 registers behind them, 12 cleared asynchronously
    FAIL  u_ebuf.port_valid$_DFF_PN0_
    FAIL  u_ebuf.seen_core_request$_DFF_PN0_
    FAIL  u_ebuf.word_open$_DFFE_PN0P_
    ...
    check_store_decisions: core_rst_n, 1692 target nets, 1962 registers behind them, 13 cleared asynchronously
    FAIL  u_ebuf.read_valid$_DFF_PN0_
    FAIL  u_header.in_config$_DFFE_PN0P_
    FAIL  u_merge.command_valid_12$_DFF_PN0_
    ...

``scan_en`` was fixed by case analysis in every sign-off mode and its paths
were false in the flow, so nothing timed it. ``scripts/check_scan_enable.tcl``
on the scan database of commit 562ee23::

    check_scan_enable: psf_func, 0 of 8053 SCE pins end a setup path from scan_en (worst slack none) and 0 a hold path (worst slack none)
    check_scan_enable: psf_shift, 0 of 8053 SCE pins end a setup path ...
    check_scan_enable: psf_capture, 0 of 8053 SCE pins end a setup path ...

Fix
---

Commit 5e1f1dd adds ``word_sync_reset_n``, a ``word_clk`` copy of the word
reset that asserts on a clock edge, beside ``core_sync_reset_n``. Both sides
of the elastic buffer, the header unit's configuration tracking, the
columns' decode flops and the merge unit's command valid take the copies,
and the synchronizers have no reset. The capture mode leaves ``scan_en``
free, and the flow constraints time it on the func clocks with its input
delay moved back by 40 ns less the period. On the placed database of the
mended design both checks pass::

    check_store_decisions: word_rst_n, 97 target nets, 93 registers behind them, 0 cleared asynchronously
    check_store_decisions: core_rst_n, 1781 target nets, 3121 registers behind them, 0 cleared asynchronously
    check_scan_enable: psf_capture, 8054 of 8054 SCE pins end a setup path from scan_en (worst slack 26.601) and 8054 a hold path (worst slack 1.028)

The bench (16 of 16 items, latency 12, 4.0 bytes a cycle), mutants,
coverage and the four-state reset check pass on the mended RTL, as do all
tasks of ``make proofs`` once the harnesses follow the read register's
synchronous reset and assume the synchronizer's two cycles of reset.

First start
-----------

The first start of R042 (commit 5e1f1dd) was stopped in its clock tree
stage. After the tree the constraints are read again with reference pins,
and a second ``set_input_delay`` on ``scan_en`` could only add to the
first one of 10 ns, never replace it::

    [INFO RSZ-0094] Found 8056 endpoints with setup violations.
       0* | ... |   -4.714 |       -4.7 |    -7546.4 |   8056 | u_table.u_column_0.g_pattern\[0\].g_held.u_pattern.u_gate.u_cell/SCE

Commit be5f578 sets the delay once, in ``psf_common.sdc``, moved back when
the flow constraints name the test period. On that clock tree the SCE pins
then read +26.2 ns for setup and +0.85 ns for hold in the flow constraints.
The run was started again from global placement.

Cross pairs of scan_en
----------------------

CI's early sign-off then failed ``constrained`` in capture: the paths from
``scan_en`` launched on one clock and caught on the other are false, and
the check asks every crossing for a ``set_max_delay`` bound. A bound of
30 ns failed the 10 ns limit on ``set_max_delay`` (``sdc``), and a bound of
10 ns cannot hold a path that starts 10 ns after the edge. The item stands
in ``tool:`` rows (commit ce80f2a).

Stages
------

The stage figures are the flow's own reports. The route stage's figures
are after its global route repair and its six detailed routing rounds.

===============================  ===============  ===============
Figure                           R040             R042
===============================  ===============  ===============
Setup, detailed placement        +0.495 ns        +0.590 ns
Setup, clock tree                +0.743 ns        +0.610 ns
Hold, clock tree                 +0.091 ns        +0.085 ns
Route stage global route         234              119 (78 cells)
Route stage setup                +0.219 ns        +0.105 ns
Route stage markers              1,148            756
Antenna nets, route stage        936              1,033
Route repair, extracted setup    -0.190 ns        -0.188 ns
Route repair, projected setup    +0.276 ns        +0.335 ns
Route repair markers             114              47
Antenna nets, route repair       940              1,031
===============================  ===============  ===============

The route repair stage added 3 cells and resized 9. Its antenna round is
off, as committed since R040.

Base sign-off
-------------

``signoff run signoff/psf.toml`` on commit a530bf5::

    PASS  slack        66 of 66 items passed
    PASS  clocks       24 of 24 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  constrained  25 of 26 items passed
    OPEN  electrical   10 of 28 items passed
    OPEN  routing      4 of 9 items passed

=================================  ===============  ===============
Figure                             R040             R042
=================================  ===============  ===============
Setup, func, ss                    +0.301 ns        +0.283 ns
Setup, func, tt                    +1.749 ns        +1.716 ns
Setup, func, ff                    +2.167 ns        +2.149 ns
Setup, shift and capture, ss       +3.968 ns        +4.055 ns
Hold, ff                           +0.055 ns        +0.069 ns
Hold, tt                           +0.141 ns        +0.155 ns
Clock slew at tt                   194.79 ps        133.99 ps
Port skew                          0.212 ns         0.257 ns
Shorts (routing check)             20               8
DRC markers                        47               19
LVS shorts                         16               8
Antenna nets                       940              1,031
Slew pins over at ss               5                22
Capacitance pins over at ss        7                7
IR drop, typical                   0.88%            0.88%
Power, typical                     149.2 mW         148.4 mW
Die area                           4,821,149 um²    4,814,363 um²
=================================  ===============  ===============

The clock slew at tt now passes, so the pending row ``psf:clocks`` was
removed. Of the 22 slew pins, most are inputs of the SRAM data buffers, as
on R040. Three are new: the scan enable of ``u_evq.slot_line[4]`` and
``[5]`` at 4.271 ns and the buffer that drives them. Global placement's
fanout buffering hung these two west-end flops on ``gain4142``, an east-end
buffer of the scan enable tree, 2.3 mm away, and the route repair stage
buffered the net with a ``clkbuf_2`` placed beside that driver. The
capture mode times that path at +18.76 ns, so only the slew limit is
missed. It is not repaired in this run.

Project scripts on the final database: four-state reset check PASS, scan
shift PASS on all eight chains (628, 627 and 1,117 or 1,118 flops),
floorplan check 0 of 86 failed with the utilization open (0.286), scan
enable check PASS (8,054 of 8,054 SCE pins, setup +26.07 ns and hold
+1.002 ns without parasitics), clock report FAIL (insertion 3.550 to
3.878 ns against 4.20, skew 0.328 ns against 0.30, four SRAM clock pins 12
to 71 ps outside their windows). At 13.333 ns on the sign-off parasitics,
11 of 17,593 endpoints are negative, WNS -0.255 ns, TNS -0.857 ns.

ECO rounds
----------

The rounds ran unchanged on the new base. Round 1 resized 5 cells and
routed their nets again, and rounds 2 and 3 found nothing to repair::

    round 1: worst slack max -0.272, tns max -1.044 before; +0.136 after repair
    round 1: 40 router markers, 1031 antenna nets
    round 3: 0 hold endpoints mended with sky130_fd_sc_hd__dlygate4sd3_1
    eco_count: PASS, 5 cells (0.01%) changed in all, within 3.0%

Each round was proved equivalent (``equiv`` and ``rtl`` pass for rounds 1
to 3). ``signoff run signoff/psf_eco.toml`` on the round 3 database (commit
a530bf5), at
13.333 ns: setup +0.130 ns at ss, +1.640 ns at tt and +2.103 ns at ff in
func, +4.055 ns in shift and capture; hold +0.069 ns at ff; frozen passes
(0 cells added, 5 resized, 2 moved); IR drop 0.90% and 152.1 mW at the
typical corner. Routing (7 shorts), antenna (1,031), DRC (16 markers), LVS
(7 shorts), electrical and the die area stay open on the base's misses.

Model at 75 MHz
---------------

The ECO sign-off of the make run failed the bench's word reset run, and
with it coverage, mutants and gate-level simulation::

    ERROR 8159.241 ns cycle 612: word reset: expected the truncation mark, seen sop 0 eop 0 k 0000 data c561ad34 keep 0 trigger 0 error 0

The reference model still ended the read side's epoch at the fifth core
edge after the fall, as for the unmended design. The mended write side
raises its request at the second word edge after the fall, and the read
side stops at the third core edge after that, which with both clocks at
13.334 ns came one edge later. Commit 04858bd models the two word edges
and the three core edges, and stores the word that the first word edge
still decides on. The bench then passes 16 of 16 at 72 and at 75 MHz, and
the repeated sign-off runs pass bench, coverage and gatesim at both
levels.

That ECO sign-off run left mutant 15 (``rtl/psf.v:69``,
``core_sync_reset_n`` stuck at 1) alive at 75 MHz, while the base's caught
it in ``test=test_mode``. The packet that the bench offers during a core
reset came at the start of the reset and was read out inside it, so a read
side that missed its flush left no trace at the egress. Commit a530bf5
moves that packet to the end of the reset, where its words are still in the
buffer at the release. The mutant is then caught at 72 and at 75 MHz, and
both sign-off runs were repeated once more on that commit; their figures
are the ones above.
