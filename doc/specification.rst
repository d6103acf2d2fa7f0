.. ============================================================================
.. specification.rst  Design specification and implementation plan
.. ============================================================================

==========================================
Zapala-PSF Payload Pattern-Search Filter
==========================================

Design Specification
====================

1. Design
---------

The filter is one level, ``psf``, built flat in sky130hd. Its behaviour at the
ports and registers is given in the interface specification. This document
gives the structure that implements it: the units, the pipeline, the clocks and
resets, the floorplan, the power grid and the test structures.

2. Units
--------

Each unit is one module in its own file. The units and their owners in the
pipeline are listed below.

======================  ==========  ================================================================
Module                  Domain      Function
======================  ==========  ================================================================
``psf``                 both        Top level, wiring only
``psf_reset_sync``      one         Two-stage reset synchronizer with test bypass
``psf_sync``            one         Two-stage data synchronizer
``psf_clock_gate``      one         Clock gate (``sky130_fd_sc_hd__sdlclkp_1``)
``psf_sram``            core        SRAM wrapper (``sky130_sram_2kbyte_1rw1r_32x512_8``)
``psf_ebuf``            both        Elastic buffer: fill drop, storage, crossing, flush handshake
``psf_repack``          core        Payload byte compaction into dense words
``psf_evq``             core        Evaluation queue, window register, command assembly
``psf_window``          core        Queue copy, window bytes and commands for a column
``psf_queue``           core        Entries and valid bits of the queue and of each copy
``psf_header``          core        Rules' header terms and header masks
``psf_hash``            core        Hash matrix and four H3 hash trees
``psf_table``           core        Five table columns, table commands
``psf_column``          core        Two macros of one slice, capture flops, slice compares,
                                    its trigger patterns, configuration decode, answer chain
``psf_pattern``         core        One trigger pattern at four offsets
``psf_merge``           core        Pattern enables and groups, rules, rules' group terms,
                                    counters, results
``psf_merge_slice``     core        Eight groups: group vector bits, every rule's mask bits, partial
                                    group terms
``psf_egress``          core        Egress delay line, answers, result queue, output registers
======================  ==========  ================================================================

3. Clocks and resets
--------------------

3.1 Clocks
~~~~~~~~~~

=============  ===========  ===========  ========================================
Clock          Func         Shift        Drives
=============  ===========  ===========  ========================================
``core_clk``   13.888 ns    40 ns        Everything but the buffer's write side
``word_clk``   13.333 ns    40 ns        Buffer write side only
=============  ===========  ===========  ========================================

3.2 Resets
~~~~~~~~~~

``psf_reset_sync`` gives each domain a reset that is asserted asynchronously
and released after two edges of its clock (``word_reset_n``,
``core_reset_n``). With ``test_mode`` 1 its output is the pin. A second copy in
each domain, ``word_sync_reset_n`` and ``core_sync_reset_n``, is the first one
delayed by one flop with no asynchronous clear, so it asserts and releases on a
clock edge.

The synchronous copy resets every register that decides a store into storage
without a reset, or a step that two elements without a reset must take alike.
These are both sides of the elastic buffer (the entries' clock gates, the write
pointer, the read pointer and the read register), the configuration decode
ahead of the header masks, trigger patterns, trigger groups and group masks,
and the SRAM input registers with the stage before them. No register with an
asynchronous clear reaches such a decision except through a register of the
same clock. A reset that arrives at a storing edge can then only complete or
cancel the store, never write an entry without stepping the pointer, or write
part of a register or a table word at a mixed address. The read register still
loads a word at the first core edge after ``core_rst_n`` falls. That word was
in the buffer, whose contents the reset discards, so the header mask write,
which acts on the read register directly, is also qualified with
``core_sync_reset_n``. The other control registers keep the asynchronous
reset. A structural check on the placed netlist
(``scripts/check_store_decisions.tcl``, run in CI for each reset pin) holds
the block to this rule.

3.3 Flush handshake
~~~~~~~~~~~~~~~~~~~

The buffer pointers have no reset. Each domain has a request flop that is set
by its own synchronous reset and a response flop, and the other domain sees
both through ``psf_sync``. The synchronizer stages have no reset, because they
follow their source within two edges and their readers stay in reset for at
least three.

========  ==============================================================================
Step      Action
========  ==============================================================================
1         A domain in reset holds its request at 1 and stops using the other pointer.
2         The other domain sees the request, stops reading or writing, inserts a truncation
          mark if the core side has an open packet, clears its own pointer and sets its
          response one cycle later.
3         The requester sees the response, clears its own pointer, and once out of reset
          drops its request one cycle later.
4         The responder sees the request fall, drops its response and resumes.
5         The requester sees the response fall and resumes.
========  ==============================================================================

Each pointer is cleared only while the other domain ignores it, and a response
or a request changes one cycle after the pointer, so the synchronized pointer
is settled when the synchronized handshake bit arrives. At power-up both
domains request and both sequences run.

4. Core pipeline
----------------

4.1 Stages
~~~~~~~~~~

The stages are counted from the read register. A word is in the read register
during cycle 1 and on the egress ports during cycle 13.

=====  ======================  =============================================================
Stage  Unit                    Work
=====  ======================  =============================================================
1      ``psf_ebuf``,           Read register, header terms, command decode and the
       ``psf_header``          ``HEADER_MASK`` write
2      ``psf_repack``          Dense word register, configuration flag, header terms
3-8    ``psf_evq``             Evaluation queue; the window register is loaded at the end of
                               stage 8 at the latest for a packet's last dense word, and
                               exactly then for a configuration word
9      ``psf_hash``            Window register, hash, SRAM address and commands
10     ``psf_column``          SRAM read, data captured at the end of the stage
11     ``psf_column``          Slice compares and the west-to-east chain, trigger compares
                               against the column's window copy, answer chain, hits
                               registered at the end of the stage
12     ``psf_merge``           Pattern enables and groups, group vector, rules, result;
                               egress output register loaded
=====  ======================  =============================================================

The egress delay line carries every word from stage 1 to the output register
in 12 cycles. A data packet's result is produced at stage 12 of its last dense
word. It is pushed into the result queue, or taken directly by the output
register when the packet's end word is loaded in the same cycle.

4.2 Repack
~~~~~~~~~~

``psf_repack`` compacts each word's payload bytes, low byte first, and merges
them with the bytes carried from the packet's earlier words into dense words
of four bytes. It outputs at most one dense word per cycle. Each packet starts
a new dense word. When a packet's end word brings the carried and new bytes to
more than four, the last dense word follows one cycle later, and the next
packet's first word is held for that cycle, so the carry holds up to four
bytes. A packet with no payload gives one empty dense word, so that every
packet has exactly one last dense word. Configuration words enter whole as
dense words of four bytes with the configuration flag, the start marker
included, and are never held longer than data words.

4.3 Evaluation queue and window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The queue holds six dense words of data (32 bits), byte count (0 to 4), last
flag and configuration flag. Each cycle at most one entry is evaluated, the
head of the queue, in order. A data head is evaluated once the four dense
words after it in the same packet are in the queue, or its packet's last dense
word is. A configuration head is evaluated exactly when it has spent the fixed
number of cycles since the read register that puts it in the window register
at stage 9. Evaluating loads the window register with bytes 0 to 5 of the
window that the head and the four entries after it form, which are the hash
keys of the four offsets. Bytes that are not in the head's packet are loaded
as zero. The hash is the only reader of this register, and the full window of
19 bytes with their present bits is formed in the columns.

Because a packet's last dense word can be one cycle late and then has four
words ahead of it in the queue, the last dense word of a packet is loaded into
the window register at the end of stage 8 at the latest. A configuration word
follows the last dense word of the packet ahead of it, so its fixed slot is
never taken.

The queue's assertions (overflow, the configuration slot, two configuration
words in one slot, and the deadline of the last dense word) are proved
without a bound by ``make proofs``, with the real ``psf_header`` and
``psf_repack`` in front of the queue and the read register limited to whole
packets (run R020). The result queue's assertions in ``psf_egress`` (an end
word finds no result, queue overflow) are proved without a bound by
k-induction at a depth of 14, with an invariant that counts the delay line's
data end words against the results in flight (run R020, rerun on the RTL of
commit 3bc608f).

The queue's contents are copied to each table column by a registered bus (push
valid, dense word, byte count, last flag, the word type of two bits, and the
evaluate strobe). ``psf_window`` keeps the copy beside the column and gives the
column's window bytes at stage 11, to the slice compares and to the trigger
patterns that the column holds. Only 40 signals cross the die for this. The
copy follows the queue by two cycles, so a column evaluates the same head as
the queue did, and a configuration head gives the column its own copy of
each command at stage 10 (section 4.4).

The queue and each copy hold their entries in the same module, ``psf_queue``,
with a record of 55 bits in the queue (the dense word's fields and header
terms) and of 38 bits in a copy. The records have no reset, and only the valid
bits are cleared by ``core_reset_n``.

4.4 Configuration command path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration words pass through the queue like data words. ``psf_evq`` keeps
the last command word, and a data word in the window register forms the
command: valid, write, address (16 bits) and data (32 bits). This command
serves the hash and the table at stage 9. ``psf_header`` forms the same
command at stage 1 from the words in the read register, and each column forms
it at stage 10 from its queue copy in the same way and registers it into
stage 11. The merge unit takes its command from column 4's decode at stage 11
and registers it into stage 12. Each register is written at the stage where it
is used, and its answer enters the delay line at the stage given below.

