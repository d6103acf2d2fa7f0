.. ============================================================================
.. R030_queue_mutant.rst  Equivalence proof of the surviving queue mutant
.. ============================================================================

R030 Equivalence Proof of the Queue Mutant
==========================================

The sign-off draw of run R028 left a second surviving mutant::

    rtl/psf_evq.v:172: u_evq.eval_end stuck at 1 as the condition of
    'if (eval_end) begin', in the logic of u_evq.eval_header_any

Only ``eval_header_any`` loads on every cycle in the mutant, while
``eval_error`` and ``eval_header_all`` keep their load at ``eval_end``. R030
adds its equivalence proof to ``make proofs``. No flow stage was run, so
R030 has no row in the table of runs.

Readers of the register
-----------------------

``eval_header_any`` has one reader, the merge unit (``rtl/psf.v``). There it
is delayed to ``header_any_12`` without reset or enable and enters the rules
only through ``header_term``, and ``result_keep`` and ``result_trigger`` are
gated by ``final_12``. ``final_10`` is ``eval_valid & eval_last``, and
``eval_last`` loads from ``eval_end`` at the same edge as the register, so
the rules read the header term only in the cycle after ``eval_end``, when
both copies hold the head's value. Keep and trigger also count into the
kept and triggered counters, which are read back on the answer path, and go
on to the egress unit.

Harness
-------

``formal/psf_evq_equiv.sv`` runs the queue and the mutant copy, each with a
merge unit of its own (six trigger patterns), from shared inputs: the dense
stream, both resets, the table and pattern hits and the command decode are
all free. It asserts that the six merge outputs (result valid, keep,
trigger and error, answer valid and data) and every queue output other than
``eval_header_any`` are equal. The dense stream need not be legal here, so
the queue's own assertions, which hold only for a legal stream, are removed
in this harness; they stay proved behind the real repacker in
``psf_evq.sby``. The merge unit's masks and groups sit behind clock gates,
which ``formal/sky130_clock_gate_latch.v`` models as a latch and an AND,
and ``formalff -declockgate`` turns into enables on ``core_clk``. Both copies
start from the same all-zero state, as in the repack proof.

``make proofs`` writes the mutant copy with sed and compares its diff
against the expected lines, and stops on any other difference (tried on two
altered copies of the RTL).

Result
------

``make proofs`` on commit 1c6593c (12 min 1 s in all)::

    [psf_evq_cover]            DONE (PASS, rc=0)                           1 s
    [psf_evq_prove]            engine_0 (abc pdr) returned PASS           40 s
    [psf_egress_cover]         DONE (PASS, rc=0)                           2 s
    [psf_egress_prove]         pass for basecase / pass for induction     53 s
    [psf_repack_mutant_cover]  DONE (PASS, rc=0)                           2 s
    [psf_repack_mutant_prove]  engine_0 (abc pdr) returned PASS          589 s
    [psf_evq_mutant_cover]     DONE (PASS, rc=0)                           9 s
    [psf_evq_mutant_prove]     engine_0 (abc pdr) returned PASS           37 s

The four covers of the new harness are reached: the two copies'
``eval_header_any`` differ, their ``header_any_12`` differ, a packet is kept
by a rule on the header-any term alone, and one rule's mask is written
without another's. Plain ``abc pdr`` had not closed the merge output
assertion after about five minutes and was stopped; ``abc scorr`` ahead of
PDR first merges the flops that the two copies hold alike, and PDR then
closed it.

The harness fails on a copy that is not equivalent: with
``eval_header_any`` loaded one cycle late, at ``eval_last``, the prove task
fails the merge output assertion at step 11 (rule 7 keeps on group 1 and
header-any bit 7, two one-word packets with header-any 0x00, and the late
copy hands the 0x80 of an idle cycle to the second packet), DONE (FAIL,
rc=2) after 40 s.

Record R028 described this survivor as all three registers loading on every
cycle. That wider change fails the harness at step 2, since
``eval_error`` and ``eval_header_all`` are compared at the queue's ports;
with those two compared only through the merge unit it passed (24 s). That
run is not part of ``make proofs``.
