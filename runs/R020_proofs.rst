.. ============================================================================
.. R020_proofs.rst  Formal proofs of the queue assertions and a mutant
.. ============================================================================

R020 Formal Proofs of the Queue Assertions
==========================================

The evaluation queue's bound and the result queue's two checks are
immediate assertions in the RTL that only the testbench exercised. R020 adds
``make proofs``, which runs SymbiYosys on three harnesses in ``formal/``,
and the equivalence proof of the mutant that survives the bench at
``rtl/psf_repack.v:168``. The proofs were first run against the RTL of
commit 43b5b9d. After the trigger patterns moved into the table columns
(commits 06cb42c and 6605c6e), they were run again against the RTL of
commit 9e3e70a, and the figures below are those of that run. No flow stage
was run, so R020 has no row in the table of runs.

Harnesses
---------

Each harness instantiates the real units from the read register onwards,
by named ports. The inputs at the elastic buffer's read register are free,
and ``psf_read_port.sv`` limits them to what that register can give. These
are the only assumptions.

=====================================  ==============================================================
Assumption                             Source in ``psf_ebuf``
=====================================  ==============================================================
Reset in the first cycle               Power-up; the core reset may also assert again at any cycle
No valid word during the core reset    ``read_valid`` is cleared asynchronously with the core domain
Start, end, mark low without valid     They are loaded together with ``read_valid``
Start exactly when no packet is open   Whole packets are read out (the buffer's framing assertion)
A mark ends a packet and is empty      Marks clear data, K flags and header valid, and set the end
Header valid only on an end word       Only the end word carries the header-match vector
=====================================  ==============================================================

The header masks and the trigger groups of ``psf_merge`` sit behind clock
gates that the model cannot clock. They fall out of the cone of every
assertion and are removed before the proof, which the script checks. The
mutant harness feeds the header terms to both copies as free inputs for that
reason. The egress harness ties every answer input of ``psf_egress`` low and
leaves the table and pattern hits of ``psf_merge`` free, since they set keep
and trigger but never the time of a result.

The harnesses were adapted to the RTL of 9e3e70a, and no assumption or
assertion was loosened. ``psf_egress`` lost the trigger answer inputs, since
the column answer chain now arrives on the table answer, and ``psf_merge``
lost its pattern group input, since it holds the enables and groups itself.
The egress harness of 43b5b9d does not elaborate on the new RTL for those
three ports. The column window gained a valid bit and the column's command
outputs, and its record holds both type bits, so the mutant harness now
compares all seven outputs of each window copy, and its cover names a
configuration head by both type bits. The assertion that the table and
trigger never answer in one word left the RTL with the trigger answer, and
so left the egress harness too.

Results
-------

The table below lists the assertions that each harness was written for,
with the tool's result on the RTL of 9e3e70a. The queue's and the
repacker's assertions are in the other two harnesses as well and pass there
too. Times are wall-clock on this machine with one thread each, in the run
of ``make proofs``.

=========================  ========================================================  =======  ==================  ======  ========
Harness                    Property                                                  Engine   Depth               Result  Time
=========================  ========================================================  =======  ==================  ======  ========
``psf_evq.sby``            Evaluation queue overflow (``psf_evq.v:270``)             abc pdr  unbounded           PASS    37 s
``psf_evq.sby``            Configuration slot passed (``psf_evq.v:271``)             abc pdr  unbounded           PASS    (joint)
``psf_evq.sby``            Two configuration words in one slot (``psf_evq.v:272``)   abc pdr  unbounded           PASS    (joint)
``psf_evq.sby``            Last dense word missed stage 9 (``psf_evq.v:273``)        abc pdr  unbounded           PASS    (joint)
``psf_evq.sby``            Repack stream order (``psf_repack.v:129`` and ``:130``)   abc pdr  unbounded           PASS    (joint)
``psf_egress.sby``         End word found no result (``psf_egress.v:119``)           smtbmc   24 cycles, bounded  PASS    10.3 min
``psf_egress.sby``         Result queue overflow (``psf_egress.v:120``)              smtbmc   24 cycles, bounded  PASS    (joint)
``psf_egress.sby``         Command and evaluation in one slot (``psf_merge.v:110``)  smtbmc   24 cycles, bounded  PASS    (joint)
``psf_repack_mutant.sby``  Queue, command, bus and column window outputs equal       abc pdr  unbounded           PASS    16.7 min
=========================  ========================================================  =======  ==================  ======  ========

The summary lines of the three proofs were::

    SBY 19:05:48 [build/formal/psf_evq_prove] summary: engine_0 (abc pdr) returned PASS
    SBY 19:16:08 [build/formal/psf_egress_bmc] summary: engine_0 (smtbmc yices) returned pass
    SBY 19:32:52 [build/formal/psf_repack_mutant_prove] summary: engine_0 (abc pdr) returned PASS

The table below compares the two runs of ``make proofs``. The RTL in front
of the evaluation queue did not change, so its proof differs in time only.

=======================================  ==============  ==============
Figure                                   RTL 43b5b9d     RTL 9e3e70a
=======================================  ==============  ==============
Evaluation queue proof (PDR)             57 s            37 s
Result queue proof (BMC, 24 cycles)      13.7 min        10.3 min
Assertions in the egress harness         4               3
Mutant proof (PDR)                       24.0 min        16.7 min
Window output bits compared per copy     171             222
``make proofs``                          38 min 44 s     27 min 42 s
=======================================  ==============  ==============

The egress proof is bounded. A trace of 24 cycles holds the reset, a
packet's path of 12 cycles to the egress register and about ten more cycles
of traffic behind it. On the RTL of 43b5b9d a separate run of the same task
reached 25 cycles before it was stopped. PDR on that harness counted eight
of its ten outputs as proved (the queue and repack assertions among them)
and was stopped after 45 minutes on the last two, and a second PDR run with
the six proved queue and repack assertions turned into assumptions did not
finish in 30 minutes either. Neither was repeated on 9e3e70a. The result
queue needs an invariant that counts the packets in the 11-stage delay line
against the results still in flight, which has not been written.
K-induction with ``smtbmc`` did not close on the evaluation queue at a depth
of 12 without such invariants, so PDR (IC3) serves as the unbounded engine.

Every harness also has a cover task, which shows that the assumptions leave
the behaviour of interest reachable: a late last dense word, a packet's
result, a command and a full evaluation queue (steps 5 to 12), a pushed,
popped and direct result and two queued results (steps 8 to 14), and a
configuration word whose last bit differs between the two copies in both
the queue and a column window (steps 4 and 6). Every cover was reached
again on 9e3e70a at the same steps.

Mutant at ``psf_repack.v:168``
------------------------------

Sign-off's mutant run (``--only mutants``) reported the survivor as::

    note: survivor 6 (all): rtl/psf_repack.v:168: bit 0 of a constant inverted
    in 'end else if (config_word) begin', in the logic of u_repack.dense_last

The mutant sets ``dense_last`` on every configuration dense word. The miter
holds two copies of ``psf_repack``, ``psf_evq`` and ``psf_window`` on the same
inputs, one of them with the mutated repacker that make writes from the RTL,
and compares every output of the queue except ``bus_last`` and every output
of the column window, which is the only consumer of ``bus_last``. Both
copies start from zeros and then reset, as sign-off's own mutant proof does.
The outputs never differ. A configuration entry always follows a last dense
word or another configuration entry, so the chain of entries in the head's
packet never reaches one, and the evaluation rule already counts a
configuration entry as closing the packet. The window of 9e3e70a loads its
bytes and present bits in every cycle rather than only on an evaluation, so
the compare now covers every cycle of the window register, and the mutant
is still equivalent. No test can kill it.

Checks on a bad input
---------------------

Each proof was run once on a scratch copy of the RTL of 9e3e70a and the
harnesses with one fault, none of which was committed. The second fault of
the mutant harness is in the harness itself and gives the mutant's window
copy a different evaluate strobe, so that only the window compare can fail.

==========================  ====================================================  ===============================================
Harness                     Fault                                                 Result
==========================  ====================================================  ===============================================
``psf_evq.sby``             Queue depth 5 instead of 6                            FAIL, ``psf_evq.v:270`` at step 8 (1 s)
``psf_egress.sby``          Egress word taken from stage 11 instead of 12         FAIL, ``psf_egress.v:119`` at step 13 (2 s)
``psf_repack_mutant.sby``   Mutant ``dense_last <= end_data`` (loses the spill)   FAIL, queue output compare at step 5 (18 s)
``psf_repack_mutant.sby``   Mutant window copy evaluates only without a push      FAIL, window output compare at step 9 (65 s)
Makefile mutant generator   Source line with one space less                       ``test`` fails, no mutant file written
==========================  ====================================================  ===============================================

Not checked
-----------

The elastic buffer's write side and the crossing are not in any harness,
since the read register's framing stands in for them. The column's own
logic (``psf_column``, ``psf_pattern``, ``psf_table``) is not in any harness
either, so the assertion that a table command and a lookup never share a
slot (``psf_table.v:269``) is checked by the testbench only. ``make proofs``
took 27 min 42 s on 9e3e70a, most of it the mutant proof and the bounded
egress run, and is not part of ``make ci``.

Rerun on the RTL of 3bc608f
---------------------------

The merge unit now takes its command from column 4's decode at stage 11,
and the evaluation queue's window register holds only the hash keys. On that
RTL every harness stopped at elaboration, since ``psf_evq`` lost
``window_present`` and its window narrowed to 48 bits, and ``psf_merge``
replaced its command inputs by the column's decode. The queue and mutant
harnesses drop the present bits, so the miter compares 156 queue output bits
per copy instead of 279. The egress harness leaves the decode free, as it
leaves the table and pattern hits, because it never sets the time of a
result. The check that a command and an evaluation never share a slot moved
into ``psf_evq`` and is now proved in all three harnesses. The run was made
at commit 77c3aa6, whose RTL is that of 3bc608f.

The result queue is now proved without a bound. The egress harness asserts
that the data end words in the delay line equal the results in flight,
evaluated (result queue, ``final_10`` to ``final_12``, ``eval_last``) or not
(last entries of the queue, the dense register and a late last word in the
carry), and that the queue's deadline credit equals the evaluated results
minus the end words past stage 8. Four further assertions state that the
queue fills from the head, that every configuration entry has one slot, that
carried bytes belong to an open data packet, and that a cycle with carried
bytes leaves at most five entries. With these, k-induction closes at depth 14, so
``make proofs`` runs the egress proof's prove task in place of its bmc task.
PDR on a first version of the invariant (17 assertions without the queue and
carry facts) proved 12 of its 26 outputs, not the two of ``psf_egress``,
and was stopped at 45 minutes. The bmc task stays in the file::

    SBY  0:36:51 [build/formal/psf_egress_prove] summary: successful proof by k-induction.

The table below lists the proofs of this run. Times are wall-clock with one
thread each. The bmc task and the PDR attempt ran apart from ``make proofs``,
which took 5 min 11 s.

=========================  ============  =========================  ==========  ========
Proof                      Engine        Depth                      Result      Time
=========================  ============  =========================  ==========  ========
``psf_evq.sby`` prove      abc pdr       unbounded                  PASS        22 s
``psf_egress.sby`` prove   smtbmc yices  unbounded, k-induction 14  PASS        31 s
``psf_egress.sby`` bmc     smtbmc yices  24 cycles, bounded         PASS        3.9 min
``psf_repack_mutant.sby``  abc pdr       unbounded                  PASS        4.3 min
``psf_egress.sby`` PDR     abc pdr       unbounded                  undecided   45 min
=========================  ============  =========================  ==========  ========

Every cover was reached again at the steps given above. Each new assertion
failed once, in the base case of the prove task, on a scratch copy of the
harness with one wrong term, as the table below shows.

==========================================  ==================================================  ===============
Assertion                                   Wrong term                                          Result
==========================================  ==================================================  ===============
End words equal the results in flight       End words counted from stage 3                      FAIL at step 2
Credit equals the early evaluated results   End words past the deadline counted from stage 10   FAIL at step 9
Queue filled from the head                  Queue filled from the tail                          FAIL at step 3
One slot for every configuration entry      Slot line bit 5 left out                            FAIL at step 3
Carried bytes within an open data packet    Late word in the carry not excepted                 FAIL at step 3
At most five entries with carried bytes     At most four entries                                FAIL at step 7
==========================================  ==================================================  ===============

On a scratch copy of the RTL the prove task also failed when ``psf_egress``
took its output word from stage 11 (the end word count at step 12) and when
its result queue counted as full at two entries (``psf_egress.v:120`` at
step 10).