=========  ========================================  =====================================
Stage      Registers                                 Answer written into the delay line
=========  ========================================  =====================================
1          HEADER_MASK                               Stage 1, zero for every other address
9          HASH_ROW                                  Stage 9
9, 10      TABLE (port 0 access at stage 9)          Stage 11, from the answer chain
11         PATTERN, CARE (in the pattern's column)   Stage 11, from the answer chain
11         TRIGGER (in the merge unit)               Stage 12
12         CONTROL, counters, GROUP_MASK, RULE       Stage 12
=========  ========================================  =====================================

The command word's answer (address echo and the unmapped flag) is written at
stage 1.

Pattern and care words, and every command of the merge unit, therefore ride
the column bus and need no lines of their own. The table's write strobes and
write data keep their own lines, and its entry rides the port 0 address lines,
which carry no lookup in the command's slot. The answer chain of section 4.5
replaces a 32-bit read bus from every column and the comparator array's own
answer bus.

4.5 Table
~~~~~~~~~

Column *k* holds slice *k* of both copies: copy A (``u_copy_a``) serves
offset 0 on port 0 and offset 1 on port 1, copy B (``u_copy_b``) serves offsets
2 and 3. The hash of each offset addresses its port at stage 9. A table
command uses port 0 of both copies of column *k* in the command's slot, which
has no lookup. Read data comes after the falling edge and is captured at the
next rising edge in flops beside the macro. Each column compares its three
pattern bytes at each offset (columns 0 and 1 also bits of byte 15) and ANDs
its result into the chain from the west, so one bit per offset leaves each
column, together with the group and valid bits from columns 3 and 4.

Readback also runs along the columns. Each column decodes its own copy of a
command at stage 10 and answers at stage 11 a table command for its slice
(a read with copy A's word captured in the command's slot, a write with the
written data) and the PATTERN and CARE words of the patterns it holds. The
answers are ORed into a chain from column 0 to column 4, whose output is the
only answer that the egress takes into stage 12 from the table. The table
write itself keeps the stage 9 command from ``psf_evq``, since it must reach
port 0 in the command's own slot, two cycles before the column's copy sees
the command.

4.6 Trigger patterns and merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each trigger pattern (``psf_pattern``) is held in a table column, pattern *t*
in column *t* mod 5 except pattern 5, which is held in column 2 (parameter
``PATTERN_COLUMN`` of ``psf_table``), since the lookup region takes column 0's
part of the center channel. A pattern compares its pattern and care mask
against the column's own window copy at the four offsets at stage 11, and the
column registers the match, qualified by the column's evaluation valid, as the
pattern's hit. Only the hit bits cross to the east end. ``psf_merge`` holds
every pattern's enable and group number, written at the end of stage 11 from
column 4's decode of the command and read with the hits at stage 12. It passes
the hits of enabled patterns only, decodes the group number of every hit, ORs
them into the packet's group vector, and on the last dense word evaluates the
rules' group terms with the header terms that came through the queue, pushes
the result and clears the vector. It also answers the TRIGGER words, at stage
12.

The 64 groups are held in eight slices of eight groups (``psf_merge_slice``).
A slice holds its groups' bits of the group vector and every rule's mask bits
for those groups, behind one clock gate a rule. It decodes every hit's group
number against its own eight groups, and gives each rule two partial terms,
any masked group of the slice set and every masked group of the slice set,
and the read rule's mask byte. The unit ORs the first or ANDs the second over
the eight slices by the rule's ALL bit. A slice takes only its own byte of the
data word, since group *g* is bit *g* mod 32 of the mask word in half *g* / 32.
Held as eight rule bands of 64 mask bits, every group bit, data bit and read
bit ran through all eight bands, and the unit's own nets overflowed the east
end's vertical tracks (runs R029 and R032).

The comparator array stood in the west end until run R016, where its window
fanout made three quarters of that end's routing overflow and its static
group numbers drove the slowest path of the block, from the west end to the
east end's output register (−2.272 ns at ss). Beside the columns, the array
shares the column's window copy, which the slice compares already need, and
its area is spread over the column channels.

``TRIGGER_PATTERNS`` is 6. The statement of work plans 8 and allows 6 to 10
after the first synthesis. At 8 patterns the first synthesis gave 45,658
cells (run R007), well over the estimate of about 34,000, so the smallest
allowed count is used. The count changes neither the throughput nor the
latency.

4.7 Planned size
~~~~~~~~~~~~~~~~

The planned size is 50,671 cells, the first synthesis at 6 patterns (run
R008). Cells are counted as the netlist's standard cells, without taps, fill
and decap, and without the ten macros. The statement of work's estimate of
about 34,000 cells assumed about 1,300 cells a pattern, and a pattern with
its compares at four offsets takes 2,354 cells (14,075 um², run R019). The
netlist of run R024 has 46,295 cells with the macros, and its detailed
placement holds 52,690 cells without taps (24,605 taps).

5. Floorplan
------------

5.1 Outline
~~~~~~~~~~~

The ten macros fill most of the core, so the outline is set by their two rows
and by the free area that the standard cells need. Utilization is the
standard-cell area, taps included, over the core area less the macro area.
The specification asks for 45%. At 45% and an aspect ratio of 1.62 the nets
asked for 92.6% of the routing resources of the whole core in the trial
global route and overflowed by 168,360 (run R018), because the macros are
obstructed on every signal layer and the free area of 1.13 mm² cannot hold
the wiring of this netlist. At 30% and 1.7 the center channel was 219 um
tall, and its met3 was full at three columns (run R022). The outline is
therefore sized at 27% utilization and an aspect ratio of 1.61, which gives
the center channel 308 um, and the miss of the utilization target is listed
as open. Both ends are sized at a density of 0.30: at 0.40 the placer packed
the west end's stream units at about 0.7 in a 134 um end, and the route
stage's global route overflowed there by 425 (run R033; 22 at 0.30, trial
R033b). The east end was sized at 0.25 until the merge unit was held in
group slices, so that the unit's region was 235 um wide rather than a strip
of 145 um (run R022). Synthesis keeps every unit's boundary until mapping
(section 11), so the floorplan stage sums each unit's cell area, scan twins
included, and sizes the outline from it by the rules below. The figures are
those of the floorplan report of run R034.

=====================  ==================================================  =====================
Quantity               Rule                                                Value (R034)
=====================  ==================================================  =====================
Synthesized cells      Synthesis area, macros excluded                     350,516 um²
Scan twins             Every flop replaced by its scan twin                +49,794 um²
Placed cell area       (synthesized + scan twins) × 1.23 for repair        492,382 um²
Taps                   One tap site in every 28 um of row                  31,311 um²
Free area              (placed area + taps) / 0.27                         1,939,604 um²
Core height            √((free + macro area) / 1.61), to rows of 2.72 um   1,724.48 um
Ends                   Each end's units × 1.23 / (density × core height)   175.72 um west,
                       + 2 um of halo, in sites, at 0.30                   202.40 um east
Column pitch           Width left by the ends and one macro, / 4, down     496.80 um
                       to whole routing cells of 6.9 um
Channels               Column pitch − 416.54                               80.26 um
Center channel         Core height − 2 × 683.10 − the edge gaps            308.34 um; 322.62
                                                                           um with the south
                                                                           row lowered (R040)
Core                   Ends + 4 pitches + one macro, by the core height    2,781.86 × 1,724.48 um
Aspect ratio           Core width / core height                            1.613
Planned utilization    (placed area + taps) / (core − macro area)          0.268
=====================  ==================================================  =====================

5.1.1 Region budget
^^^^^^^^^^^^^^^^^^^

Logic is spread along the data flow in proportion to the free area of each
region. The stream units stay at the west edge beside their pins, the
evaluation queue and the hash sit in the center channel at the west end's
mouth, where the column bus and the table addresses leave for the columns,
the merge unit fills the east end, and the table columns with their trigger
patterns and the egress delay line spread over the four column channels and
the center channel. The budget below gives each region's free area and its
planned cell area (units with scan twins × 1.23, without taps) from the
floorplan and placement reports of run R019.

=====================  =============  ============  ========================================  =======
Region                 Free area      Placed area   Units                                     Density
=====================  =============  ============  ========================================  =======
West end               209,336 um²    81,906 um²    Elastic buffer, header terms, repack,     0.39
                                                    reset synchronizers
Lookup region          99,468 um²     61,173 um²    Evaluation queue and hash                 0.62
East end               244,099 um²    96,252 um²    Merge and rules                           0.39
Channels and center    1,078,730 um²  253,477 um²   Five columns with six trigger patterns,   0.23
channel                                             egress delay line, repair buffers
North and south gaps   106,842 um²    none          Port 1 control routing, south pins        0
=====================  =============  ============  ========================================  =======

5.2 Macro rows and regions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros stand in two rows of five, each turned a quarter turn so that it is
416.54 um wide and 683.10 um tall. Copy A forms the north row and copy B the
south row, and column *k* from the west holds slice *k*. Column *k* starts at
175.72 + 496.80 *k* um from the core's west edge (run R034).

