.. ============================================================================
.. R008_unit_regions.rst  Units kept through mapping, placement regions tried
.. ============================================================================

R008 Units Kept Through Mapping, Placement Regions Tried
========================================================

The global route of the previous placement could not be traced to units,
since flat synthesis named every gate ``_NNNN_``. Synthesis now keeps each
unit's boundary until mapping and flattens afterwards, so that every cell
is named after its unit instance (``u_trigger._16368_``). Keeping the
boundaries also stops Yosys from merging equal registers of different
units, such as the five columns' queue copies, into one flop that would
drive the whole die. TRIGGER_PATTERNS was 6 from this run on.

=========================  ===============  ===============
Figure                     R007 (flat, 8)   R008 (units, 6)
=========================  ===============  ===============
Synthesized cells          45,658           50,671
Cell area without SRAMs    about 345,000    349,162 um²
Trigger array              not known        17,978 cells, 100,291 um²
Merge and rules            not known        8,260 cells, 53,057 um²
Each column                not known        1,406 to 1,965 cells
=========================  ===============  ===============

The first placement of the new netlist, with the end units in placement
regions, showed where the long nets came from: the comparator array alone
filled the whole center channel and the middle inner channels, so its
window bytes ran from the west end to the east end.

Four attempts to hold units by placement regions failed:

- Regions over the ends and over each column with its channels stopped at
  once, since the placer takes a region as its bounding box, ignores the
  macros inside it, and keeps every other cell out of it::

      [ERROR GPL-0301] Utilization 208.966 % exceeds 100%.

- Regions over the two ends only (west: buffer, header, repack, queue,
  hash, table control and the comparator array; east: merge and egress),
  timing-driven, ran to the iteration limit with the overflow stuck::

      [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000.
      4930 |   0.1135 |  7.43e+06     (overflow, wirelength)

  and, with the comparator array in the west region, diverged at about
  iteration 1,400 (wirelength 2.9e6 to 2.4e7, overflow back up to 0.54).

- The same without timing-driven placement diverged the same way (overflow
  0.53, wirelength 3.0e7 at iteration 5,000).

- Timing-driven again, with a 25 um strip beside the outer columns left out
  of each end region (the outer macros' read data pins face the ends) and a
  target density of 0.70, diverged at the same point (wirelength 2.9e6 at
  iteration 1,370, 2.3e7 by iteration 2,400).

Decision: placement regions are left out of the flow (``unit_regions 0``).
The ends are instead sized from the area of the units that each holds, at a
density of 0.55, so that the west end has room for the comparator array
beside the evaluation queue: 291 um west and 94 um east, with the center
channel at 100 um. The outline then comes to a utilization of 0.432 and an
aspect ratio of 1.77. No timing or routing figure of the region runs is
kept, since none of them converged.
