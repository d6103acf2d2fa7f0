.. ============================================================================
.. R021_eco_round_1.rst  First 75 MHz ECO round on run R019's database
.. ============================================================================

R021 First 75 MHz ECO Round on R019
===================================

R021 ran ``make eco-round-1`` (commit e719377) on the routed database of run
R019, at four threads. R019 is not signed off: its global route overflows,
and its sign-off run fails setup at 72 MHz, so the round is a trial of the
ECO scripts on the best routed database rather than the closure the
specification asks for. The round started from the sign-off command's
extraction of R019 (``signoff run --only parasitics``) and the 13.333 ns
SDC of ``constraints/eco/``.

Repair
------

Setup repair sized cells only (section 12 of the specification). Timing at
ss in func with the sign-off parasitics::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.230 |      -30.9 |     -149.5 |    124 | u_egress.port_trigger$_DFF_PN0_/D
    final |       0 |     140 |        0 |      0 |     0 |    +0.0% |   -0.423 |       -0.4 |       -4.2 |     17 | u_evq.bus_evaluate$_DFF_PN0_/RESET_B
    [INFO RSZ-0033] No hold violations found.

The change count of ``scripts/eco_count.tcl`` on the round's database before
detailed routing (``build/eco/groute_1.odb``) against R019::

    Base build/flow/final.odb, 55639 logic cells without taps, fill, decap, diodes or macros
                  added  resized    moved  removed  changed  percent   frozen
    round 1           0      120        0        0      120     0.22        0
    eco_count: PASS, 120 cells (0.22%) changed in all, within 3.0%

=====================================  ==============  ==============
Figure at 13.333 ns, ss, func          R019            R021 round 1
=====================================  ==============  ==============
WNS                                    −2.230 ns       −0.423 ns
TNS                                    −149.5 ns       −4.2 ns
Failing endpoints                      124             17
Hold                                   +0.041 ns       +0.041 ns
Cells changed                          none            120 (0.22%)
=====================================  ==============  ==============

What is left is the recovery check of the core reset at the evaluation
queue's bus flops (``u_evq.bus_evaluate``), whose reset net crosses from the
synchronizer in the west end through ten buffers. Sizing cannot shorten it.

Not finished
------------

The round's detailed route runs the whole die again, with the base flow's
two capped rounds because the base route overflowed. At four threads it had
not finished when this record was written, so the round wrote no routed
database or GDS, and its equivalence and sign-off runs (``equiv``, ``rtl``,
``frozen``) were not run. Rounds 2 and 3 were not run.
