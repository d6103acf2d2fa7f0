.. ============================================================================
.. R044_route_clean.rst  Route clean stage on the base of run R043
.. ============================================================================

R044 Route Clean Stage
======================

R044 is ``make signoff`` of commit b3000e2 in the main checkout, on the
build folder of run R043. Commit b3000e2 adds the route clean stage
(``flow/route_clean.tcl``) between the route repair stage and finish, and
changes no input of the stages before it, so the run started at the new
stage on R043's repaired database (``9_repair.odb``) and went on through
finish, GDS, the full sign-off run, the project's scripts, the three
75 MHz ECO rounds with their sign-off, and the hand-off views. The RTL,
bench and constraints are those of R043 (record R043).

Cause
-----

R043's route repair stage left 71 router markers in the center channel,
among column 2's pattern cells. Sign-off counted 69 routing violations
with 12 shorts between nets, 37 DRC markers and 8 LVS shorts there. The ECO rounds
of R043 called the router again on the kept wires for their few changed
nets, and the router's rounds also cleared those markers: the round 3
database passed routing, drc and lvs. A trial on R043's repaired database
at eight threads, with one more ``detailed_route`` call and no wire taken
up, took the 71 markers to none in 13 minutes, with the 1,018 antenna nets
unchanged.

Stage
-----

The stage calls the router on the kept wires and guides only when the
route repair stage's report has markers, for six rounds, and changes no
cell. In R044 it repeated the trial::

    router markers before            71
    router markers                    0
    antenna nets                   1018

Base sign-off
-------------

``signoff run signoff/psf.toml`` on commit b3000e2, with ``--record``, and
with the pending rows ``psf:routing``, ``psf:drc`` and ``psf:lvs`` taken
out::

    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    OPEN  antenna      0 of 1 items passed
    OPEN  electrical   13 of 28 items passed
    OPEN  constrained  25 of 26 items passed
    SIGNOFF OPEN psf (not signed off): 25 passed; open: antenna, electrical, constrained, goals

=================================  ===============  ===============
Figure                             R043             R044
=================================  ===============  ===============
Setup, func, ss                    +0.342 ns        +0.342 ns
Setup, func, tt                    +1.755 ns        +1.755 ns
Setup, func, ff                    +2.171 ns        +2.171 ns
Setup, shift and capture, ss       +3.912 ns        +3.912 ns
Hold, ff                           +0.062 ns        +0.062 ns
Router violations (sign-off)       69               0
Shorts (routing check)             12               0
DRC markers                        37               0
LVS shorts                         8                0
Antenna nets                       1,018            1,018
Slew pins over at ss               36               36
Capacitance pins over at ss        3                3
IR drop, typical                   0.88%            0.88%
Power, typical                     148.5 mW         148.5 mW
=================================  ===============  ===============

The rerouted wires moved setup at ss by less than 1 ps (+0.342361 to
+0.342194 ns). Project scripts on the final database, as on R043:
four-state reset check PASS, scan shift PASS on all eight chains,
floorplan check 0 of 86 failed with the utilization open (0.286), scan
enable check PASS (8,054 of 8,054 SCE pins), clock report FAIL (skew
0.324 ns against 0.30, three SRAM clock pins up to 9 ps outside their
windows). At 13.333 ns on the sign-off parasitics, 2 of 17,601 endpoints
are negative, WNS -0.196 ns, TNS -0.372 ns.

ECO rounds
----------

The rounds ran on the new base as on R043's, with the same changes::

    round 1: worst slack max -0.213 before; +0.104 after repair (3 cells resized)
    round 1: wires of 39 nets taken up, 0 router markers, 1018 antenna nets
    round 1 sign-off: -0.037 ns at ss, 1 endpoint (column 2's pattern 2 hit to u_egress.port_keep)
    round 2: worst slack max -0.037 before; +0.111 after repair (1 cell resized)
    round 2: wires of 15 nets taken up, 0 router markers, 1017 antenna nets
    round 2 sign-off: +0.125 ns at ss
    round 3: 0 hold endpoints mended with sky130_fd_sc_hd__dlygate4sd3_1, no cell changed
    eco_count: PASS, 4 cells (0.01%) changed in all, within 3.0%

Each round was proved equivalent (``equiv`` and ``rtl`` pass for rounds 1
to 3). ``signoff run signoff/psf_eco.toml`` on the round 3 database, with
``--record``::

    SIGNOFF OPEN psf_eco (not signed off): 26 passed; open: antenna, electrical, constrained, goals

At 13.333 ns: setup +0.125 ns at ss, +1.619 ns at tt and +2.090 ns at ff in
func, +3.913 ns in shift and capture; hold +0.062 ns at ff and +0.146 ns at
tt; frozen passes (0 cells added, 4 resized, 3 moved); routing, drc and lvs
pass; IR drop 0.90% and 152.2 mW at the typical corner; 1,017 antenna nets;
the base's 36 slew and 3 capacitance pins. ``make views`` wrote the base
and the round 3 views and read them back (``VIEWS PASS`` for both).

``make signoff`` ended with an error, from the clock report's FAIL above,
which fails the target; every other step passed or stood open on its
pending row.
