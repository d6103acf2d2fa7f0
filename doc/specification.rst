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
``psf_header``          core        Rules' header terms and header masks
``psf_hash``            core        Hash matrix and four H3 hash trees
``psf_table``           core        Five table columns, table commands
``psf_column``          core        Two macros of one slice, capture flops, slice compares,
                                    its trigger patterns, configuration decode, answer chain
``psf_pattern``         core        One trigger pattern at four offsets
``psf_merge``           core        Group vector, pattern enables and groups, rules' group terms,
                                    counters, results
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
the core domain, ``core_sync_reset_n``, is the first one delayed by one flop
with no asynchronous clear, so it asserts and releases on a clock edge. It
resets the SRAM input registers and the stage before them, whose address and
data paths have no reset. An asynchronous reset that arrives during a table
write can then only complete or cancel that write, never turn it into a write
at a mixed address.

3.3 Flush handshake
~~~~~~~~~~~~~~~~~~~

The buffer pointers have no asynchronous reset. Each domain has a request
flop that is set by its own reset and a response flop, and the other domain
sees both through ``psf_sync``.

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

The queue's contents are copied to each table column by a registered bus (push
valid, dense word, byte count, last flag, the word type of two bits, and the
evaluate strobe). ``psf_window`` keeps the copy beside the column and gives the
column's window bytes at stage 11, to the slice compares and to the trigger
patterns that the column holds. Only 40 signals cross the die for this. The
copy follows the queue by two cycles, so a column evaluates the same head as
the queue did, and a configuration head gives the column its own copy of
each command at stage 10 (section 4.4).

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
its compares at four offsets takes about 3,000. Detailed placement of run
R016 holds 49,613 such cells.

5. Floorplan
------------

5.1 Outline
~~~~~~~~~~~

The ten macros fill about 72% of the core, so the outline is set by their two
rows and by the free area that the standard cells need at 45% utilization.
Utilization is the standard-cell area, taps included, over the core area less
the macro area. The core takes an aspect ratio of 1.65, inside the
specification's 1.6 to 1.8 and about 1.7, because the center channel between
the rows gets what the rows and edge gaps leave of the height, and at 1.7 it
would be about 100 um for the buses of section 5.6. Synthesis keeps every
unit's boundary until mapping (section 11), so the floorplan stage sums each
unit's cell area, scan twins included, and sizes the outline from it by the
rules below.

=====================  ============================================================
5.1.1 Region budget
^^^^^^^^^^^^^^^^^^^

Logic is spread along the data flow in proportion to the free area of each
region, so that no region holds much more than the 45% average. The stream
units stay at the west edge beside their pins, the evaluation queue and the hash move into
the center channel at the west end's mouth, where the table addresses leave for
the macros, the merge unit and the egress registers fill the east end, and
the table columns, now with the trigger patterns, spread over the column
channels and the center channel between their macros. The budget below is
planned from the unit areas of run R016 and the pattern compares of the
comparator array, with the outline of the rules above. Placed area counts
scan twins and growth, without taps.

=====================  =============  ============  ==============================================  ========
Region                 Free area      Placed area   Units                                           Density
=====================  =============  ============  ==============================================  ========
West end               about 225,000  about 105,000 Elastic buffer, header terms, repack,            0.47
                                                    evaluation queue, reset synchronizers
East end               about 180,000  about 95,000  Merge and rules, egress delay line and queue    0.53
Four column channels   about 295,000  about 210,000 Five columns: capture flops, window copies,     0.47
and center channel     and 205,000                  slice compares, six trigger patterns, with the
                                                    hash (about 33,000) in the center's west part
North and south gaps   about 100,000  none          Port 1 control routing, south pins               0
=====================  =============  ============  ==============================================  ========

5.2 Macro rows and regions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros stand in two rows of five, each turned a quarter turn so that it is
416.54 um wide and 683.10 um tall. Copy A forms the north row and copy B the
south row, and column *k* from the west holds slice *k*. Column *k* starts at
465.06 + 469.20 *k* um from the core's west edge.

