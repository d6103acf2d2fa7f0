.. ============================================================================
.. design_review.rst  Review findings on the plan and their coverage
.. ============================================================================

==========================================
Zapala-PSF Payload Pattern-Search Filter
==========================================

Design Review Record
====================

1. Scope
--------

The plan was reviewed twice before design work, each time by reviewers who
had only the statement of work and the plan. They worked concrete cases
through it and reported only faults that they could show. Table 1 holds the
first round (R1 to R10), table 2 the second (S1 to S5). Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. A row stays open until that test or run has passed on the
design as built, and section 4 records the state of each.

2. First round
--------------

Table 1 lists the findings of the first round.

.. list-table:: Table 1. First-round findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A configuration packet with a three-cycle hole after a data word. The
       word waited for a lookahead of four words, so its answer was not ready
       when the word reached the output register.
     - high
     - Configuration words need no window and are evaluated in a fixed slot
       (specification 4.3).
     - Bench run ``test=config``: a word every other cycle and a three-cycle
       hole, each answer checked in place.
   * - R2
     - A TLP followed at once by a two-word DLLP. The header vector was
       sampled on the core clock when the TLP's end word left the buffer, by
       which time it belonged to the DLLP.
     - high
     - The vector is sampled on ``word_clk`` with the end word and stored
       with it (interface 4.3).
     - Bench run ``test=backlog``: back-to-back one- and two-word packets
       with different vectors under a backlog.
   * - R3
     - A core reset alone cleared the read pointer while the write pointer
       stayed at 9, so nine stale words were read. A word reset alone made
       the Gray write pointer jump by three bits.
     - high
     - Both pointers are cleared through a flush handshake, each only while
       the other domain ignores it (specification 3.3).
     - Bench runs ``test=word_reset`` and ``test=core_reset``: each reset in
       mid-packet, and a start word in the first cycle after release.
   * - R4
     - A lost end word stalled evaluation for good, and an overflow could
       store an end with no start.
     - high
     - Open-packet bit, a truncation mark in place of a start inside an open
       packet, whole-packet drop when a start cannot be stored (interface 4.2).
     - Bench run ``test=overflow``: a missing end word, and an overflow whose
       next start meets a full buffer.
   * - R5
     - A packet of K characters only, or a truncation mark, gave no dense
       word and no result, so later packets took their predecessors'
       results. A carried last word plus a full start word broke a bound of
       four cycles.
     - high
     - An empty last dense word for every packet, and a bound of stage 8 for
       the last dense word (specification 4.2, 4.3).
     - Bench run ``test=framing``: zero-payload packets between data packets
       and the carried case, with the queue's assertions in the RTL.
   * - R6
     - SATA start-of-frame data characters were searched as payload, and a
       configuration start word shifted every command by three bytes. The
       carry was one byte short.
     - medium
     - No byte of a primitive is payload, configuration words enter whole,
       the carry holds four bytes (interface 3, specification 4.2).
     - Bench run ``test=framing``: SATA and PCIe framing, patterns at the
       first and last payload bytes.
   * - R7
     - HOLD, CONT and twenty scrambled filler words inside a SATA frame were
       kept and searched.
     - medium
     - Data words after CONT are dropped up to the next primitive other than
       ALIGN (interface 4.1).
     - Bench run ``test=framing``: a pattern straddling HOLD, CONT and filler,
       and filler holding a pattern that must not match.
   * - R8
     - About 177 long signals had to cross a channel of about 150 usable
       tracks.
     - high
     - Header masks in the west end, answers in place, queue copies in the
       columns: about 120 long signals.
     - Global route of the placed design, crossing count and congestion per
       channel segment.
   * - R9
     - The word domain's 1,230 flops did not fit one chain of the planned
       length.
     - medium
     - Two word-domain chains and six core chains.
     - Scan check script and the shift simulation of every chain.
   * - R10
     - With a 3% base margin every endpoint would fail at 75 MHz, beyond what
       three ECO rounds may touch.
     - medium
     - The base flow repairs setup against about 0.55 ns.
     - Base sign-off slack at 72 MHz, and a report of the routed base at
       13.333 ns.

3. Second round
---------------

Table 2 lists the cases of the second round. Each held for the plan.

