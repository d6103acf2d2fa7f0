.. ============================================================================
.. R002_placement.rst  Global placement with the flow's own constraints
.. ============================================================================

R002 Global Placement with the Flow's Constraints
=================================================

With the flow's constraints of R001 and the RTL of commit b74b795, synthesis
gave about 45,700 cells and global placement met setup at the slow corner::

    cells with taps                 66385
    cell area um2                  499884
    utilization                     0.552
    worst slack max 1.424
    tns max 0.000

The utilization of 0.552 is over the 45% target because the outline was then
sized from the synthesized area alone. The floorplan stage now adds the scan
twins' area and a growth allowance of 23% for repair buffers and resizing
before it derives the outline, which widened the core from 2,502.86 to
2,640.86 um.

The RTL changed after this run (commit 4df9c21), so its slack is not the
design's present figure. Not checked in this run: hold, congestion and the
floorplan check.