Global routing counts capacity in square cells of 6.9 um (15 met2 pitches),
and a cell that a macro edge cuts leaves little room for the pins along that
edge. The column edges and the rows' center-facing edges are therefore set
just past a cell boundary, aiming at one sixth of a cell. The column pitch is
a whole number of cells, and the west end is widened by up to one cell to
bring column 0 to that phase. The rows are moved from 20 um off the core
edges onto the met3 track grid (0.68 um pitch, offset 0.15 um), so that the
macros' met4 data pins lie on tracks. The north row then moves towards
the center by less than one cell, to the track position that brings its
center-facing edge nearest to that phase.

The south row's top edge, which carries port 0's address and control pins
(1.06 um deep), is placed by a different rule. The global router blocks the
vertical tracks of a whole row of routing cells once a macro reaches more
than about 0.7 um into it, and it puts each pin in the cell that holds the
pin's centre. With the edge 1.11 um into its cell (runs to R039), every net
with a pin in that row overflowed: 172 of run R039's 614. On R035's clock
tree database, edge depths of 0.81 and 0.91 um left 157 and 161 there, 0.66
um none, and 0.43 um moved 55 to the row below, where the pins' centres
then fall (trial R039a). The south row therefore goes down from 20 um off
the core edge, in steps of one met3 track, to the first position whose top
edge lies 0.58 to 0.70 um into a cell, and no lower than a south gap of 10
um. The macro is a whole 99 cells tall, so both its edges share that
depth. This leaves a south gap of 11.71 um, a north gap of 23.95 um and a
center channel of 322.62 um, 14.28 um more than before (run R040). The
north row's top edge, 5.85 um into its cell, overflows in the same way on
25 nets of port 1; the positions that fit lie 19 um lower and would narrow
the center channel, so it is left. The four
channels between the columns, 80.26 um wide, are numbered 1 to 4 from the
west. The orientation of each row is given below.

=====  ======  ===========  ==========================  ============  ============
Row    Copy    Orientation  Port 0 address and control  Port 0 data   Port 1 data
=====  ======  ===========  ==========================  ============  ============
North  A       R90          Center channel              East          West
South  B       MYR90        Center channel              East          West
=====  ======  ===========  ==========================  ============  ============

Port 1's control pins face the die edge, so the north and south gaps carry its
routing.

Global placement holds five groups of cells in placement regions, each a
single box, since the placer takes a region as its bounding box and keeps
every other cell out of it (run R008). A unit left free was stretched along
the center channel towards the columns and the merge unit, and its own nets
then crossed every column (runs R011 and R013).

===========  ==========================================  ==========================================
Region       Units                                       Box
===========  ==========================================  ==========================================
Stream       ``psf_ebuf``, ``psf_header``,               The west end, full height
             ``psf_repack``, reset synchronizers
Lookup       ``psf_evq``, ``psf_hash``                   The center channel from column 0's west
                                                         edge, long enough for both units at a
                                                         density of 0.50
Merge        ``psf_merge``                               The east end's width about the middle of
                                                         the core, as tall as the unit needs at a
                                                         density of 0.50
Pattern 2    Trigger pattern 2 of column 2               The west half of the center channel at
                                                         column 2 (density 0.24)
Pattern 5    Trigger pattern 5 of column 2               The east half of the center channel at
                                                         column 2 (density 0.24)
===========  ==========================================  ==========================================

The merge unit's region was first the east end's full height. The unit then
clustered round the egress pins in a strip 145 um wide, and its decode and
rule nets overflowed the strip's vertical tracks by 3,001 in the trial
global route. In a region of the center channel's height reaching over
column 4, its nets overflowed the center channel there by 489 instead. In
the wider east end the region stands clear of the columns, and the trial
global route overflowed by 967 in all (run R022).

The unit's vertical overflow in the route stage (717 of R029's 1,439) is its
own: the eight rules' mask bands lie across the region, so that every group
bit, configuration data bit and readback bit runs north-south through all
eight. Neither a wider east end (288 um, taken from the column channels)
nor a lower region density took the trial global route's east-end overflow
below the 251 of this floorplan (790, 426 and 476 in three trials, run
R032), and placement blockage stripes inside the region, meant to spread the
unit, break the global placer's area count of every other region (GPL-0301,
run R032). The unit is therefore held in eight slices of eight groups
(section 4.6), each with its groups' vector bits and every rule's mask bits
for them, so that only the hits, one data byte, the write and read selects
and each slice's partial terms run between slices. In the same region the
trial global route of the committed flow overflowed by 341 in all and by
none in the east end, against 462 and 231 with the rule bands (run R033).

Column 2 holds two trigger patterns, 2 and 5. Left free, both clustered at
the column's east side, towards the merge unit, and the route stage's global
route overflowed by 496 horizontally in the center channel there and by 246
in the channel east of the column (run R028). Held in the two halves of the
center channel at column 2, they took the trial global route from 959 to
490, and setup after detailed placement from +0.583 to +1.345 ns (R028b).
That placement has not been routed yet.

The other table columns, their patterns and the egress delay line are left free,
and follow their macro pins and their neighbours along the data flow. Design
repair builds fanout trees on the large nets before global placement, and
each of their buffers joins the region of the units that its tree reaches,
where those lie in one region. Left free, the placer pushed them out of the
crowded ends into the channels, and every net of such a tree then crossed a
macro (run R016). Trigger patterns 2 and 5 count as units of their own
here: left free, 75 of pattern 5's 119 fanout buffers (buf_12 of up to 34
loads, driven by column 2's window copy east of the column) stood in a wall
at x 1,550 to 1,600 um, on the region's east edge, where run R035's route
left 103 of its 196 markers. In the region they spread over x 1,350 to
1,550 um (runs R039 and R040), but the markers went with them: R040's route
stage left 1,148, 811 of them at x 1,300 to 1,500 um, against 924 with the
buffers free on the same floorplan (trial R040a, at six router threads).
After the route repair stage R040 kept 114 markers. The regions are
removed once global placement and design repair are done, so that
legalization and later repair move cells freely.

Every SRAM input but the two clocks gets a buf_2 of its own, placed just
outside the halo in front of its pin before detailed placement (570 in
all), so that the wire into the pin is a few um long. The flow's copy of
the macro's LEF gives each input a gate area of 0.06 um², and long met3 and
met4 wires that ran straight into the pins broke the antenna side area
rule at 200 of them on run R035's route, with ratios up to 22,268, where
one diode lifts the limit only to 2,775. The same wires, shared by the
pins of up to three columns, gave the 24 SRAM data pins over the slew
limit (3.356 ns at column 4's copy B ``din0[30]``). The buffers are held
through the detail placement stage's setup repair and then left to later
repair like any cell; held to the end, they stopped the repair on the
global route (RSZ-3006, run R039). On run R040 the SRAM data pins' slew
misses are gone (5 pins over at ss, four of them buffer inputs on the
data nets, against R035's 32),
but the long wires now run into the buffers' inputs, and 355 of those
break the antenna rule at up to 27 times the ratio of 400. A buf_8, whose
input has 4.7 times the gate area, would bring the same wires under the
2,775 to which one diode lifts the limit; run R041 tried it and was
stopped in its route repair stage (record R040).
The buffers that the placer's timing-driven pass kept belonged to no region
but stood inside one, and the placement diverged pushing them out. That pass
therefore only reweights nets, and design repair adds the buffers after
placement (run R013).

The long signals between the columns are budgeted in section 5.6.

5.3 Keep-outs
~~~~~~~~~~~~~

Each macro carries the keep-outs below.

===========================  ==================================  ===============================================
Keep-out                     Extent                              Purpose
===========================  ==================================  ===============================================
Placement halo               2 um round the macro                Rows are cut and taps kept out
Routing obstruction          met1 to met4, macro less 2 um       No signal crosses a macro, and the pins at its
                             at each edge                        edges stay reachable
===========================  ==================================  ===============================================

Tie cells and and2_0 cells also get one site of padding on each side at
every legalization: the npc layer of each stops within 0.27 um of a side
(``scripts/npc_edges.py`` on the kit's cell layouts), so that a neighbour's
npc can stand closer than the kit's npc.2 rule allows, as beside one and2_0
in runs R029 and R031.

The flow, and sign-off through its ``[[macro]]`` entry, read a run-time copy
of the macro's abstract (``flow/macro_views.tcl``, then
``flow/macro_abstract.py``). Along each long edge, where the data pins lie,
the kit's abstract obstructs a band that holds no metal in the kit's GDS: a
met3 strip 0.62 to 0.76 um inside the edge, and met4 from 0.62 to 1.66 um
inside it between the pins. There the only met4 track inside an east-facing
pin lies too near the met3 strip for a via, and the router's jogs at the
west-facing pins left met4 slivers that are the kit's m4.1 faults (record
R027). The copy drops the obstructions of both bands (7 met3 and 118 met4
rectangles) and obstructs instead the metal that the GDS draws there, the
met4 of each pin's column beyond its LEF pin shape (107 rectangles). The
script stops if the GDS draws any met3 in the met3 band or any other met4 in
the met4 band, so the copy stays true to the drawn layout, and the kit's DRC
on the merged GDS judges the result. On the pin access test the router's
markers at one macro fell from 112 and 116 (orientations R90 and MYR90) to
none (record R028).

5.4 Pins
~~~~~~~~

Pins follow the data flow. Streams enter on the west and leave on the east,
each interface as one group in bit order. On the east edge the egress stream
is placed below the middle of the edge and the result above it, and on the
west edge the ingress stream below the middle and the header match above
it, all within the center channel's height less 5 um at each end. Pins
beside a macro row sent the egress nets round the macro's corner (run
R022). Clocks, resets and scan pins are on the south edge, in six regions
from west to east. Each scan chain has its pins in the region of the flops
it holds (section 8). The spans below are those of the pins placed in run
R024, measured from the south-west corner of the die (2,778.18 by
1,727.20 um).

