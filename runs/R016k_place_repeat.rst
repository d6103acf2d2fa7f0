.. ============================================================================
.. R016k_place_repeat.rst  Repeatability of the stages up to global placement
.. ============================================================================

R016k Repeatability up to Global Placement
==========================================

CI's clean build of commit 0ed543e left 1,620 cells centred on a macro after
global placement, against 1,599 in R016, with the same placement scripts and
eight threads. Release runs and ECO rounds must rebuild the base database
exactly, so each stage up to global placement was run again on R016's own
input and compared with R016's output.

Global placement
----------------

``flow/global_place.tcl`` ran twice at three threads on a copy of R016's
``4_scan.odb`` (runs A and B). R016's own run used eight threads.
``scripts/compare_placement.tcl`` compared the three databases::

    instances compared                73018
    moved                                 0
    turned                                0
    PLACEMENT SAME

Both comparisons (B against A, A against R016) gave this, and each database
has 1,599 cells centred on a macro. The three logs are equal line for line
apart from the thread count, including every HPWL figure of the Nesterov
iterations. The placer, the timing-driven reweighting and the repair inside
it therefore repeat, and the result does not depend on the thread count. The
comparison was seen to fail on databases that differ (run A against R016's
detailed placement: 49,613 moved, 33,884 turned, ``PLACEMENT DIFFERS``).

Stages before it
----------------

The floorplan, power grid and scan stages of commit 0ed543e ran at three
threads on R016's netlist. Each database equals R016's byte for byte
(SHA-256 ``e2af5284`` for ``2_floorplan.odb``, ``9d8490ca`` for
``3_pdn.odb`` and ``f18cdc47`` for ``4_scan.odb``).

Synthesis did not repeat. Five runs of ``flow/synth.tcl`` on the same RTL,
two of them with ``YOSYS_MAX_THREADS=1`` and one in another folder, gave five
different netlists, none of them R016's. The four that were counted have
43,779 cells each, and the logs are equal apart from the path of the
constraint file. RTLIL written after each step showed where they part:

=================================  ====================  ====================
Checkpoint                         Files                 Lines sorted
=================================  ====================  ====================
After reading and elaboration      equal                 equal
After generic synthesis            equal                 equal
After splitnets, register names    differ                equal
and dfflibmap
After both ABC passes              differ                equal
After ``rename -enumerate``        differ                differ
=================================  ====================  ====================

The objects are the same up to the enumeration but stand in a different
order, and the enumeration numbers them in that order, so every cell and net
named ``_N_`` changes. The placer then reads a netlist with other names in
another order, and its result moves.

Fix
---

``flow/synth.tcl`` now runs Yosys's ``sort`` after the registers are renamed
(before mapping, since ABC sees the cells in that order) and again before
the enumeration. Four runs, in three folders, gave the same netlist (SHA-256
``2872aaf7``), now of 43,739 cells, because ABC maps the sorted order.

=============================  ==================  ==================
Figure                         Before              After
=============================  ==================  ==================
Synthesis runs compared        6                   4
Different netlists             6                   1
Floorplan to scan              repeat              repeat
Global placement, 3 and 8      repeat              repeat
threads
Two clean builds               differ (CI, R016)   same placement
=============================  ==================  ==================

Not checked
-----------

The new netlist ran once through global placement with the new power grid,
at three threads::

    cells with taps                 72951
    utilization                     0.266
    worst slack max 0.742
    worst slack min 0.277

It left 1,628 cells centred on a macro. A second clean build of the same
commit in another folder, from synthesis on, gave the same netlist and the
same placement::

    instances compared                72961
    moved                                 0
    turned                                0
    PLACEMENT SAME

CI's own clean build has not run it. The netlist differs from R016's, so R016's databases are not
rebuilt by the present flow. Equivalence of the sorted netlist to the RTL was
not run.
