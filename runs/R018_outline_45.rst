.. ============================================================================
.. R018_outline_45.rst  Column patterns on the 45% outline
.. ============================================================================

R018 Column Patterns on the 45% Outline
=======================================

R018 is the first placement of the trigger patterns beside the table columns
(RTL of commit 06cb42c, with pattern 5 in column 2), on the outline that the
specification asks for: 45% utilization and an aspect ratio of 1.62. The
stream units filled the west end, the evaluation queue and the hash a region
in the center channel at the west end's mouth, and the merge unit the east
end. The flow ran from synthesis to the trial global route at eight threads.

Outline
-------

The floorplan report gave the figures below.

==========================  ==================
Figure                      R018
==========================  ==================
Core                        2,550.94 × 1,574.88 um
Aspect ratio                1.620
West end, east end          120.06 um, 137.54 um
Channels                    52.66 um
Center channel              156.70 um
Planned utilization         0.448
Synthesized cell area       360,646 um²
==========================  ==================

Global route
------------

After detailed placement setup was +0.285 ns and hold +0.277 ns. The trial
global route could not fit the nets::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            166916        187870          112.55%            11 /  2 / 69617
    met2            191173        212624          111.22%             2 / 10 / 59858
    met3            195348        143909           73.67%             8 /  1 / 28373
    met4            130568         89114           68.25%             2 /  5 / 10512
    Total           684005        633517           92.62%            23 / 18 / 168360

The nets ask for 92.6% of the routing resources of the whole core, so no
placement inside this outline can route them. On R016's outline the same
function took 592,000 units of 1,085,000 (58%). The free area at 45% is
1.13 mm², and the ten macros, which take 72% of the core, are obstructed on
every signal layer. The density map by region shows the spread that the
change was meant to give (cell area over free area):

==============  ========  ===============================================
Region          Density   Largest units
==============  ========  ===============================================
West end        0.42      Elastic buffer 45,000 um², header terms 15,000
Channels 1, 2   0.49      Column logic, patterns 0 and 5, egress
Channels 3, 4   0.34      Column logic
Center 0 to 4   0.55      Queue and hash (center 0 and 1), patterns
                to 0.61
East end        0.35      Merge 66,000 um²
==============  ========  ===============================================

Most crossing nets at the middle columns were the columns' own logic,
spread across the center channel under their macros (464 of column 2's
own nets cross its center line), rather than buses between columns.

Decision
--------

The outline cannot hold the wiring of this netlist at 45%. The flow sizes
the outline at 0.30 utilization (setting ``outline_utilization``), keeps
the floorplan check at the target of 0.45, and lists the miss. Each end is
sized at a density of 0.40 and the four channels take the rest of the
width, so that the columns and their patterns spread over channels and
center channel instead of the center channel alone. The edge gaps took
about 13,000 um² of cells each. Soft placement blockages over them stopped
the next run's global placement at once, since the placer counted them
against the stream region in the west end::

    [ERROR GPL-0301] Utilization 111.093 % exceeds 100%.

so the gaps are left open.