========================================================================  =====  =====  =====================
Pins                                                                      Side   Layer  Span (um)
========================================================================  =====  =====  =====================
``ingress_*``                                                             West   met3   757.86 to 861.22
``hdr_*``                                                                 West   met3   923.78 to 1,010.82
``egress_*``                                                              East   met3   717.06 to 820.42
``result_*``                                                              East   met3   863.94 to 869.38
``word_clk``, ``word_rst_n``, scan chains 0 and 1                         South  met2   3.45 to 134.09
Scan chain 2                                                              South  met2   557.29 to 630.89
``core_rst_n``, ``scan_en``, ``test_mode``, scan chain 3                  South  met2   1,054.09 to 1,127.69
``core_clk``, scan chain 4                                                South  met2   1,550.89 to 1,554.57
Scan chain 5                                                              South  met2   2,047.69 to 2,049.53
Scan chains 6 and 7                                                       South  met2   2,544.49 to 2,550.01
``VPWR``, ``VGND``                                                        West,  met5   Every met5 strap end
                                                                          east
========================================================================  =====  =====  =====================

Signal pins are at least four tracks apart. The middle of the south edge lies
under the macros of column 2, so ``core_clk`` is placed in the wider part of
channel 2 or 3 that lies inside the middle fifth of the south edge, where
the clock trunk starts (section 7.1). In run R024 that is channel 3, and the
pin stands 0.059 of the width from the middle.

5.5 Floorplan rules
~~~~~~~~~~~~~~~~~~~

The floorplan check (``make check-floorplan``) holds the placed block to the
rules below, and fails on any miss.

==========================  ===============================================================
Item                        Rule
==========================  ===============================================================
Utilization                 0.45 ± 0.03, cells and taps over core less macros
Aspect ratio                1.7 ± 0.1
Macros                      Ten, copy A north in R90, copy B south in MYR90, columns in
                            slice order from the west
Spacing                     At least 20 um from a row to its die edge, 49.5 um between
                            columns, 50 um at each end
Keep-outs                   A met1 to met4 obstruction on every macro, no row inside a halo,
                            no cell centred on a macro
Pins                        Every signal pin on its side (section 5.4) on met1 to met4,
                            ``core_clk`` within the middle fifth of the south edge, supply
                            pins only on met5 at the west and east edges
Layers                      Signal and clock routing end at met4, no signal wire above met4
Scan                        The rules of section 8
==========================  ===============================================================

5.6 Channel crossings
~~~~~~~~~~~~~~~~~~~~~

Signals use met1 to met4 and never cross a macro, so every signal from one
side of a macro column to the other passes through the center channel or an
edge gap. The kinds of net that must pass every column, and the reason for
each, are listed below for the boundary between columns 2 and 3. The merge
unit's command comes from column 4's own decode (section 4.4), beside the east
end, and crosses no boundary.

=============================  =======  ===============================================================
Kind                           Signals  Reason
=============================  =======  ===============================================================
Egress delay line              39       Every word leaves on the east edge (word, K flags, start,
                                        end, valid)
Column bus                     40       Each column rebuilds the window from it (section 4.3), and
                                        the pattern and care words ride it
Table addresses                37       Four offsets of 9 bits and the lookup valid, from the hash
Table command                  34       Write data and the write and read strobes of the command's
                                        stage-9 slot (section 4.4)
Evaluation terms               19       Last, error, valid and the rules' header terms, to the merge
                                        unit
Slice chain                    4        One match bit per offset
Answer chain                   33       Column answers, west to east (section 4.4)
Pattern hits                   up to 5  One bit for each pattern west of the boundary
Total                          211
=============================  =======  ===============================================================

The budget of a boundary is the met3 tracks that the center channel and the
two edge gaps hold at a pitch of 0.68 um, less the global router's 10%
adjustment on met3. The cells in the center channel take most of its met1.
The trial global route reports the crossing nets of each column by band and
by kind (``build/flow/reports/global_route.crossings.txt``), and each run
states them against the budget.

6. Power grid
-------------

6.1 Structure
~~~~~~~~~~~~~

The block has one supply pair. ``VPWR`` joins the cells' ``VPWR`` and ``VPB``
pins and the macros' ``vccd1``, and ``VGND`` joins ``VGND``, ``VNB`` and
``vssd1``. The layers of the grid are listed below.

=====  ===========  ==========  ============================  =====================================================
Layer  Direction    Width (um)  Pitch (um)                    Extent
=====  ===========  ==========  ============================  =====================================================
met1   East-west    0.48        2.72, every row               Cell rails
met4   North-south  1.6         By region (section 6.4)       One pair in each channel and across each column's
                                                              span, two pairs in the west end, one in the east end
met5   East-west    1.6         One on each line of ring      Eight straps across the die, on the macros' own
                                bars                          supply bars
met5   East-west    1.6         27.2 for each pair            Bands between the ring straps, 6.4 um clear of them
=====  ===========  ==========  ============================  =====================================================

The met4 straps of a pair stand 13.8 um apart (two routing cells), power to
the west, at the middle of the pair's share of its region. Each strap is
centred midway between two met4 tracks. A strap across a column's span stops
at the macros and serves the center channel and the north and south gaps. No
core strap crosses a macro. Turned a quarter turn, each macro has two met4
bars of each supply running east to west near its north and south edges.
Both orientations put these bars at the same heights, so the five macros of a
row share four lines of bars. A met5 strap is laid along each line and joins
the macros of the row to the channel straps. Regular straps keep four strap
widths from the ring straps, because pdngen silently drops a strap that
stands closer. The met4 straps connect down to the rails and up to met5, and
the macros' bars connect to met5.

6.2 Supply pins
~~~~~~~~~~~~~~~

The chip's grid meets the block on met5 at its west and east edges. Every met5
strap therefore ends in a pin 5 um long at both edges. In run R016 the power
grid stage made 122 such pins for each net and removed the met1 rail pins
that pdngen makes at the die edge. Its grid check found every shape of both
nets connected (power grid stage log).

6.3 IR budget
~~~~~~~~~~~~~

The static drop is analysed at the typical corner, counting 5 mW for each SRAM
macro on top of its own view's power, and is fed only at the block's supply
pins. The chip's grid drops further on the way to those pins, and the two
drops add, so the 3% limit of the specification is shared between the levels
as listed below.

=======================  ====================================================
Item                     Value
=======================  ====================================================
Limit, block and chip    3% per rail, 54 mV at 1.80 V
Block share              2.0% per rail, 36 mV, from the block's pins
Chip share               1.0% per rail, 18 mV, up to the block's pins
Feed points              The met5 pins at the west and east edges
=======================  ====================================================

The chip's grid drops further on the way to the block's pins, and the two
drops add, so the 3% is shared between the levels. The sign-off
configuration holds the block's drop to its share as a goal. The
integration notes give the chip's side.

6.4 Strap pitch
~~~~~~~~~~~~~~~

The met4 pitch of each region is derived from the block share and from the
vertical tracks that the straps take, in the steps below. Power figures are
those of the sign-off run of R016 (142.18 mW, of which 51.96 mW is in the
standard cells and 90.22 mW in the macros, 5 mW each included). Resistances
are those of the platform's technology LEF (met1 and met2 0.125, met3 and met4
0.047, met5 0.0285 ohm per square) and, for the cuts, of its RC settings.

1. Current is drawn from a rail through the via stack of the nearest met4
   strap of its net, along met4 to the nearest met5 strap, and along met5 to
   the pins at the die edges. The macros draw theirs through their own bars
   and the ring straps. A model of the met5 straps and their met4 links,
   fed at the pins, puts the worst drop over the middle columns, where the
   ring straps carry the macros' current out to both edges. It gives 0.95%
   for the grid of R016, against the 0.86% that sign-off measured, and
   0.98% for the grid below. This part hardly depends on the met4 pitch.

2. Of the 2.0% share, 1.0% is set aside for that part and 0.5% (9 mV) for
   the rails and via stacks, leaving 0.5% for the model's error and for
   growth. A VPWR rail serves two rows (5.44 um of height). With a peak
   current density *J* and a span *S* between straps of its net, a rail
   drops *J* × 5.44 × 0.260 ohm/um × *S*\ :sup:`2` / 8, and the via stack
   at its end (5, 4 and 4 cuts, 1.84 ohm) and the met4 strap up to met5 add
   to that. Solved for 9 mV, this gives the largest span. The peak density
   is taken over squares of 27.6 um.

3. The span of a rail is the pair pitch plus the 13.8 um between the straps
   of a pair, so the pair pitch limit is the span limit less 13.8 um. A
   region gets the fewest pairs that keep within its limit.

