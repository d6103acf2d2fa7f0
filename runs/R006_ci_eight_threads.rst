.. ============================================================================
.. R006_ci_eight_threads.rst  CI run of commit 2eb619b on eight threads
.. ============================================================================

R006 CI Run of the R005 RTL on Eight Threads
============================================

``.ci/run`` on a clean clone of commit 2eb619b, which holds the R005 RTL and
the committed flow at eight threads, passed the function checks (bench,
mutants 2 of 2 items) and the four-state check, then failed in the floorplan
check::

    FAIL  cells centred on a macro                                   5641
          not in signoff/pending as floorplan/cells_centred_on_a_macro
    check_floorplan: 1 of 70 items failed, 0 open, utilization 0.452, aspect 1.763

Global placement on eight threads gave different figures from the six-thread
trial of R005:

=========================  ============  ============
Figure                     R005 (6)      R006 (8)
=========================  ============  ============
Placed cells with taps     64,595        67,089
Cell area with taps        481,996 um²   503,692 um²
Utilization                0.432         0.452
Setup WNS at ss            -1.078 ns     -1.363 ns
Setup TNS at ss            -25.799 ns    -67.427 ns
Hold WNS                   +0.516 ns     +0.285 ns
Cells centred on an SRAM   0             5,641
=========================  ============  ============

The pending row for cells on the SRAMs had been removed on the strength of
the six-thread trial. It is listed again, and figures in the documents now
come only from runs at the committed thread count. The run took 14 min 56 s.
