.. ============================================================================
.. R011_queue_hash_region.rst  Evaluation queue and hash held in one region
.. ============================================================================

R011 Evaluation Queue and Hash Held in One Region
=================================================

R009 traced most of the nets crossing the center channel to the hash and
the evaluation queue, stretched along the channel. R011 repeated R009's
global placement, detailed placement and trial global route on the same
scan netlist, with those two units (7,284 cells) in one placement region of
200 by 700 um at the east side of the west end, around the center channel.
It ran at six threads, since a detailed route held eight, so its placement
is not the one that the committed eight threads give.

Unlike the regions of R008, which held most of each end's units and stood
above the placer's target density, this region stood at 45% of its area,
and the placement converged::

    2166 |   0.0999 |  3.579978e+06      (overflow, wirelength)

=============================  ==============  ==============
Figure                         R009            R011
=============================  ==============  ==============
Setup WNS, global placement    -0.247 ns       -0.496 ns
Setup WNS, detailed placement  +0.374 ns       +0.397 ns
Hold WNS, detailed placement   +0.494 ns       +0.566 ns
Cell area with taps            456,444 um²     458,380 um²
Trial global route overflow    171,008         249,936
Usage                          90.2%           103.4%
Nets past columns 0 to 4       267 to 349      197 to 433
=============================  ==============  ==============

The queue and the hash stayed in the west end, but the comparator array,
which they displaced, spread along the center channel instead: every one of
the 433 nets that crossed column 1 there connects cells of ``u_trigger``, and
221 of them no other cell. Whichever
large unit does not fit in the west end is stretched along the channel, and
its own nets cross the columns.

Decision: the west end must hold all of its units with room to spare, or
the comparator array must be split so that its parts sit beside the columns
whose window copies they can share, as the plan's inner channels foresee.
Either change is for the next floorplan; regions of moderate density are a
usable means to hold a unit once it has room.