4. A strap of 1.6 um with its via stacks takes the met4 tracks within
   1.25 um of its centre (half its width, 0.3 um of spacing and half a wire)
   and the met2 tracks within 1.01 um of it (the via pads are 1.6 um wide,
   with 0.14 um of spacing). Centred midway between met4 tracks, that is 2
   of 0.92 um pitch and 4 of 0.46 um pitch, so 12 vertical tracks for each
   pair. Each via pad also takes 2 of the 8 met3 tracks in 5.44 um where
   the strap crosses them.

5. After the global router's layer adjustments, a region has about 2.39
   vertical tracks for each um of its width (1.41 on met2, 0.98 on met4).
   The routed wires of R016 use about 1.35 of them in the ends and the
   channels, and the overflow of R016 lay in the west end and over the
   macros beside the ends, three quarters of it vertical. The ends and the
   channels therefore take their pitch limit. The center channel needs few
   vertical tracks, but its straps cut the met3 tracks of the west-to-east
   buses, so it also takes its limit.

The regions with their current, pitch, tracks and predicted drop are listed
below. Current is that of the standard cells in the region. The predicted
drop is the larger of the two nets, the model's part for the region added to
the rail's part at the region's largest span.

======================  ========  ===========  ==========  =====  =============  ==========
Region                  Current   Peak         Pitch       Pairs  Tracks taken   Predicted
                        (mA)      (A/mm²)      limit (um)         (R016)         drop
======================  ========  ===========  ==========  =====  =============  ==========
West end                10.70     0.330        344         2      24 (198)       1.01%
Channels, each          1.13      0.113        621         1      12 (18)        0.89%
Column spans, each      2.32      0.207        446         1      12 (186)       1.06%
East end                2.05      0.093        692         1      12 (60)        0.34%
Over the macros         50.12     own bars     none        0      0 (0)          0.98%
======================  ========  ===========  ==========  =====  =============  ==========

The column spans hold the center channel (11.33 mA in all) and the north and
south gaps (0.26 mA). The west end's largest span is the 326 um from its east
pair to column 0's pair along the center channel's rows. The grid has 12
pairs, against 105 at the stock pitch of 27.6 um in R016.

The grid was laid on copies of R016's routed and placed databases (run
R016j). Static analysis of the routed copy, with the power of R016's sign-off
run and fed at the 122 met5 pins of each net, gives the worst drops below. The
same analysis of R016's own grid gives the sign-off figures of 0.86% and
0.74%.

================  ================  ================  ================  ================
Region            VPWR, R016 grid   VPWR, this grid   VGND, R016 grid   VGND, this grid
================  ================  ================  ================  ================
West end          0.34%             0.59%             0.32%             0.58%
Channels          0.66%             0.72%             0.58%             0.74%
Center channel    0.66%             0.77%             0.59%             0.77%
North, south gap  0.63%             0.67%             0.55%             0.69%
East end          0.13%             0.21%             0.12%             0.19%
Macro pins        0.86%             0.90%             0.74%             0.91%
================  ================  ================  ================  ================

On R016's placement the trial global route overflow fell from 34,426 to
23,151, with 28,369 more met2 and 26,128 more met4 resources in the router's
count (run R016j). On the outline of run R019 the grid stage laid 11 pairs,
and sign-off measured 0.95% on ``VPWR`` and 0.94% on ``VGND`` at 150.61 mW,
within the block's share of 2.0%.

7. Clock trees
--------------

7.1 Core clock
~~~~~~~~~~~~~~

The core tree is rooted at the ``core_clk`` pin on the south edge (section
5.4). It serves 6,790 flops, the clock gates and the 20 clock pins of the
macros (run R019). Its upper part is a trunk of
placed buffers that follows the data flow: a root beside the pin, a riser up
the pin's channel, a spine along the center channel, and branches into the
ends and the column channels. Below each tap of the trunk the clock tree
stage builds the tree with sink clustering, clock nets on met3 and met4,
and the slow and fast corners loaded. Every position is derived from the
macros, the core and the pin as found in the database. The levels of the
trunk are listed below.

=================  ===========  =============================================  ======================
Level              Cell         Placement                                      Drives
=================  ===========  =============================================  ======================
Root               clkbuf_16    Channel 2, 10 um above the core's south edge   Riser or spine drivers
Riser              clkbuf_16    Channel 2, one for each 1,000 um of climb      Next riser
Spine drivers      clkbuf_16    One per branch, where channel 2 meets the      Wire to one branch
                                center channel
Branch buffers     clkbuf_16    On the spine at the mouth of each end and of   Taps of the branch
                                each of the four column channels
Taps               clkbuf_8     Middle of their sinks                          Tree below the tap
Gate hubs          clkbuf_16    Middle of the branch's small gate taps, fed    Small gate taps
                                by the spine driver
Gate taps          clkbuf_8     Middle of their gate, fed by the spine driver  One clock gate
                                or the branch's gate hub
=================  ===========  =============================================  ======================

The climb from the pin to the spine is about 800 um, so the present floorplan
has no riser. Each sink joins the branch nearest to it along the spine, and
within the branch its area: the end, the part of the center channel, or the
column channel north or south of the spine. An area with more than 400 sinks
is cut along its longer side into taps of equal size. Each clock gate has a
tap of its own, fed one stage higher than the others, because the gate and
the tree behind it take about one stage more than a tap. Each branch has a
spine driver of its own at the riser, because one driver for each direction
carried 808 fF on the east spine and gave a slew of 1.2 ns at ss (run R019).

A branch with more than eight gates of up to 16 flops feeds those gates'
taps from a gate hub among them, and larger gates stay on the spine driver.
This is the east end, where the merge unit's 64 slice gates stand. Tapped
on the spine driver's wire to the east end, they made that driver 0.4 to
0.7 ns slower than the others, and trigger pattern 4's gate (192 flops) on
it became the latest tap, to which every other tap was delayed (run R035:
core insertion 4.162 to 4.479 ns at the clock tree stage). With the hub the
same clock tree stage gave 3.673 to 3.964 ns and a skew of 0.292 ns (trial
R035b), and the final database of run R037 3.559 to 3.953 ns with a skew of
0.395 ns.

The tool balances the tree below each tap on its own. The taps are then
balanced against each other with delay cells (``clkdlybuf4s50_1``,
``clkdlybuf4s25_1``, ``clkdlybuf4s15_1`` and ``clkbuf_1``) ahead of the tap
buffer. Each tap is judged by the middle of its flops' late arrivals at ss
and brought to within 0.075 ns of the latest tap.

The tree builder would put the macro clock pins on a tree of their own, clocked
later than the flops that capture their read data. The macro clock pins are
therefore taken off the clock before the tree is built. Afterwards each pin
gets a ``clkbuf_8`` of its own beside the leaf buffer that clocks most of its
capture flops, fed from that leaf buffer's input, so that the pin and its
flops are the same number of stages from one net. The buffer drives the wire
to the pin alone, because a clock pin can lie at the far end of the macro's
data edge and its wire slowed every capture flop on a shared leaf (run R016:
129 clock pins over 150 ps at the typical corner). A pin that is later than
its window (section 7.2) is then fed one stage higher, and a pin that is
earlier gets delay cells ahead of its buffer.

Each port's read data is captured in the column's capture register, up to 32
flops per port next to the macro. The data come after the falling edge and are
captured at the next rising edge, so these paths have half a cycle (section
10). For that reason each macro is balanced against its own capture flops
rather than against the tree as a whole.

Once the tree is built, the constraints are read again, so that the port
budgets count from the tree's mean arrival (section 9.2). Setup is then
repaired with a margin of 0.55 ns and hold with a margin of 0.1 ns. The setup
margin is chosen against the 0.538 ns that the step to 75 MHz takes from every
full-cycle path.

7.2 Core clock targets
~~~~~~~~~~~~~~~~~~~~~~

The tree costs a full-cycle path its skew and the OCV on the part of the
clock path that launch and capture do not share. With 5% late on the launch
and 5% early on the capture, OCV takes 10% of that part. The targets below
are held at ss_100C_1v60 on the late rising edge with placement parasitics,
and ``scripts/clock_report.tcl`` fails when one is missed.

=================================  ============  ================================================
Target                             Value         Reason
=================================  ============  ================================================
Insertion delay, core_clk flops    ≤ 4.2 ns      Flops on the two sides of the spine share only
                                                 the root, about 0.5 ns, so OCV takes at most
                                                 10% of 3.7 ns, 0.37 ns, less than the setup
                                                 uncertainty of 0.417 ns (3% of 13.888 ns)
Skew, core_clk flops               ≤ 0.30 ns     Flops of one tap share the path down to the
                                                 root of the tap's own tree, with about 1.0 ns
                                                 below it. Skew and OCV together then stay
                                                 within the setup uncertainty
Macro pin after latest capture     ≤ 0.05 ns     A lag takes from the half-cycle read and adds
                                                 to the hold of the paths into the macro, so it
                                                 is held to the hold uncertainty
Macro pin before earliest capture  ≤ 0.15 ns     A lead gives the read time and takes it from
                                                 the address and control paths, which have a
                                                 full cycle. 0.15 ns is the delay of the
                                                 shortest delay cell, so one cell can bring any
                                                 pin into the window
