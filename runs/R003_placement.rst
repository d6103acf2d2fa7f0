.. ============================================================================
.. R003_placement.rst  Global placement of the committed flow
.. ============================================================================

R003 Global Placement of the Committed Flow
===========================================

This is the flow of commit 710cbdd, run from a clean copy by ``make ci-flow
check-floorplan`` in 11 min 20 s on eight threads, followed by ``signoff run
--early`` on its database.

=========================  ==================================
Figure                     Value
=========================  ==================================
Synthesized cells          45,447 including the ten SRAMs
Scan flops                 7,794
Core                       2,640.86 x 1,498.72 um, 1.76 to 1
Placed cells with taps     67,944
Cell area with taps        516,330 um²
Utilization                0.464
Setup WNS, TNS at ss       -1.737 ns, -89.154 ns
Hold WNS                   +0.281 ns
=========================  ==================================

The flow's checks passed: every endpoint is timed in some mode, no
constraint matches nothing, the ten macros are legal and every supply pin is
on its net. ``signoff run --early`` passed placement, constrained,
exceptions and sdc (SIGNOFF PARTIAL, 1 min 45 s).

The worst setup path runs from the stage-11 command address through the
write decode of the trigger pattern registers to 1,536 pattern and care
flops::

    Startpoint: u_merge.command_address_11[0]$_DFF_P_
    Endpoint: u_trigger.g_pattern[6].pattern[43]$_DFFE_PP_
        63    0.518    0.786    0.620    5.200 ^ wire15416/X (sky130_fd_sc_hd__buf_16)
        46    0.254    1.091    1.191    8.527 ^ place9530/X (sky130_fd_sc_hd__buf_4)
                                        -1.737   slack (VIOLATED)

The decode is combinational from the command register and the pattern banks
are spread from x = 735 to 2,619 um, so the buffer tree crosses the die in
the same cycle. The fix is in the RTL and the floorplan together: register
the decoded bank and word selects a stage earlier, and keep the trigger array
in one region. Neither is done yet, so this miss stands in signoff/pending.

The floorplan check failed one item, which stands in signoff/pending::

    FAIL  cells centred on a macro                                   6628

Global placement with the placer's default step limit left 6,628 cells on the
SRAMs, which legalization must then move up to about 176 um (R004). The
chains are not stitched in this database and were not traced.