.. list-table:: Table 2. Second-round findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A configuration packet sent while a SATA link idles in CONT. K28.1 did
       not end the CONT state, so every command word was dropped as filler,
       the packet stayed open and the next frame was truncated.
     - high
     - A start word ends the CONT state, and start and end words are never
       dropped as filler (interface 4.1).
     - Bench run ``test=framing``: configuration during CONT filler, then a
       SATA frame.
   * - S2
     - One domain's reset cleared buffer pointers asynchronously under the
       other domain's running read or write logic.
     - high
     - Flush handshake with synchronous pointer clears (specification 3.3).
     - Bench runs ``test=word_reset`` and ``test=core_reset``, and the RTL's
       assertion that each pointer moves by one Gray bit per increment.
   * - S3
     - An asynchronous core reset during a table write could leave an enabled
       write with a mixed address and damage an unrelated entry.
     - high
     - SRAM input registers and the stage before them are reset
       synchronously, and their address and data paths have no reset
       (specification 3.2).
     - The SRAM driver check of ``make ci`` (no register in the fan-in of an
       SRAM input has an asynchronous reset) and bench run
       ``test=core_reset`` with table writes in flight.
   * - S4
     - Configuration answers were produced at a variable time but had to
       enter a fixed egress slot.
     - high
     - Every configuration word is evaluated in a fixed slot, so its answer
       has a fixed place in the delay line (specification 4.3, 4.4).
     - Bench run ``test=config``: a configuration packet directly behind a
       search packet and on an idle filter.
   * - S5
     - The keep and trigger of a configuration answer were undefined, so a
       downstream store could discard a readback.
     - medium
     - Configuration answers bypass the rules and carry keep 1, trigger 0,
       and error only when truncated (interface 6).
     - Bench run ``test=config``: every answer's result checked.

3a. Third round: trigger patterns beside the columns
----------------------------------------------------

The architecture change of specification sections 4.4, 4.6, 5.1 and 5.6 was
reviewed by one reviewer who had no part in it and had only the statement of
work and the changed specification. Table 3 lists the findings.

.. list-table:: Table 3. Third-round findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - At 486,579 um² of placed cells, 45% and an aspect ratio of 1.65 the
       core is about 2,549 by 1,545 um, with a center channel of about
       128 um. Section 5.2 still gave run R016's channel of 190.70 um, its
       465.06 um west end and column positions that end beyond the core.
     - high
     - Section 5.2 takes its figures from the floorplan report of the new
       outline.
     - Floorplan report and floorplan check of run R019.
   * - T2
     - The center channel and gaps hold 214 to 235 usable met3 tracks at an
       aspect ratio of 1.65, against 229 to 247 crossing signals.
     - high
     - The merge unit takes its command from column 4's own decode at stage
       11 instead of from the evaluation queue, which removes 18 signals
       from every boundary. The table entry rides the port 0 address lines.
       The aspect ratio is 1.62, which raises the center channel to about
       157 um.
     - Crossings by band and kind in the trial global route of run R019.
   * - T3
     - The crossing table missed the per-column table strobes, the nets that
       reach every column (clock, ``scan_en``, reset) and the table group and
       valid bits that leave column 3, so the worst boundary is 3|4.
     - medium
     - Section 5.6 lists every kind at each boundary.
     - Crossings by kind in run R019.
   * - T4
     - Placed areas without scan twins put both ends at a density of about
       0.58 in an outline at 45%.
     - medium
     - Each end is sized from its own units' area with scan twins, and the
       evaluation queue moves with the hash into the center channel, so the
       west end holds only the stream units.
     - Floorplan report and region densities of run R019.
   * - T5
     - The hash region in the center channel reaches past column 1, and
       column 0 then holds two patterns (about 39,000 um²) with no room but
       channel 1.
     - medium
     - Pattern 5 moves to column 2.
     - Region densities and trial global route of run R019.
   * - T6
     - Sections 7.3 and 11 still named the comparator array's clock gates
       and unit.
     - low
     - One gate per pattern in its column, and the TRIGGER word's registers
       in the merge unit.
     - Specification 7.3 and 11.
   * - T7
     - The pin spans of section 5.4 were run R016's, and the word clock's
       span ran under column 0 in the narrower west end.
     - low
     - Pins are placed by the floorplan script from the new outline, and
       section 5.4 gives the spans of the new run.
     - Floorplan check of run R019.
   * - T8
     - Section 4.6 gave about 3,000 cells a pattern, while run R016's array
       had 12,801 cells for six.
     - low
     - Section 4.7 gives the pattern's area from one synthesis.
     - Synthesis report of run R019.
   * - T9
     - Section 8 gave 7,794 flops replaced, while the chains held 7,721.
     - low
     - Section 8 takes both counts from the scan report of one run.
     - Scan check of run R019.
   * - T10
     - A hit leaves column 0 at stage 11 and crosses about 1.9 mm to the merge
       unit, whose rules feed the east output register in the same cycle.
       Run R016 missed a path of that shape by 2.272 ns.
     - medium
     - None in the RTL yet. The path is timed at every stage of the flow.
     - Setup after placement, clock tree and route of run R019.

