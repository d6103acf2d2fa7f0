.. ============================================================================
.. R014_area_mapping.rst  Area mapping and a taller center channel
.. ============================================================================

R014 Area Mapping and a Taller Center Channel
=============================================

R013 left the comparator array's region overflowing and about 2,500 nets
crossing macros. R014 is three placements of a new netlist, each from
synthesis to the trial global route at eight threads, and two trial routes
on them with one setting changed.

Netlist
-------

The comparator array is wide and shallow: 576 masked compares of 96 bits
feed six AND trees, and its registers have most of the cycle to spare.
Synthesis now maps it with ABC's area mapper (``amap``) and the rest with
the delay script as before. Mapped alone, the array came to 10,803 cells
against 16,123 with the delay script (area 93,188 against 106,981 um²).

==========================  ===================  ===================  ===================
Figure                      a: array by area     b: a, plus merge,    c: b without
                                                 header, buffer;      regions (6 thr.)
                                                 taller channel
==========================  ===================  ===================  ===================
Synthesized cells           45,494               41,188               41,188
Center channel              142.42 um            190.70 um            190.70 um
Region density              0.40                 0.36                 none
Core                        2,779.10 x 1,558.56  2,798.42 x 1,607.52  2,798.42 x 1,607.52
Aspect ratio                1.78                 1.74                 1.74
Cells with taps, detailed   70,420               68,644               67,842
Utilization, detailed       0.330                0.294                0.287
Setup WNS, detailed         +0.494 ns            -0.113 ns            +0.558 ns
Hold WNS, detailed          +0.316 ns            +0.287 ns            +0.275 ns
Trial global route          148,329              95,920               122,803
met1 / met2 usage           97% / 96%            79% / 83%            75% / 67%
Nets past columns, center   146 to 385           186 to 447           not counted
==========================  ===================  ===================  ===================

In b, the worst setup path ran from a trigger pattern's group register
across the die into the merge unit's counters, through 24 levels of the
area-mapped merge logic::

    u_trigger.pattern_group[20]$_DFFE_PP_/CLK -> u_merge.counter[87]$_DFFE_PN0P_/D
    -0.113   slack (VIOLATED)

so the merge unit went back to delay mapping afterwards.

Routes across the macros
------------------------

In b, 1,317 nets still crossed a macro, 26,149 grid cells in all. Most were
buffer chains that design repair had laid on the straight line between the
comparator array and the merge unit, and that legalization had then put
into the inner channels at the height of the north row: 247 nets ran from
buffer to buffer between channels 1 and 4 at heights of 1,150 to 1,190 um.
A trial that moved every such buffer into the center channel at the same x
(676 buffers) made it worse, 113,220, since the chains then detoured through
the channels and column 0's center band carried 464 nets.

The router splits a net into two-pin segments along its Steiner tree and
reroutes a congested segment only near its two ends, so a segment between
two pins at the height of a macro row, in different channels, stays across
the macro between them. The table's write data (``din0``) reach every
macro's data edge at mid-height, and the nets between the comparator array
and the merge unit run at the north row's height, so both are such
segments. A trial that gave every group of these loads a buffer of its own
in the center channel at their channel (1,091 buffers) lowered the
horizontal overflow over the macros from 16,530 to 12,179, but the vertical
overflow there rose from 9,619 to 13,791 and met2 reached 104%: 154,866 in
all.

The global router's capacity derating on met1 and met2 (0.45 and 0.35) was
lowered to 0.3 and 0.25 on placement a, and the overflow fell only from
148,329 to 119,851.

Wider gaps
----------

With the merge unit back on delay mapping, two more placements widened the
north and south gaps from 20 to 60 um, so that the nets of the north row
had a west-to-east path beside the comparator array:

=============================  ===================  ===================
Figure                         d: gaps 60 um,       e: gaps 60 um,
                               channel 190.70 um    channel 142.42 um
                                                    (6 threads)
=============================  ===================  ===================
Aspect ratio                   1.66                 1.71
Utilization, detailed          0.263                0.280
Setup WNS, detailed            +0.568 ns            +0.590 ns
Trial global route             123,225              146,879
met1 / met2 usage              78% / 84%            86% / 91%
=============================  ===================  ===================

The gaps carried more nets (113 and 124 past column 0), but the overflow
over the macros stayed (29,847 grid cells in d), so the segments across the
macros do not come from a lack of room in the gaps.

Decision
--------

Area mapping stays for the comparator array, header terms and elastic
buffer, and the merge unit is mapped for delay. The gaps stay at 20 um and
the center channel at 200 um as planned: b with the merge unit on delay
mapping is the committed flow of run R015.
