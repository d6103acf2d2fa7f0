.. ============================================================================
.. R012_wide_west_end.rst  Ends sized at a lower density
.. ============================================================================

R012 Ends Sized at a Lower Density
==================================

R011 showed that a unit pushed out of the west end is stretched along the
center channel. R012 repeated R009 from the floorplan on, on the same
netlist and at the committed eight threads, with the ends sized for their
units at a density of 0.45 instead of 0.55 (``end_density``), so that the
west end grew from 291.18 to 355.58 um and the east end from 93.84 to
114.08 um.

=============================  ==============  ==============
Figure                         R009 (0.55)     R012 (0.45)
=============================  ==============  ==============
Core                           2,667.72 um     2,752.36 um wide
Aspect ratio                   1.77            1.83
Utilization, detailed          0.389           0.346
Setup WNS, global placement    -0.247 ns       +0.092 ns
Setup WNS, detailed            +0.374 ns       +0.432 ns
Hold WNS, detailed             +0.494 ns       +0.189 ns
Trial global route overflow    171,008         97,503
Usage                          90.2%           73.1%
met1 / met2 usage              121% / 103%     90% / 86%
Nets past columns 0 to 4       267 to 349      261 to 361
=============================  ==============  ==============

The wider ends halved the overflow and brought every layer under 100% on
the whole, but the nets that cross the columns in the center channel did
not fall (261 to 361 against 146 met3 tracks), and the outline left the
aspect ratio of about 1.7 and the 45% utilization further behind.

Decision: room in the ends relieves local congestion, not the channel. The
channel needs fewer crossing nets, which means holding each large unit
where its inputs are, with regions of moderate density once the ends have
room for them (R011), or the comparator array split beside the columns.
The committed flow keeps a density of 0.55.
