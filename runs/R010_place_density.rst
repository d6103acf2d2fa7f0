.. ============================================================================
.. R010_place_density.rst  Denser placement target on the R009 floorplan
.. ============================================================================

R010 Denser Placement Target
============================

In run R009 the evaluation queue and the hash were stretched along the
center channel, and 205 of the 320 nets that crossed column 2 there were the
hash's own. Since the west end was sized for its units at a density of
0.55 and the placer's target was 0.60, the ends had little room to spare,
and the question was whether a target of 0.70 would keep those units in the
west end. R010 repeated global placement, detailed placement and the trial
global route of R009 on the same scan netlist with only the target density
changed.

=============================  ============  ============
Figure                         R009 (0.60)   R010 (0.70)
=============================  ============  ============
Setup WNS, global placement    -0.247 ns     -0.374 ns
Setup WNS, detailed placement  +0.374 ns     +0.627 ns
Hold WNS, detailed placement   +0.494 ns     +0.276 ns
Cell area with taps            456,444 um²   451,711 um²
Trial global route overflow    171,008       205,091
Usage                          90.2%         96.1%
Nets past columns 0 to 4       267 to 349    237 to 443
=============================  ============  ============

The denser target made routing worse: the channel past columns 0 and 1
carried 432 and 443 nets, against 267 and 261. The trial route runs ten
rounds of congestion repair, as in R009.

Decision: the target density stays at 0.60. Holding the hash and the
evaluation queue in the west end needs another means than the density
target.
