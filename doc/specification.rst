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
``psf_window``          core        Queue copy and window bytes for a column
``psf_header``          core        Rules' header terms and header masks
``psf_hash``            core        Hash matrix and four H3 hash trees
``psf_table``           core        Five table columns, table commands
``psf_column``          core        Two macros of one slice, capture flops, slice compares
``psf_trigger``         core        Trigger pattern array at four offsets
``psf_merge``           core        Group vector, rules' group terms, counters, results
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
1      ``psf_ebuf``            Read register
2      ``psf_repack``          Dense word register, configuration flag, header terms
3-8    ``psf_evq``             Evaluation queue; the window register is loaded at the end of
                               stage 8 at the latest for a packet's last dense word, and
                               exactly then for a configuration word
9      ``psf_hash``            Window register, hash, SRAM address and commands
10     ``psf_column``          SRAM read, data captured at the end of the stage
11     ``psf_column``,         Slice compares and the west-to-east chain, trigger compares,
       ``psf_trigger``         hits registered at the end of the stage
12     ``psf_merge``           Group vector, rules, result; egress output register loaded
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
at stage 9. Evaluating loads the window register with the head and the four
entries after it, with bytes that are not in the head's packet marked absent.

Because a packet's last dense word can be one cycle late and then has four
words ahead of it in the queue, the last dense word of a packet is loaded into
the window register at the end of stage 8 at the latest. A configuration word
follows the last dense word of the packet ahead of it, so its fixed slot is
never taken.

The queue's contents are copied to each table column by a registered bus (push
valid, dense word, byte count, last flag, configuration flag, and the
evaluate strobe). ``psf_window`` keeps the copy beside the column and gives the
column's window bytes at stage 11. Only 39 signals cross the die for this.

4.4 Configuration command path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration words pass through the queue like data words. ``psf_evq`` keeps
the last command word, and a data word in the window register forms the
command: valid, write, address (16 bits) and data (32 bits). The command is
passed down the stages with the evaluation. ``psf_header`` forms the same
command at stage 2 from the words in the dense word register. Each register is
written at the stage where it is used.

=========  ==================================  =====================================
Stage      Registers                           Answer written into the delay line
=========  ==================================  =====================================
2          HEADER_MASK                         Stage 2, zero for every other address
9          HASH_ROW                            Stage 9
9, 10      TABLE (port 0 access at stage 9)    Stage 11
11         PATTERN, CARE, TRIGGER              Stage 11
12         CONTROL, counters, GROUP_MASK, RULE Stage 12
=========  ==================================  =====================================

The command word's answer (address echo and the unmapped flag) is written at
stage 2.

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

4.6 Trigger patterns and merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``psf_trigger`` compares each of ``TRIGGER_PATTERNS`` patterns against the
window at the four offsets at stage 11. ``psf_merge`` decodes the group number
of every hit, ORs them into the packet's group vector, and on the last dense
word evaluates the rules' group terms with the header terms that came through
the queue, pushes the result and clears the vector.

5. Floorplan, power and clock tree
----------------------------------

The floorplan, power grid, clock tree and scan sections follow the
implementation.