Global routing counts capacity in square cells of 6.9 um (15 met2 pitches),
and a cell that a macro edge cuts leaves little room for the pins along that
edge. The column edges and the rows' center-facing edges are therefore set
just past a cell boundary, aiming at one sixth of a cell, so that the macro
covers only 0.92 to 1.62 um of the cell beside it. The column pitch is
rounded up to a whole number of cells, which makes the channels 52.66 um
wide, and the west end is widened by seven sites to bring column 0 to that
phase. The rows are moved from 20 um off the core edges onto the met3 track
grid (0.68 um pitch, offset 0.15 um), so that the macros' met4 data pins lie
on tracks, and then towards the center by less than one cell, to the track
position that brings the center-facing edge nearest to that phase. This
leaves gaps of 25.99 um at the south edge and 24.63 um at the north edge, and
a center channel of 190.70 um. The channel is planned at 200 um, up from
100 um, because 261 to 361 nets crossed each column there in run R012
against 146 met3 tracks. The four channels between the columns are numbered
1 to 4 from the west. The orientation of each row is given below.

=====  ======  ===========  ==========================  ============  ============
Row    Copy    Orientation  Port 0 address and control  Port 0 data   Port 1 data
=====  ======  ===========  ==========================  ============  ============
North  A       R90          Center channel              East          West
South  B       MYR90        Center channel              East          West
=====  ======  ===========  ==========================  ============  ============

Port 1's control pins face the die edge, so the north and south gaps carry its
routing.

Global placement holds three groups of units in placement regions, each a
single box, since the placer takes a region as its bounding box and keeps
every other cell out of it (run R008). A unit left free was stretched along
the center channel towards the columns and the merge unit, and its own nets
then crossed every column (runs R011 and R013).

===========  ==========================================  ===================================
The table columns, their patterns and the egress delay line are left free,
and follow their macro pins and their neighbours along the data flow. Design
repair builds fanout trees on the large nets before global placement, and
each of their buffers joins the region of the units that its tree reaches,
where those lie in one region. Left free, the placer pushed them out of the
crowded ends into the channels, and every net of such a tree then crossed a
macro (run R016). The regions are removed once global placement and design
repair are done, so that legalization and later repair move cells freely.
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

Tie cells also get one site of padding on each side at every legalization,
because a tie cell beside some cells breaks the kit's npc.2 rule.

5.4 Pins
~~~~~~~~

Pins follow the data flow. Streams enter on the west and leave on the east,
each interface as one group in bit order. On the east edge the egress stream
is placed within the 240 um below the middle of the edge (806.48 um) and the
result within the 240 um above it. On the west edge both groups lie below the
middle, facing the stream units' region. The header match is placed within the 240 um
below the middle and the ingress stream within the 240 um below that. Clocks,
resets and scan pins are on the south edge, in six regions from west to east.
Each scan chain has its pins in the region of the flops it holds (section 8).
The spans below are those of the pins placed in run R016, measured from the
south-west corner.

========================================================================  =====  =====  =====================
Pins                                                                      Side   Layer  Span (um)
========================================================================  =====  =====  =====================
``ingress_*``                                                             West   met3   461.23 to 564.89
``hdr_*``                                                                 West   met3   716.91 to 804.25
``egress_*``                                                              East   met3   673.39 to 777.05
``result_*``                                                              East   met3   806.67 to 812.41
``word_clk``, ``word_rst_n``, scan chains 0 and 1                         South  met2   3.38 to 465.36
Scan chain 2                                                              South  met2   886.58 to 934.56
``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, scan chain 3    South  met2   1,355.78 to 1,403.76
Scan chain 4                                                              South  met2   1,824.98 to 1,826.96
Scan chain 5                                                              South  met2   2,294.18 to 2,296.16
Scan chains 6 and 7                                                       South  met2   2,763.38 to 2,769.04
``VPWR``, ``VGND``                                                        West,  met5   Every met5 strap end
                                                                          east
========================================================================  =====  =====  =====================

Signal pins are at least four tracks apart. The middle of the south edge lies
under the macros of column 2, so ``core_clk`` is placed in the channel just
west of them, 99 um (0.034 of the width) from the middle.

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
met4   North-south  1.6         27.6 for each pair            Three straps in each channel, the same in every
                                                              channel, and across both ends
met5   East-west    1.6         One on each line of ring      Eight straps across the die, on the macros' own
                                bars                          supply bars
met5   East-west    1.6         27.2 for each pair            Bands between the ring straps, 6.4 um clear of them
=====  ===========  ==========  ============================  =====================================================

