.. ============================================================================
.. R043_mask_write_reset.rst  Header mask write cut by a core reset, new base
.. ============================================================================

R043 Header Mask Write Cut by a Core Reset, New Base
====================================================

R043 is ``make finish gds`` of commit f8df830 in the main checkout, from
synthesis on, at the committed thread counts, then ``make signoff`` on
commit c99f366, whose commits after f8df830 change only the bench, the
reference model's counters and documents. The ECO chain of that make run
was stopped in round 1 (below) and ran again on its own as
``make eco-signoff`` on commit e4c439b, which changes only the ECO rounds'
route. The hand-off views were written by ``make views`` on that commit.

Cause
-----

The read register of the elastic buffer takes the synchronous core reset
since run R042, so it still loads a word at the first core edge after
``core_rst_n`` falls. The header unit acts on the read register directly:
its ``in_config`` and ``expect_value`` take the same synchronous reset and
still advance at that edge, so when the word is the data word of a
HEADER_MASK write whose command word was loaded at the edge before,
``mask_write`` is 1 for one cycle and the mask bank's clock gate writes the
word at the next edge. The reset discards the buffer's contents, and that
word was in the buffer when the pin fell (interface specification, sections
8.3 and 9). The units behind the read register that keep the asynchronous
clear (repack, egress) drop it.

No other store decision sees a word that the read side loads at or after
that edge. The evaluation queue's stage 9 controls, which take the
synchronous copy, load from registers that the asynchronous clear has
already emptied, and the columns' decode flops and the merge unit's command
valid load only from those controls.

Fix and test
------------

Commit f8df830 qualifies ``mask_write`` with ``core_sync_reset_n``, a
register, so no asynchronous clear reaches the store decision and the
store decision check still holds. Commit bc03679 ends the bench's
``core_reset`` run with eight more cuts, one for each rule: one-command
packets write the rule's HEADER_MASK 20 word cycles apart, and the bench
drops ``core_rst_n`` after the core edge that loads a command word into the
read register and at least 0.5 ns before the edge that would load its data
word, as the model predicts the loads. Every mask is read back after the
reset. The run requires all eight cuts and no mask answer that the model
leaves partly unknown. With the header unit of commit 73dd51c::

    ERROR 34607.453 ns cycle 2492: packet 94 word 2: expected sop 0 eop 0 k 0000 data 4f66bd10 ... seen sop 0 eop 0 k 0000 data d5c6dc67 ...
    BENCH FAIL (25 errors)

at 72 and at 75 MHz; with commit f8df830 the run passes at both rates::

    CASE header mask writes cut by a core reset 8
    BENCH PASS

The case stays inside the ``core_reset`` run, since the sign-off bench
takes at most 12 runs (a thirteenth failed ``design``). On commit c99f366
``lock``, ``design``, ``bench`` (16 of 16) and ``mutants`` pass, coverage
is 484 of 484 lines and 236 of 236 branches, and every task of
``make proofs`` passes.

Stages
------

The stage figures are the flow's own reports. The route stage's figures
are after its global route repair and its six detailed routing rounds.

===============================  ===============  ===============
Figure                           R042             R043
===============================  ===============  ===============
Setup, detailed placement        +0.590 ns        +0.603 ns
Setup, clock tree                +0.610 ns        +0.520 ns
Hold, clock tree                 +0.085 ns        +0.080 ns
Route stage global route         119 (78 cells)   236 (258 cells)
Route stage setup                +0.105 ns        +0.034 ns
Route stage markers              756              952
Antenna nets, route stage        1,033            1,020
Route repair, extracted setup    -0.188 ns        +0.050 ns
Route repair, projected setup    +0.335 ns        +0.339 ns
Route repair markers             47               71
Antenna nets, route repair       1,031            1,018
===============================  ===============  ===============

The route repair stage added 2 cells and resized 12, and routed 144 nets
again. The overflow stands in the center channel, among column 2's pattern
cells, as do the markers left after the repair (x 900 to 1,500 um, y 700
to 1,000 um), with 2 more at x 2,400 um.

Base sign-off
-------------

``signoff run signoff/psf.toml`` on commit c99f366, with ``--record``::

    PASS  slack        66 of 66 items passed
    PASS  clocks       24 of 24 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  constrained  25 of 26 items passed
    OPEN  electrical   13 of 28 items passed
    OPEN  routing      4 of 9 items passed
    SIGNOFF OPEN psf (not signed off): 22 passed; open: routing, antenna, drc, lvs, electrical, constrained, goals

=================================  ===============  ===============
Figure                             R042             R043
=================================  ===============  ===============
Setup, func, ss                    +0.283 ns        +0.342 ns
Setup, func, tt                    +1.716 ns        +1.755 ns
Setup, func, ff                    +2.149 ns        +2.171 ns
Setup, shift and capture, ss       +4.055 ns        +3.912 ns
Hold, ff                           +0.069 ns        +0.062 ns
Hold, tt                           +0.155 ns        +0.146 ns
Hold, ss                           +0.375 ns        +0.396 ns
Clock slew at tt                   133.99 ps        132.86 ps
Port skew                          0.257 ns         0.289 ns
Shorts (routing check)             8                12
DRC markers                        19               37
LVS shorts                         8                8
Antenna nets                       1,031            1,018
Slew pins over at ss               22               36
Capacitance pins over at ss        7                3
IR drop, typical                   0.88%            0.88%
Power, typical                     148.4 mW         148.5 mW
Placed cells                       55,888           55,821
Die area                           4,814,363 um²    4,813,568 um²
=================================  ===============  ===============