=================================  ============  ================================================

7.3 Word clock
~~~~~~~~~~~~~~

The word tree is rooted at the ``word_clk`` pin in the west end of the south
edge. It serves only the write side of the elastic buffer, which lies in the
west end: the ingress port registers, the 16 entries, the write pointer and
the word domain's synchronizers. This is 1,254 flops and 16 clock gates in the
synthesized netlist.

7.4 Clock gates
~~~~~~~~~~~~~~~

Every clock gate is an instance of ``psf_clock_gate``, which wraps
``sky130_fd_sc_hd__sdlclkp_1``. Its enable is on ``GATE`` and ``scan_en`` on
``SCE``, so every gate is open during shift. Each gate serves one register bank
with a common write enable, as listed below.

===============  =====  ==========  ==========================================================
Unit             Gates  Clock       Bank
===============  =====  ==========  ==========================================================
``psf_ebuf``     16     word_clk    One buffer entry of 72 bits
``psf_header``   1      core_clk    The eight header masks
``psf_hash``     1      core_clk    The 24 hash rows
``psf_merge``    64     core_clk    One rule's mask bits of one slice of eight groups
``psf_merge``    6      core_clk    One trigger pattern's group number
``psf_pattern``  1      core_clk    The pattern and care mask of one trigger pattern
===============  =====  ==========  ==========================================================

7.5 Uncertainty and derates
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup uncertainty is 3% of the period and hold uncertainty 50 ps, in every
mode. Timing is checked at ss_100C_1v60 for setup and hold and at ff_n40C_1v95
for hold. The values are listed below.

=================================  ============================================
Item                               Value
=================================  ============================================
Setup uncertainty, func            0.417 ns on core_clk, 0.400 ns on word_clk
Setup uncertainty, shift, capture  1.200 ns on both clocks
Hold uncertainty                   0.050 ns
Derate, cells and nets             0.95 early, 1.05 late
Derate, SRAM macro                 0.90 early, 1.10 late
=================================  ============================================

The SRAM has a typical view only (1.80 V, 25 °C), which stands for both
corners, so its delays get twice the derate of the cells.

8. Scan
-------

Every flop is replaced by its own scan twin after the power grid is built, and
``scan_en`` drives every ``SCE`` pin. Until the chains are stitched, each
flop's ``SCD`` holds its own output. The scan stage of run R024 replaced 7,959
flops: 7,499 ``sdfxtp_1``, 458 ``sdfrtp_1`` and 2 ``sdfstp_1`` (scan report),
and the stitch stage put every one of them in a chain: 627 and 627 in the
word domain, 1,117 or 1,118 in each core chain.

The chains are stitched by location after detailed placement. Each clock
domain is cut from west to east into stripes of equal flop count, one for each
of its chains. A chain starts at the flop nearest its ``scan_in`` pin and goes
on each time to the nearest flop not yet on it, a synchronizer's second stage
always following its first. Chains never mix clocks, so no lockup latch is
needed. Until run R024 a chain ran north and south in turn through strips
55 um wide; in a dense unit each step then crossed the strip, so R024's chains
took 146 mm of horizontal wire against 33 mm of vertical (24.5 to 30.0 mm a
core chain), and the stitch took the trial global route of R024's placement
from 804 to 2,294 overflow. In the nearest-flop order the same flops take
12.9 to 15.6 mm a core chain, and the trial route after the stitch overflows
by 1,280 (run R025). The chains are listed below, with flop
counts from the synthesized netlist.

=======  ==========  ================  ==========================
Chain    Clock       Flops             Pins (section 5.4)
=======  ==========  ================  ==========================
0, 1     word_clk    About 627 each    West end
2        core_clk    About 1,132       Channel 1
3        core_clk    About 1,132       Channel 2
4        core_clk    About 1,132       Channel 3
5        core_clk    About 1,132       Channel 4
6, 7     core_clk    About 1,132 each  East end
=======  ==========  ================  ==========================

One load of the longest chain takes about 1,078 × 40 ns = 43.1 µs at 25 MHz.

The block has 16 synchronizer first stages (two in the reset synchronizers and
fourteen in the buffer's pointer and handshake synchronizers). Each is followed
in its chain directly by its own second stage, so no chain ends on a first
stage, and no shift path leaves a first stage for any other register. The
stitch stage fails if a chain ends on a first stage or if a scan flop is left
off every chain.

With ``test_mode`` at 1 the two reset synchronizers are bypassed and the reset
pins drive the asynchronous clears directly, so that the tester controls every
reset. The floorplan check holds the stitched block to these rules: every
register is a scan flop whose ``SCE`` comes from ``scan_en``, chain *n* starts
at ``scan_in[n]`` and ends at ``scan_out[n]``, and chains 0 and 1 hold only
``word_clk`` flops and the others only ``core_clk`` flops. A shift simulation
through every chain runs on the final netlist.

9. Timing constraints
---------------------

9.1 Modes
~~~~~~~~~

Three modes are timed, each from its own constraint file, and all three share
the port, derate and crossing constraints. Both clocks come from their own pins
in every mode. Capture leaves ``scan_en`` free, so that its paths into every
``SCE`` pin and clock gate are timed as data from its input delay. The modes
are listed below.

=======  ==============  ==============  =========  ===========
Mode     core_clk        word_clk        scan_en    test_mode
=======  ==============  ==============  =========  ===========
func     13.888 ns       13.333 ns       0          0
shift    40 ns           40 ns           1          1
capture  40 ns           40 ns           free       1
=======  ==============  ==============  =========  ===========

After the timing change to 75 MHz, ``core_clk`` is 13.333 ns in func.

9.2 Port budgets
~~~~~~~~~~~~~~~~

Every input is driven by ``sky130_fd_sc_hd__buf_4``, every output loads 20 fF,
and the maximum transition is 1.5 ns. Budgets count from the mean clock arrival
over all registers of the port's clock. Before the tree exists this is the
ideal clock. Afterwards the constraints are read again and the delays refer to
the measured mean at each corner. Each port has a register next to its pin, so
that its clock arrives close to the mean. Every minimum delay is 0. The budgets
and the time they leave inside the block at the slow corner are listed below.

==================================  ==========  ======================  ===================================
Ports                               Clock       Delay outside           Left inside
==================================  ==========  ======================  ===================================
``ingress_*``                       word_clk    Input 6.0 ns            13.333 − 6.0 − 0.400 = 6.933 ns
``hdr_*``                           word_clk    Input 7.3 ns            13.333 − 7.3 − 0.400 = 5.633 ns
``egress_*``, ``result_*``          core_clk    Output 5.3 ns           13.888 − 5.3 − 0.417 = 8.171 ns,
                                                                        7.633 ns at 75 MHz
``scan_in``, ``scan_out`` 0 and 1   word_clk    Input, output 10.0 ns   40 − 10 − 1.2 = 28.8 ns in shift
``scan_in``, ``scan_out`` 2 to 7    core_clk    Input, output 10.0 ns   40 − 10 − 1.2 = 28.8 ns in shift
``scan_en``                         both        Input 10.0 ns           40 − 10 − 1.2 = 28.8 ns in capture
==================================  ==========  ======================  ===================================

9.3 Exceptions
~~~~~~~~~~~~~~

Each exception and its reason are listed below. The three modes have no other
false path, multicycle path or clock group.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Exception
     - Reason
   * - ``set_case_analysis`` on ``scan_en`` in func and shift, and on
       ``test_mode`` in every mode
     - Fixes each mode as in section 9.1.
   * - ``set_max_delay 10.0 -ignore_clock_latency`` from ``word_clk`` to
       ``core_clk``
     - Buffer pointers and handshake bits cross in Gray code through two-stage
       synchronizers, and buffer words are read only once their pointer has
       crossed. The bound keeps the pointer bits within one period of each
       other.
   * - ``set_max_delay 10.0 -ignore_clock_latency`` from ``core_clk`` to
       ``word_clk``
     - The read pointer and handshake bits cross back the same way.
   * - ``set_false_path -hold`` between the clocks, both ways
     - No hold relation exists between asynchronous clocks. The setup bound
       above stays.
   * - ``set_false_path`` from each clock through ``scan_en`` to the other
     - ``scan_en`` has an input delay on both clocks and is timed against the
       clock of each register it reaches. The pairs across the clocks count
       one change twice, and they would fall under the 10 ns bound of the
       crossings. These paths exist only in capture and in the flow.
   * - ``set_max_delay 10.0 -ignore_clock_latency`` from ``core_rst_n`` and
       ``word_rst_n``
     - Both resets assert asynchronously and release through a two-stage
       synchronizer in each domain, or directly under ``test_mode``.
   * - ``set_false_path -hold`` from the reset pins
     - The reset pins carry no clock, so they have no hold relation.

9.4 Constraints of the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement, clock tree and routing read a fourth constraint set, the func mode
with ``scan_en`` and ``test_mode`` left free. Repair then also covers the shift
paths into every ``SCD`` pin and the reset bypass under ``test_mode``. The
paths from ``scan_en`` are timed on the func clocks, so its input delay is
moved back by the difference between the 40 ns test period and the func
period (10 − (40 − 13.888) = −16.112 ns on ``core_clk``). That leaves the
enable tree the same 30 ns less uncertainty as in capture, and the repair
builds it to that budget. Sign-off never reads this set.

9.5 Repair stages
~~~~~~~~~~~~~~~~~

Slew, capacitance, setup and hold are repaired three times after the clock
trees, each time on better parasitics:

=========================  ===================================  ==================
Stage                      Parasitics                           Setup margin
=========================  ===================================  ==================
Clock trees                Placement estimate                   0.55 ns
Global route               Global route estimate                0.20 ns
After detailed routing     The kit's extraction at ss and ff,   0.30 ns
                           each corner in a run of its own
=========================  ===================================  ==================

The global route's estimate misses what the detailed router adds: on run
R024 the route stage left setup at −0.238 ns, and sign-off measured
−1.611 ns on the extracted route, with a scan enable net detoured to 759 fF
and a slew of 3.871 ns. The last stage therefore reads the same extraction as
sign-off (on R024's routed database it gave sign-off's own −1.611 ns, a total
of −91.662 ns and hold +0.051 ns) and repairs as a timing ECO does: setup by
resizing only, slew and capacitance by resizing and buffering, hold by
buffering. The changed cells are legalized with every other cell locked.
The global router follows the repair incrementally, so that the nets that
the repair adds get route guides and every other net keeps the guides of the
route stage. The wires of the changed cells' nets, and of the nets of every
cell within 1 um of a changed cell along its row and in the rows above and
below, are taken up, and the router keeps every other wire: detailed routing
of only the changed nets stopped in its first round on run R026's route, on
an unchanged neighbour's pin that it could no longer reach (DRT-1231), and
if the router still stops so, every signal wire is taken up and routed
again along the kept guides, as runs R028 and R029 did for all 54,015
nets. A new global route of the whole block, which R026 used instead,
detoured the nets that the repair had just sized: setup went from +0.235 ns
projected to −0.832 ns at sign-off. On the kept guides of run R028 the stage
resized 210 cells and added 23, projected +0.379 ns, and sign-off measured
+0.348 ns. On R024's database the stage resized 275 cells and added 19
buffers, and projected setup at +0.308 ns before the new wires (run R025).

The stage's router gets ten rounds of its own (``route_repair_rounds``):
on R029's route stage database they took the markers of the 2,239 nets
that it routed again from 22,684 to 431, in 62 minutes at fourteen threads
(run R031), where R029's stage, with every wire taken up, left 2,314 after
six rounds.

The repair on the global route keeps margins of 30% on slew and 20% on
capacitance (``route_slew_margin``, ``route_cap_margin``): on run R031 it
left no slew miss that it could see, yet the extracted route had 274 and
sign-off counted 294 pins over the limit at ss. The route repair stage has
margin settings of its own, at 0: with the same margins there (run R032)
it resized 864 cells and added 198 where R031's resized 192 and added 17,
took up the wires of 7,553 nets against 2,239, and its router left 1,431
markers against 431.

The stage can end with an antenna round (``antenna_round``, off, since
no round so far could be kept) that works like
the repair: diodes legalized with every other cell locked (a diode placed
inside a tie cell's padding failed the placement check on R028's
database), guides from the incremental global route, and only the wires of
the diodes' nets and their neighbours taken up. The database before the
round is written first, and the round's database replaces it only if it
leaves fewer antenna nets and at most 50 more router markers. Diodes after
the detailed route have not paid off: on run R029, with the router on the
whole route, 4,945 diodes cut the antenna nets from 987 to 139 but left
13,467 markers after six rounds from 77,394 violations; on run R032, with
only the diodes' nets and their neighbours routed again, 4,727 diodes
started the router from 87,222 violations, and that run was stopped in its
second round. Repair on the global route is the way that remains, and it
waits for a global route that fits: with ``-allow_congestion`` it took 215
seconds on R029's overflowing global route and left 17 of 1,128 antenna
nets with 8,391 diodes (run R031), but the router's first two rounds on it
met 78,013 and 59,634 violations against 40,151 and 23,519 without the
diodes, and its route was stopped there. Jumpers alone, on R031's route
stage, took the global route's 1,575 antenna violations to 1,293 (run
R032). On run R034's route stage global route, which overflows by 456 in
the macro edges' cells of no capacity, repair found 1,379 nets, jumpers
left 1,118, its first pass placed 3,569 diodes, and the incremental global
route of 2,901 nets had not finished after about 30 minutes (trial R033d).
On run R040, with the SRAM inputs buffered, the round found 1,384
violations, placed 3,801 diodes and routed 5,623 nets again in 66 minutes:
160 antenna nets were left of 940, but the router's markers rose from 114
to 2,268, and the round was not kept. Repair on R041's route stage global
route, which overflows by 129, mostly in the north row's edge cells and at
column 2, found 1,363 violations, took 361 nets to higher layers with 428
jumpers, placed 2,433 diodes, and then stopped after 22 minutes in its
incremental global route (GRT-0232, routing congestion too high; trial
R040b).