4. State
--------

The table below gives the state of each row on the commit that the README names. A bench row is
closed when its run passes in ``signoff run --only design,bench``, where all
twelve runs pass.

=====  ======  ==========================================================================
Row    State   Evidence
=====  ======  ==========================================================================
R1     closed  ``test=config`` passes
R2     closed  ``test=backlog`` passes
R3     closed  ``test=word_reset`` and ``test=core_reset`` pass
R4     closed  ``test=overflow`` passes
R5     closed  ``test=framing`` passes, and ``make proofs`` proves the evaluation queue's
               bound for traces of every length (run R020)
R6     closed  ``test=framing`` passes
R7     closed  ``test=framing`` passes
R8     open    On the outline at 0.27 and 1.61, with chains stitched in nearest-flop
               order, column 2's two trigger patterns held apart, the merge unit in
               eight group slices and both ends at a density of 0.30, the route
               stage's global route overflows by 456 (runs R034 and R035; R029:
               1,439), none of it in the east end, mostly in the macro edges' cells
               of no capacity and in the center channel at columns 1 and 2. The
               route repair stage leaves 196 router markers, 103 of them at trigger
               pattern 5's north-east corner among the fanout buffers of column 2's
               window copy (run R035; R031: 431, 283 in the east end). Holding the
               window copy between the patterns overflowed by 8,028 (run R036)
R9     closed  Chains of 627 and 1,117 or 1,118 flops are stitched in the flow, the
               scan check traces all eight on the final database, and the shift
               simulation passes on the final netlist (run R026)
R10    closed  The clock tree step leaves +0.718 ns with placement parasitics, the
               extracted detailed route +0.214 ns before its repair, and sign-off
               measures +0.375 ns (run R035). At 13.333 ns 3 endpoints miss (WNS
               -0.163 ns), short of the 0.55 ns margin, and ECO round 1 closes them
               with five resized cells: setup +0.101 ns and hold +0.049 ns at
               75 MHz on the ECO database (run R035)
S1     closed  ``test=framing`` passes
S2     closed  ``test=word_reset`` and ``test=core_reset`` pass, with the buffer's
               pointer assertions
S3     closed  ``test=core_reset`` passes with table writes in flight, and the SRAM
               driver check finds 315 registers in the fan-in of the SRAM inputs,
               none with an asynchronous reset (it fails when pointed at the egress
               ports, whose registers have one)
S4     closed  ``test=config`` passes
S5     closed  ``test=config`` passes
T1     closed  Section 5.2 gives the macro positions, gaps and channels of run R024's
               floorplan report
T2     open    The merge unit takes its command from column 4's decode (commit
               c27341d). At 45% the nets asked for 92.6% of the routing resources
               (run R018), so the outline is sized at 0.27 and the center channel is
               308.34 um, with 453 met3 tracks at each column (run R024)
T3     closed  The trial global route reports the crossing nets of every column by
               band and by driving and loading unit (runs R018 and R019)
T4     closed  Each end is sized from its own units, the west end at a density of
               0.40 and the east end at 0.25, and the queue and hash sit in the
               lookup region (run R024: ends 0.29 and 0.19, lookup region 0.50
               before growth)
T5     closed  Pattern 5 is held in column 2 (``PATTERN_COLUMN``), and the bench
               passes
T6     closed  Sections 7.3 and 11 name the gates of ``psf_pattern`` and
               ``psf_merge``
T7     closed  Section 5.4 gives the pins of run R024, and ``core_clk`` stands 0.059
               of the width from the middle of the south edge, which the
               floorplan check passes
T8     closed  Section 4.7 gives the pattern's area from one synthesis (14,075 um²)
T9     closed  Section 8 takes its counts from run R024's scan report (7,959 flops)
T10    closed  Setup is met at ss in every mode at sign-off, worst +0.000 ns in
               func (run R031; R029: +0.197 ns, R028: +0.348 ns), on the hit path from
               column 1's trigger pattern through the merge unit's rules to
               ``u_egress.port_trigger``, so the hit paths are met with nothing to
               spare
=====  ======  ==========================================================================
