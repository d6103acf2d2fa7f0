.. ============================================================================
.. R005_trigger_decode.rst  Trigger pattern write decode registered a stage early
.. ============================================================================

R005 Trigger Pattern Write Decode Registered
============================================

R003's worst path ran from the stage-11 command address through the trigger
pattern bank and word decode to 1,536 pattern and care flops spread over the
die. The decode now runs at stage 10 and its selects are registered, so the
buffer tree to the banks has a whole cycle. Nothing changes at the ports: all
12 bench runs pass, mutants catch 29 of 30 and 20 of 20 in control logic, and
coverage stays at 100% of lines and branches. The flow is that of R003, run
from a clean copy by ``make ci-flow check-floorplan`` in 13 min 25 s, but
with its thread count lowered from eight to six for this trial. The placer's
result depends on the thread count, so these figures are not what the
committed flow (eight threads) gives for the same RTL: run R006 is that.

Before and after, at global placement:

=========================  ============  ============
Figure                     R003          R005
=========================  ============  ============
Synthesized cells          45,447        45,848
Placed cells with taps     67,944        64,595
Cell area with taps        516,330 um²   481,996 um²
Utilization                0.464         0.432
Setup WNS at ss            -1.737 ns     -1.078 ns
Setup TNS at ss            -89.154 ns    -25.799 ns
Hold WNS                   +0.281 ns     +0.516 ns
Cells centred on an SRAM   6,628         0
=========================  ============  ============

The new worst path is a configuration readback: from the stage-11 command
address through the table's slice decode and the answer multiplexer to the
egress delay line::

    Startpoint: u_merge.command_address_11[0]$_DFF_P_
    Endpoint: u_egress.stage_12[16]$_DFF_P_
        52    0.479    0.830    0.939    3.002 ^ place7959/X (sky130_fd_sc_hd__buf_12)
        26    0.179    1.348    1.456    6.650 ^ place7956/X (sky130_fd_sc_hd__buf_2)
                                        -1.078   slack (VIOLATED)

The same cure applies there: decode the table and merge answer selects a
stage early. It is not done yet, so the miss stays in signoff/pending. The
floorplan check passed with no open item, and the SRAM driver check found
315 registers in the fan-in of the SRAM inputs, none with an asynchronous
reset. Global route was not run on this placement.
