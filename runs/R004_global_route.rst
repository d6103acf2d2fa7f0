.. ============================================================================
.. R004_global_route.rst  Stitching, clock trees and global route trial
.. ============================================================================

R004 Stitching, Clock Trees and Global Route
============================================

A copy of the R003 placement was legalized (without the setup repair of the
detailed placement stage), its eight chains stitched, its clock trees built,
and its nets routed globally with congestion allowed, to see whether the
floorplan can route (design review finding R8).

Stitching put 627 flops in each of chains 0 and 1 (word clock) and 1,090 in
each of chains 2 to 7 (core clock). Each synchronizer's first stage is
followed in its chain by its own second stage. The scan shift simulation
passed on the stitched netlist and failed, as it should, with the middle flop
of chain 4 broken.

The 20 SRAM clock pins were taken off the tree and put on the leaf net of
their own capture flops, since the tree builder clocked them about 1 ns after
those flops. After repair at both corners, setup WNS was +0.012 ns and hold
WNS +0.061 ns with placement parasitics, short of the 0.55 ns setup margin
that review finding R10 asks for.

Global route overflowed everywhere::

    usage 188.1%   overflow 732,921   met1 254.6%  met2 219.1%  met3 147.9%  met4 116.3%

The center channel carried 337, 407, 554, 570 and 428 nets past columns 0
to 4 against 134 met3 tracks, and the edge gaps 42 to 80 nets against 30
tracks. The plan had counted on about 120 long signals. Most crossing nets
are unnamed logic nets: the placer spreads every unit along the channels
(the trigger pattern banks lie between x = 735 and 2,619 um), so local logic
crosses the die instead of only the planned buses.

Decision: detailed routing was not started. The floorplan needs the units
held in their regions (fences or region constraints for the west end, the
columns, the trigger array and the east end), and the RTL's crossing buses
reduced to the plan's count (the table write data can ride on the column
bus) before global route is tried again. Antenna repair, detailed routing,
DRC, routed timing and sign-off were not run.