The two nets alternate at half the pitch of a pair. The met4 pitch is the
column pitch of 469.20 um divided by 17, so that each channel holds the same
three straps, centred and clear of the macro pins on both sides. Turned a
quarter turn, each macro has two met4 bars of each supply running east to
west near its north and south edges. Both orientations put these bars at the
same heights, so the five macros of a row share four lines of bars. A met5
strap is laid along each line and joins the macros of the row to the channel
straps. Regular straps keep four strap widths from the ring straps, because
pdngen silently drops a strap that stands closer. The met4 straps connect
down to the rails and up to met5, and the macros' bars connect to met5.

6.2 Supply pins
~~~~~~~~~~~~~~~

The chip's grid meets the block on met5 at its west and east edges. Every met5
strap therefore ends in a pin 5 um long at both edges. In run R016 the power
grid stage made 122 such pins for each net and removed the met1 rail pins
that pdngen makes at the die edge. Its grid check found every shape of both
nets connected (power grid stage log).

6.3 IR budget
~~~~~~~~~~~~~

The static drop on each rail is at most 3% of the supply, counting 5 mW for
each SRAM macro. The drop is analysed at the typical corner and fed only at the
block's own supply pins. The figures of the budget are listed below.

=======================  ====================================================
Item                     Value
=======================  ====================================================
Limit                    3% per rail, 54 mV at 1.80 V
Macro power              10 × 5 mW = 50 mW, about 28 mA on each rail
Cell power               From the sustained workload on the final netlist
Feed points              The met5 pins at the west and east edges
=======================  ====================================================

The block's 3% counts from its own pins. The chip's grid drops further on the
way to those pins, and the two drops add, so the chip level must hold its own
drop at the block's pins to its total budget less the block's 3%. The
integration notes give the chip's side. The IR analysis needs a routed block
and has not run yet.

7. Clock trees
--------------

7.1 Core clock
~~~~~~~~~~~~~~

The core tree is rooted at the ``core_clk`` pin on the south edge (section
5.4). It serves 6,467 flops, 16 clock gates and the 20 clock pins of the
macros, as counted in the synthesized netlist. The clock tree stage builds it
after the scan chains are stitched, with sink clustering and clock nets on met3
and met4, and with the slow and fast corners loaded.

The tree builder would put the macro clock pins on a tree of their own, clocked
later than the flops that capture their read data. The
macro clock pins are therefore taken off the clock before the tree is built.
Afterwards each is driven from the leaf that clocks most of its own capture
flops: a twin of that leaf's buffer, placed beside it and fed from the same
net, drives a second buffer beside the macro's clock pin. A clock pin can lie
at the far end of the macro's data edge, and as one more load on the leaf
its wire slowed the edges of every capture flop there (run R016: 129 clock
pins over 150 ps at the typical corner, worst 412 ps). The macro is clocked
one buffer stage later than its capture flops, 0.1 to 0.6 ns at ss with
placement parasitics.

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

7.2 Word clock
~~~~~~~~~~~~~~

The word tree is rooted at the ``word_clk`` pin in the west end of the south
edge. It serves only the write side of the elastic buffer, which lies in the
west end: the ingress port registers, the 16 entries, the write pointer and
the word domain's synchronizers. This is 1,254 flops and 16 clock gates in the
synthesized netlist.

7.3 Clock gates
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
``psf_merge``    8      core_clk    One rule's group mask and rule fields
``psf_merge``    6      core_clk    One trigger pattern's group number
``psf_pattern``  1      core_clk    The pattern and care mask of one trigger pattern
===============  =====  ==========  ==========================================================

7.4 Uncertainty and derates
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
flop's ``SCD`` holds its own output. The scan stage replaced 7,794 flops: 7,351
``sdfxtp_1``, 441 ``sdfrtp_1`` and 2 ``sdfstp_1`` (scan report).

The chains are stitched by location after detailed placement. Each clock
domain is cut from west to east into stripes of equal flop count, one for each
of its chains. A chain runs north and south in turn through strips 55 um wide,
an even number of them, so that it starts and ends on the south edge near its
pins and crosses between the macro rows only in short steps. Chains never mix
clocks, so no lockup latch is needed. The chains are listed below, with flop
counts from the synthesized netlist.

=======  ==========  ================  ==========================
Chain    Clock       Flops             Pins (section 5.4)
=======  ==========  ================  ==========================
0, 1     word_clk    About 627 each    West end
2        core_clk    About 1,078       Channel 1
3        core_clk    About 1,078       Channel 2
4        core_clk    About 1,078       Channel 3
5        core_clk    About 1,078       Channel 4
6, 7     core_clk    About 1,078 each  East end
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
in every mode. The modes are listed below.

