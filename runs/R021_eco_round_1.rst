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

Route
-----

The round's incremental global route still overflows in 14,359 grid cells,
as the base does, so the detailed route ran the base flow's two capped
rounds over the whole die, in 14 minutes at four threads::

    [INFO DRT-0199]   Number of violations = 101204.
    [INFO DRT-0199]   Number of violations = 99522.
    round 1: 20708 router markers, 927 antenna nets

R019 had left 98,541 violations and 930 antenna nets. Antenna repair does
not run on an overflowing route. The round wrote its database, DEF,
netlists and GDS (``build/eco/round_1.*``).

Equivalence
-----------

``signoff run signoff/psf_eco.toml -D round=1 --only equiv,rtl`` passed
equiv (6 of 6) and stopped with an error in rtl, since the ECO's design file
still listed ``rtl/psf_trigger.v``::

    ERROR rtl          0 of 1 items passed, 24 s
            error run: the design's files: there is no file rtl/psf_trigger.v

The design file now lists the RTL of the column patterns, as ``design.json``
does. The full sign-off run of the round's database followed
(``signoff run signoff/psf_eco.toml -D round=1 -j 6``, 46 minutes)::

    SIGNOFF FAIL psf_eco (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, goals, record; not applicable: rebuilt, levels, faults

No row for ``psf_eco`` stood in ``signoff/pending`` at the time, so every
miss counted as a failure. The misses are now listed. frozen (4 of 4),
equiv, rtl, gatesim (24 of 24, latency 12 in all 48 runs), crossings, sdc,
constrained, ir and power pass. The figures at 13.333 ns on the round's own
routed database:

=====================================  ==================  ==================
Figure                                 R019 at 13.333 ns   R021 round 1
=====================================  ==================  ==================
Setup at ss, func                      −2.230 ns, 124      −0.454 ns, 44
                                       endpoints           endpoints
Recovery at ss, shift and capture      −1.261 ns, 38       −0.298 ns, 16
                                       (at 40 ns)          (at 40 ns)
Hold, worst corner                     +0.041 ns           +0.041 ns
Router violations                      98,541              99,522
Antenna nets                           930                 927
LVS shorts                             1,452               1,441
DRC m1.2 spacing                       16,768              16,790
Power                                  150.61 mW at        154.34 mW at
                                       13.888 ns           13.333 ns
=====================================  ==================  ==================

The worst setup path now runs from the hit flop of pattern 0 in column 0
(``u_table.u_column_0.g_pattern[0].g_held.hit``) to ``u_egress.port_keep``
across the die, the path of review finding T10. The R019 setup figure at
13.333 ns is the round's own report before its repair, with R019's
extraction.

Not run
-------

Rounds 2 and 3 were not run, since the base is not closed and the round's
route carries the base's markers.
