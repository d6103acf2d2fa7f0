.. ============================================================================
.. R001_first_placement.rst  First synthesis and global placement
.. ============================================================================

R001 First Synthesis and Global Placement
=========================================

The first synthesis of the full RTL, with eight trigger patterns, gave 56,338
cells including the ten SRAMs and about 10,300 flops, and a cell area of
422,615 um² before scan. The plan had estimated about 6,000 flops and 34,000
placed cells. Timing-driven global placement and repair then held 80,254
instances with taps, after 5,952 repair buffers.

The worst setup paths did not start in the design::

    Startpoint: scan_en (input port clocked by word_clk)
    Endpoint: trigger[10][107]$_DFF_P_
                                        -6.836   slack (VIOLATED)
    Startpoint: test_mode (input port clocked by core_clk)
    Endpoint: egress_data[3]$_DFF_PN0_ (recovery check)
                                        -1.223   slack (VIOLATED)

The flow's constraints gave ``scan_en`` and ``test_mode`` the 10 ns scan
budget against the functional clock, so their fan-out to every scan flop and
the reset bypass was timed as a functional path. The flow's own constraints
(``psf_flow.sdc``) now start from the functional mode, let the test controls
switch so that repair still sees the shift paths and the reset bypass, and
leave ``scan_en`` itself untimed there, since sign-off holds it by case
analysis in every mode.

Not checked in this run: hold, congestion and the floorplan check.