Mutants: 28 of 30 caught, one proved equivalent by the tool, 20 of 20 in
control. The draw follows the RTL and changed with it. The two survivors
are the repacker mutant at ``rtl/psf_repack.v:168`` and the queue mutant at
``rtl/psf_evq.v:159`` (``eval_end`` stuck at 1 as the condition of the
``eval_header_any`` load), the two mutants that ``make proofs`` proves
equivalent to the RTL (records R020 and R030), and both proofs pass on
this commit.

The 36 slew pins are 17 inputs of the buffers in front of the SRAM data
pins (worst ``u_table.u_column_4.u_copy_a.input_buffer_din0_26/A`` at
2.264 ns against 1.5 ns) and 19 scan enable pins of
``u_merge.header_any_10`` to ``_12`` at up to 1.595 ns. Those 19 hang on
``net11287``, which the repair buffer ``wire11288`` drives from x 1,317 um
across 1.3 mm. The slot line's scan enable of R042 now meets its limit. The
capacitance misses are 3 SRAM ``dout1`` pins, worst column 2 copy b's
``dout1[6]`` at 35.17 fF against the view's 27.56 fF.

``constrained`` fails only its capture item, as on R042: signoff 1.6d
asks for a bound on the pairs of ``scan_en`` across the clocks. A trial of
the capture constraints with ``set_max_delay 10 -ignore_clock_latency
-from [get_ports scan_en]`` on R042's placed database read -1.67 ns, since
the port's 10 ns input delay counts in the bound, and the bound also
replaced the port's own-clock check. The item stays a ``tool:`` row.

Project scripts on the final database: four-state reset check PASS, scan
shift PASS on all eight chains (628, 627 and 1,117 or 1,118 flops),
floorplan check 0 of 86 failed with the utilization open (0.286, aspect
1.615), scan enable check PASS (8,054 of 8,054 SCE pins, setup +26.07 ns
and hold +1.00 ns without parasitics), clock report FAIL (insertion 3.628 to
3.952 ns against 4.20, skew 0.324 ns against 0.30, three SRAM clock pins up
to 9 ps outside their windows). At 13.333 ns on the sign-off parasitics, 2
of 17,601 endpoints are negative, WNS -0.196 ns, TNS -0.372 ns. The base's
hand-off views were written and read back (``VIEWS PASS``).

ECO rounds
----------

First ECO start
~~~~~~~~~~~~~~~

In the ECO chain of the make run, round 1 resized 3 cells and routed the
wires of 39 nets again, and the router's report listed no marker. The
rounds then still asked for antenna rounds, so ``repair_antennas`` ran and
stopped on a clock net that the rounds freeze::

    [INFO GRT-0012] Found 1444 antenna violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net word_clk
    round 1: WARNING, incremental route stopped: ODB-0373

The round's fallback then took up every signal wire of the block to route
it again. The chain was stopped there. Commit e4c439b asks the rounds'
route for no antenna round, as the base's route repair stage does, and the
chain ran again as ``make eco-signoff``.

Rounds
~~~~~~

::

    round 1: worst slack max -0.213, tns max -0.406 before; +0.104 after repair (3 cells resized)
    round 1: wires of 39 nets taken up, 0 router markers, 1018 antenna nets
    round 1 sign-off: -0.036 ns at ss, 1 of 16,544 endpoints (column 2's pattern 2 hit to u_egress.port_keep)
    round 2: worst slack max -0.036 before; +0.112 after repair (1 cell resized)
    round 2: wires of 15 nets taken up, 0 router markers, 1017 antenna nets
    round 2 sign-off: +0.126 ns at ss
    round 3: 0 hold endpoints mended with sky130_fd_sc_hd__dlygate4sd3_1, no cell changed
    eco_count: PASS, 4 cells (0.01%) changed in all, within 3.0%

Each round was proved equivalent (``equiv`` and ``rtl`` pass for rounds 1
to 3). The rounds' incremental route called the router again on the base's
kept wires, and its rounds also cleared the 71 markers that the base's
route repair stage had left.

``signoff run signoff/psf_eco.toml`` on the round 3 database (commit
e4c439b), at 13.333 ns: setup +0.126 ns at ss, +1.619 ns at tt and
+2.090 ns at ff in func, +3.913 ns in shift and capture; hold +0.062 ns at
ff; frozen passes (0 cells added, 4 resized, 3 moved); IR drop 0.90% and
152.2 mW at the typical corner. Routing (no violation, no short), drc (236
rules, no marker) and lvs (no short, no open) pass; their pending rows had
nothing left to cover, which failed the run (``remove the row``), and they
were removed. Antenna (1,017 nets), electrical (the base's 36 slew and 3
capacitance pins), the capture item of ``constrained`` and the die area
stay open. ``make views`` wrote the base and the round 3 views and read
them back (``VIEWS PASS`` for both).

This clean route of the ECO rounds is the reason for the route clean stage
of run R044 (record R044).