The route clean stage follows: where the route repair stage's router left
markers, it calls the router once more on the kept wires and guides, for
six rounds (``route_clean.tcl``), and changes no cell. A new call starts
the router's schedule of rounds again and works only round the markers. On
run R044 it took the 71 markers of R043's route repair stage to none in 13
minutes, and sign-off's routing, DRC and LVS checks then passed, with
setup at ss 0.2 ps lower and the 1,018 antenna nets as they were.

10. SRAM read timing
--------------------

The macro registers its address and controls at the rising edge that ends stage
9 and drives its read data after the following falling edge. The data are
captured at the next rising edge, so the read has half a cycle (section 7.1).
The budget below uses the macro's typical view, the only one the kit has, with
its late derate of 1.10, and the capture flop's setup from the kit's slow-corner
table at sharp edges. The figures are therefore estimates.

=======================================================  ===========  ===========
Item                                                     72 MHz       75 MHz
=======================================================  ===========  ===========
Half period                                              6.944 ns     6.667 ns
Setup uncertainty                                        −0.417 ns    −0.400 ns
Falling edge to read data, 0.529 ns × 1.10               −0.582 ns    −0.582 ns
Capture flop setup (``sdfxtp_1``)                        −0.45 ns     −0.45 ns
Left for wires, repair buffers and clock skew            5.50 ns      5.23 ns
=======================================================  ===========  ===========

The 0.529 ns is the largest entry of the view's table, at 27.6 fF. The macro
is clocked at most 0.05 ns after its latest capture flop (section 7.2), which
this budget also covers.
What is left must also cover the amount by which the macro at
ss_100C_1v60 is slower than its typical view, which no view of the kit states.
Hold is checked against the rising edge half a cycle before the data change,
so it has about half a period in hand. The address and controls have a full
cycle from the window register through the hash to the macro pins, and a setup
time of 0.103 ns in the typical view. The sign-off run of R019 times these
paths on the routed database (section 11).

11. Implementation state
------------------------

Synthesis keeps each unit's boundary (``psf_ebuf``, ``psf_header``,
``psf_repack``, ``psf_evq``, ``psf_hash``, ``psf_table``, ``psf_column``,
``psf_pattern``, ``psf_merge``, ``psf_egress``) until the netlist is mapped,
and then flattens it with every cell named after its unit instance. Flat
synthesis had merged equal registers of different units, such as the five
columns' queue copies, into single flops that drove the whole die, and left
no way to trace a net to its unit.

Yosys leaves the wires and cells of a module in an order that changes from
one run to the next once nets are split and registers renamed. ABC maps them
in that order and the enumeration names them in that order, so every clean
build gave another netlist and another placement. Synthesis therefore sorts
the design before mapping and again before the enumeration. The stages from
the floorplan to global placement already repeat exactly on the same input,
at three threads and at eight (run R016k).