=======  ==============  ==============  =========  ===========
Mode     core_clk        word_clk        scan_en    test_mode
=======  ==============  ==============  =========  ===========
func     13.888 ns       13.333 ns       0          0
shift    40 ns           40 ns           1          1
capture  40 ns           40 ns           0          1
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
``scan_en``                         both        Input 10.0 ns           Held by case analysis in every mode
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
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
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
paths into every ``SCD`` pin and the reset bypass under ``test_mode``. In that
set the paths from ``scan_en`` itself are false, because ``scan_en`` holds
steady through each shift and each capture, and every mode of sign-off fixes
it by case analysis. Sign-off never reads this set.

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
is clocked from its capture flops' leaf through two more buffers (section
7.1), so it comes up to 0.6 ns after them, which this budget also covers.
What is left must also cover the amount by which the macro at
ss_100C_1v60 is slower than its typical view, which no view of the kit states.
Hold is checked against the rising edge half a cycle before the data change,
so it has about half a period in hand. The address and controls have a full
cycle from the window register through the hash to the macro pins, and a setup
time of 0.103 ns in the typical view. The sign-off run of R016 times these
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

The flow has run from synthesis to GDS on the netlist of run R016, whose
global route still overflows. That netlist still had the comparator array in
the west end, and no run has yet placed the trigger patterns in the columns.
The stages and checks are listed below
with the run that gives their figures. Timing through the macros rests on
their typical view, so every figure below that includes a macro path is an
estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Stage or check
     - State
     - Figures
   * - Synthesis
     - Run
     - 43,779 cells including the 10 macros, 331,176 um² of standard cells.
       The comparator array, mapped for area, takes 12,801 cells (R016)
   * - Floorplan and power grid
     - Run
     - Section 5.1, and 122 met5 pins per net with every shape connected
   * - Scan replacement and stitching
     - Run
     - 7,721 scan flops in chains of 627, 627 and 1,077 or 1,078 flops.
       The scan shift simulation passes on the final netlist (R016)
   * - Placement
     - Run
     - 73,008 cells with taps, 486,579 um², utilization 0.267. Setup WNS
       +0.716 ns and hold WNS +0.278 ns at ss after detailed placement, with
       ideal clocks (R016)
   * - Flow, floorplan and SRAM driver checks
     - Passed
     - Every endpoint timed in some mode, no unmatched constraint, macros
       legal, supplies connected, 70 floorplan items with three open
       (utilization, aspect ratio, cells centred on an SRAM), 315 registers
       behind the SRAM inputs with no asynchronous reset (R016)
   * - Early sign-off
     - Passed
     - placement, constrained, exceptions and sdc (R016)
   * - Clock trees
     - Run
     - core_clk 4.173 to 4.912 ns at the flops (skew 0.738 ns), word_clk
       2.669 to 3.009 ns, port registers within 0.084 ns, macros 0.16 to
       0.86 ns after their capture flops, with placement parasitics on the
       final database. Setup +0.501 ns and hold +0.087 ns after the tree
       step, 481 hold buffers (R016)
   * - Global route
     - Overflows
     - 44,662 after ten rounds of congestion repair, usage 58%. Repair on
       the global route took setup from −3.178 to −0.885 ns and hold from
       −0.130 to +0.013 ns with global route parasitics (R016). The trial
       route after placement left 34,426
   * - Detailed route
     - Markers
     - Two rounds on the overflowing global route, without antenna repair,
       left 245,247 router violations, most of them shorts, and 1,008
       antenna nets, after 86 minutes at 14 threads (R016). Fill and GDS
       follow
   * - Sign-off netlist checks
     - Passed
     - size, structure, equiv, crossings, gatesim (24 of 24) and rtl on the
       routed database (R016)
   * - Fill, GDS, IR drop, timing and layout sign-off
     - Run, open
     - The full sign-off run on the routed database: static IR drop 0.86%
       on VPWR and 0.74% on VGND; setup −2.272 ns at ss in func (89
       endpoints) and hold −0.009 ns at tt (1 endpoint), met at ss and ff;
       slew, capacitance, clock slew and antenna misses; LVS with 1,221
       shorts and 27,017 wires on the macros' inner met1; DRC with 19 rule
       items failing; verdict SIGNOFF OPEN with every miss in
       ``signoff/pending`` (R016)