The flow has run from synthesis to GDS on the netlist of the RTL freeze
(run R024), whose global route still overflows.
The stages and checks are listed below with the run that gives their
figures. Timing through the macros rests on their typical view, so every
figure below that includes a macro path is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Stage or check
     - State
     - Figures
   * - Synthesis
     - Run
     - 46,295 cells including the 10 macros, 346,313 um² of standard cells
       (R024)
   * - Floorplan and power grid
     - Run
     - Section 5.1, 11 met4 strap pairs, and 130 met5 pins per net with
       every shape connected (R024)
   * - Scan replacement and stitching
     - Run
     - 7,959 scan flops in chains of 627, 627 and 1,117 or 1,118 flops,
       in nearest-flop order, 12.9 to 15.6 mm a core chain. The scan shift
       simulation passes on the final netlist (R026)
   * - Placement
     - Run
     - 77,295 cells with taps, 506,781 um², utilization 0.263. Setup WNS
       +0.583 ns and hold WNS +0.277 ns at ss after detailed placement, with
       ideal clocks (R024)
   * - Flow, floorplan, SRAM driver, store decision and scan enable checks
     - Passed
     - Every endpoint timed in some mode, no unmatched constraint, macros
       legal, supplies connected, floorplan items with the utilization and
       the cells centred on an SRAM open, no asynchronous clear behind a
       store decision for either reset pin, and all 8,054 SCE pins timed
       from ``scan_en`` in capture, in CI on commit b3000e2
   * - Early sign-off
     - Passed, open
     - placement, exceptions and sdc pass; constrained is open on the pairs
       of ``scan_en`` across the clocks (a ``tool:`` row), in CI on commit
       b3000e2
   * - Clock trees
     - Run, open
     - Placed trunk with a spine driver for each branch and the gate hub:
       core_clk 3.628 to 3.952 ns at the flops (skew 0.324 ns against 0.30)
       on the final database, with placement parasitics, and three SRAM
       clock pins up to 9 ps outside their windows. Setup +0.520 ns and hold
       +0.080 ns after the stage (R043)
   * - Global route
     - Overflows
     - 236 in 258 routing cells after the congestion repair, usage 39.4%
       (R042: 119). Repair on the global route took setup to +0.034 ns with
       global route parasitics (R043)
   * - Detailed route
     - Markers
     - Six rounds left 952 router markers (R042: 756) and 1,020 antenna
       nets (R043)
   * - Repair on the extracted route
     - Run
     - Section 9.5: extracted setup +0.050 ns taken to +0.339 ns with 2
       added and 12 resized cells; the changed and neighbouring nets routed
       again along the kept guides, which left 71 router markers and 1,018
       antenna nets (R043)
   * - Route clean
     - Run
     - One more call of the router on the kept wires: 71 router markers to
       none, 1,018 antenna nets, no cell changed (R044)
   * - Sign-off netlist checks
     - Passed
     - size, structure, equiv, crossings, gatesim (24 of 24), rtl,
       corners, parasitics, exceptions, sdc and power on the routed
       database (R044)
   * - Fill, GDS, IR drop, timing and layout sign-off
     - Run, open
     - The full sign-off run on the routed database: static IR drop 0.88%,
       148.5 mW; setup +0.342 ns at ss in func, recovery and hold met in
       every mode and corner (worst hold +0.062 ns at ff); clock checks
       pass (clock slew at tt 132.86 ps); routing, DRC and LVS clean; slew
       and capacitance over at 36 and 3 pins; 1,018 antenna nets; open on
       antenna, electrical, constrained and goals (R044)
   * - Hand-off views
     - Run
     - ``make views`` wrote every view of the base and of the ECO round 3
       database and read each back (R044)
   * - 75 MHz ECO
     - Run, open
     - Round 1 resized 3 cells and round 2 one, each routing their nets
       again on the kept guides with no router marker left; round 3
       changed nothing (0.01% in all). Each round proved equivalent,
       frozen set PASS, gatesim 24 of 24; setup +0.125 ns at 13.333 ns at
       ss in func, hold +0.062 ns; routing, DRC and LVS clean; open on
       antenna, electrical, constrained and goals (R044)

12. Timing ECO to 75 MHz
------------------------

12.1 Rounds
~~~~~~~~~~~

The 75 MHz revision is made from the frozen base design by at most three
timing ECO rounds. The RTL, the base constraints and the flow scripts stay as
they are, so that ``make`` rebuilds the base database, and each round is a
script that reads the previous routed database and writes a new one. No RTL
or test change is part of the ECO. Every round follows the same sequence:

1. The previous database is read with the ECO constraints and the sign-off
   parasitics extracted from it at ss_100C_1v60 and ff_n40C_1v95.
2. Fill is removed, the masters of flops, latches, clock gates and clock
   buffers are barred from repair, and every clock net is marked dont-touch.
3. The incremental global route is started.
4. Setup and hold are repaired at 13.333 ns.
5. Unchanged cells are locked during detailed placement, so that only new and
   resized cells move, and are placed again after it.
6. The round stops if it changed more cells than its budget.
7. The incremental global route ends, which gives the new nets their route
   guides; every other net keeps its guides. If the round changed any cell,
   the wires of the changed cells' nets and of their neighbours' nets are
   taken up as in the base's route repair stage, and the router routes them
   along the kept guides and keeps every other wire, with up to three
   rounds of antenna repair and routing on a route that it leaves clean; if
   it stops on a pin that it cannot reach (DRT-1231, round 1 of run R026),
   every signal wire is taken up and routed again. A round that changed
   nothing keeps the previous route. The rounds of R026 routed from a new
   global route; on R035 round 1 took up the wires of 60 nets and routed
   them on the kept guides in six router rounds.
8. Fill is placed, and the database, DEF, netlist (with and without supply
   pins) and GDS are written.

Repair sizes cells, splits loads and inserts hold buffers. It keeps every
buffer of the base and uses no pin swap or gate clone, because those moves
rewire cells that are not otherwise changed, and the wires of such nets would
not be taken up when only the changed nets are routed again. It does not rebuffer either, since rebuffering
builds each tree along the net's global route, and on the base route some of
those trees miss pins, which stops repair (RSZ-0074). The rounds are listed
below.

=======  ==============================  ==================================  ======
Round    Starts from                     Repair                              Budget
=======  ==============================  ==================================  ======
1        Base database, base sign-off    Setup, hold                         1.5%
         parasitics
2        Round 1, its sign-off           Setup, hold                         1.0%
         parasitics
3        Round 2, its sign-off           Setup, hold, and a delay cell on    0.5%
         parasitics                      each hold endpoint that hold
                                         repair leaves and that has 1.5 ns
                                         of setup slack
=======  ==============================  ==================================  ======

Each round is proved equivalent to the frozen synthesized netlist and to the
frozen RTL by the sign-off command's equiv and rtl checks before the next
round starts. The slack of rounds 1 and 2 is recorded with their parasitics.
The last round is signed off with its own configuration (section 12.5).

12.2 Frozen set
~~~~~~~~~~~~~~~

The rounds may add, resize or move logic cells only. The cells and shapes
that stay exactly as in the base database are listed below.

=================  ===============================================================
Item               Held by
=================  ===============================================================
Flops, latches     Sequential masters barred from repair, the ``logic`` kind of
                   the frozen check, under which registers keep their names, and
                   the change count
Macros             Fixed placement, and the change count
Clock trees        Clock buffer and clock gate masters barred from repair,
                   dont-touch on every clock net, the ``clock_tree`` kind of the
                   frozen check, and the change count
Pins               The ``pins`` kind of the frozen check
Outline            The ``outline`` kind of the frozen check
=================  ===============================================================

12.3 Change count
~~~~~~~~~~~~~~~~~

Across all rounds at most 3% of the instances may be added, resized or moved.
The count is taken against the logic cells of the base database, which
excludes taps, fill, decap, antenna diodes and macros, so that the limit is
as strict as the rule allows. A cell is counted once in each comparison when
it is added, removed, given another master (resized), or given another
location or orientation (moved). Diodes that a round adds count as added, and
fill is not counted. The count script compares each round with the one before
it and the last round with the base, and fails when the total is above 3% or
when any flop, macro or clock cell of the base has changed. The round budgets
of section 12.1 add up to the same 3%.

12.4 Margin
~~~~~~~~~~~

At 75 MHz the period is 13.333 ns, and a setup uncertainty of 3% of the
period is 0.400 ns. The loss against 72 MHz is derived below.

================================  ===========  ===========  ==========
Path                              72 MHz       75 MHz       Loss
================================  ===========  ===========  ==========
Full cycle, period                13.888 ns    13.333 ns    0.555 ns
Setup uncertainty at 3%           0.417 ns     0.400 ns     −0.017 ns
Full cycle, net                                             0.538 ns
Half cycle (SRAM read), period    6.944 ns     6.667 ns     0.278 ns
Half cycle, net                                             0.261 ns
================================  ===========  ===========  ==========

The locked limits hold the setup uncertainty of ``core_clk`` in func to at
least 0.417 ns at any period, so the ECO constraints keep 0.417 ns, and the
rounds must recover the full 0.555 ns and 0.278 ns. The base flow repairs
setup against a margin of 0.55 ns, which covers nearly all of the full-cycle
loss. The rounds therefore recover only what extraction, the detailed route
and the faster clock leave on paths that the margin did not reach. A
half-cycle read keeps about 5.2 ns for wires, buffers and skew at 75 MHz
(section 10, an estimate on the SRAM's typical view).

12.5 Constraints and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO has its own constraint files in ``constraints/eco/``, one for each
mode under the base names and one for the flow, derived from the base files,
which stay unchanged. In func both clocks run at 13.333 ns,
with setup uncertainties of 0.417 ns on ``core_clk`` (section 12.4) and
0.400 ns on ``word_clk``, and the ports, derates and exceptions are those of
the base (section 9). The flow set leaves ``scan_en`` and ``test_mode``
free, as in section 9.4. Shift and capture stay at 25 MHz, and their files
read the base ones.

The sign-off configuration ``signoff/psf_eco.toml`` includes the same locked
limits as the base and names its own design file, whose ``core_clk`` target is
13.333 ns. Its ``[frozen]`` table holds the logic, the clock trees, the pins
and the outline to the base database. Equivalence compares each round with
the frozen synthesized netlist, since the ECO changes no function. The
configuration judges the last round, and an earlier round is judged with
``-D round=N``.

The ECO is run by the targets below.

================  ===================================================================
Target            Result
================  ===================================================================
``eco-round-N``   Round N database, DEF, netlists and GDS, its equivalence proof, and
                  the change count of rounds 1 to N
``eco``           All three rounds and the total count
``eco-signoff``   The full sign-off run of the last round
================  ===================================================================

The rounds have not yet been run on a signed-off base database.
