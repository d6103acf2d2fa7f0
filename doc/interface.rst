.. ============================================================================
.. interface.rst  Ports, registers and behaviour seen at the pins
.. ============================================================================

==========================================
Zapala-PSF Payload Pattern-Search Filter
==========================================

Interface Specification
=======================

1. Function
-----------

The filter receives one direction of a SAS, SATA or PCIe link as 32-bit words
with K flags on the word clock. Fill and idle words are dropped on entry. The
stored words leave on the egress port on the core clock, word for word and a
fixed 12 core cycles after they are read out of the elastic buffer. While the
words pass, the payload bytes of each packet are searched at every byte
position for the patterns held in the hashed table and in the trigger pattern
array. Each hit sets one bit of a 64-bit group vector for the packet. At the
end of the packet eight rules combine the group vector with the header-match
vector of the upstream classifier, and the packet's last egress word carries
the result (keep, trigger and error).

Configuration packets arrive in-band on the same ingress port. They are not
searched. Each command is executed as the packet passes, and the packet leaves
on the egress port with every data word replaced by the answer.

2. Ports
--------

Every port is listed in the table below. Ingress and header-match ports are
sampled on the rising edge of ``word_clk``. Egress and result ports are driven
from registers on the rising edge of ``core_clk``.

======================  =====  ==========  =============================================
Port                    Dir    Clock       Description
======================  =====  ==========  =============================================
``ingress_valid``       in     word_clk    Word present
``ingress_data[31:0]``  in     word_clk    Four characters, byte 0 in bits 7:0 is first
``ingress_k[3:0]``      in     word_clk    K flag of each byte
``ingress_sop``         in     word_clk    First word of a packet
``ingress_eop``         in     word_clk    Last word of a packet
``hdr_valid``           in     word_clk    Header-match vector valid
``hdr_match[31:0]``     in     word_clk    Header-match vector of the classifier
``egress_valid``        out    core_clk    Word present
``egress_data[31:0]``   out    core_clk    Word, or configuration answer
``egress_k[3:0]``       out    core_clk    K flags as received
``egress_sop``          out    core_clk    First word of a packet
``egress_eop``          out    core_clk    Last word of a packet
``result_keep``         out    core_clk    Keep the packet (valid with ``egress_eop``)
``result_trigger``      out    core_clk    Trigger (valid with ``egress_eop``)
``result_error``        out    core_clk    Truncated packet or no header vector
``core_clk``            in                 Core clock, 72 MHz (75 MHz after the ECO)
``word_clk``            in                 Word clock, at most 75 MHz, asynchronous
``core_rst_n``          in     async       Core domain reset, active low
``word_rst_n``          in     async       Word domain reset, active low
``scan_en``             in     async       Scan shift enable, 0 in functional mode
``test_mode``           in     async       Test mode, 0 in functional mode
``scan_in[7:0]``        in     scan        Scan chain inputs
``scan_out[7:0]``       out    scan        Scan chain outputs
======================  =====  ==========  =============================================

The streams are valid-only. There is no back-pressure in either direction.
``egress_data``, ``egress_k``, ``egress_sop`` and ``egress_eop`` are 0 on
every cycle in which ``egress_valid`` is 0. ``result_keep``,
``result_trigger`` and ``result_error`` are 0 on every cycle in which
``egress_valid`` and ``egress_eop`` are not both 1.

3. Words, primitives and payload
--------------------------------

Byte *i* of a word is ``data[8i+7:8i]`` with K flag ``k[i]``. Byte 0 is first
on the link. The K characters that the filter decodes are listed below.

=========  =======  ===============================================
Character  Value    Use
=========  =======  ===============================================
K28.5      ``BC``   First byte of a primitive (ALIGN, SAS primitives)
K28.3      ``7C``   First byte of a primitive (SATA primitives)
K28.1      ``3C``   First byte of a configuration start word
=========  =======  ===============================================

A word is a *primitive* when ``k[0]`` is 1 and byte 0 is K28.5 or K28.3. A
word is ALIGN when it is a primitive led by K28.5. A word is CONT when
``data`` is ``9999AA7C`` and ``k`` is ``0001`` (K28.3 D10.5 D25.4 D25.4).

A *payload byte* is a byte whose K flag is 0 in a stored word of a data packet
that is not a primitive. The payload of a packet is the sequence of its payload
bytes in stream order, byte 0 of each word first. For example a PCIe TLP whose
start word is ``[K27.7, seq, seq, h0]`` contributes three payload bytes from
that word, and a SATA start of frame (K28.3 D21.5 D23.1 D23.1) contributes none.

4. Ingress and the elastic buffer
---------------------------------

4.1 Fill drop
~~~~~~~~~~~~~

The write side keeps an *open* bit, set while a packet is being stored, and a
*CONT* bit.
Every word with ``ingress_valid`` at 1 is handled by the first matching row of
the table below. A word with ``ingress_valid`` at 0 is ignored.

===  ========================================================  =================================================
Row  Condition                                                 Action
===  ========================================================  =================================================
1    ``ingress_sop`` is 1                                      Start of packet (section 4.2); CONT bit cleared
2    Packet not open (open bit 0)                              Dropped; CONT bit set if CONT, cleared if another primitive other than ALIGN
3    ``ingress_eop`` is 1                                      End of packet (section 4.2); CONT bit cleared
4    Primitive                                                 Dropped; CONT bit set if CONT, cleared unless ALIGN
5    CONT bit is 1                                             Dropped (scrambled filler after CONT)
6    otherwise                                                 Stored as a packet word
===  ========================================================  =================================================

A start or end word is never dropped as filler, whatever the CONT bit, and a
start word ends the CONT state. A configuration packet sent while a SATA link
idles in CONT is therefore stored whole.

4.2 Storage, overflow and the truncation mark
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer holds 16 entries. The write side counts an entry as free once it
has seen the read side's pointer pass it (section 4.4). One entry is always
kept for a truncation mark, so a word that leaves the packet open needs two
free entries and an end word needs one.

=====================================  ==========================================================================
Event                                  Outcome
=====================================  ==========================================================================
Start word, packet not open            Stored if two entries are free, and the packet is open. Otherwise the
                                       whole packet is dropped by row 2 of section 4.1, with no mark.
Start word, packet open                A truncation mark is stored in its place and ends the open packet.
                                       The packet is closed, so the new packet is dropped too.
Packet word, two entries free          Stored.
Packet word, fewer than two free       A truncation mark is stored in its place and closes the packet, so
                                       the rest of it is dropped.
End word, packet open                  Stored (an entry is always free). The packet is closed.
=====================================  ==========================================================================

A start word that is also an end word is a one-word packet and follows the
start-word rows, so it is stored only if two entries are free. A truncation mark is an end word with data 0, K flags 0 and
no payload, and its packet's result has ``result_error`` set. Every packet read
out of the buffer therefore has exactly one start word and one end word.

4.3 Header-match vector
~~~~~~~~~~~~~~~~~~~~~~~

``hdr_valid`` and ``hdr_match`` are sampled on the same ``word_clk`` edge as
the packet's end word and are stored with it. If ``hdr_valid`` is 0 at that
edge, the packet's header vector is taken as all zeros and ``result_error`` is
set. A truncation mark has no header vector, so its packet is judged with *H*
all zeros. ``hdr_valid`` and ``hdr_match`` are ignored on every other edge.

4.4 Crossing timing
~~~~~~~~~~~~~~~~~~~

The ingress ports are sampled into port registers at a ``word_clk`` edge, and
a word that is stored is written into the buffer at the next ``word_clk`` edge,
*W*. The pointers cross between the clocks in Gray code through two-stage
synchronizers. The read side loads one word into its read register at every
``core_clk`` edge at which the buffer holds a word that it can see. A word
written at *W* can be seen from the second ``core_clk``
edge strictly after *W*, and is loaded into the read register at the third
``core_clk`` edge strictly after *W*, or one cycle after the word before it,
whichever is later. An entry freed at a ``core_clk`` edge *R* counts as free on
the write side from the second ``word_clk`` edge strictly after *R*: a word
sampled into the port registers at that edge or later is judged with the
entry free, and is written at the following edge.

5. Search
---------

5.1 Positions
~~~~~~~~~~~~~

Every payload byte position *i* of a data packet (0 to *n*-1 for a payload of
*n* bytes) is searched, four positions per core cycle. A byte at position *i*
+ *j* with *i* + *j* >= *n* is *absent*. Patterns never match across the end of
a packet, nor across a truncation mark.

5.2 Hashed table
~~~~~~~~~~~~~~~~

The table holds 512 entries, each with a 16-byte pattern, a care bit for each
byte, a 6-bit group number and a valid bit. For position *i* the hash index is

    index = XOR of ``HASH_ROW[b]`` over every bit *b* (0 to 23) that is 1 in
    ``{p[i+2], p[i+1], p[i]}``

where *p* is the payload and an absent byte counts as 0. Entry *index* hits at
position *i* when the table is enabled (``CONTROL.TABLE_ENABLE``), the entry is
valid, and for each byte *j* from 0 to 15 either its care bit is 0, or byte
*i* + *j* is present and equals pattern byte *j*. The loader chooses hash rows
under which the table's patterns do not collide (the string-matching technical
report, section 5.5.1), so each position needs one lookup.

5.3 Trigger patterns
~~~~~~~~~~~~~~~~~~~~

``TRIGGER_PATTERNS`` patterns (6 in this release) each hold 12 pattern bytes,
a care mask of 96 bits, a 6-bit group number and an enable bit. Pattern *t*
hits at position *i* when it is enabled, and for every bit *b* from 0 to 95
whose care bit is 1 byte *i* + *b*/8 is present and its bit *b* mod 8 equals
pattern bit *b*. Bit *b* of the pattern is bit *b* mod 8 of pattern byte *b*/8.

5.4 Group vector and rules
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every hit at any position of a packet sets bit *g* of the packet's group
vector, where *g* is the group number of the entry or pattern that hit. The
vector starts at 0 for every packet. After the packet's last position each of
the eight rules is evaluated with the vector *G* and the header vector *H*.

==============  ==================================================================
Term            Value
==============  ==================================================================
group term      ``GROUP_ALL`` = 0: (*G* & ``GROUP_MASK``) != 0; = 1: (*G* & ``GROUP_MASK``) == ``GROUP_MASK``
header term     ``HEADER_ALL`` = 0: (*H* & ``HEADER_MASK``) != 0; = 1: (*H* & ``HEADER_MASK``) == ``HEADER_MASK``
rule fires      ``ENABLE`` and, by ``COMBINE``: 0 group term, 1 header term, 2 both, 3 either
==============  ==================================================================

``result_keep`` is the OR of ``KEEP`` over the rules that fire, and
``result_trigger`` the OR of ``TRIGGER``. With no rule firing the packet is not
kept. ``result_error`` is 1 for a truncated packet and for a packet whose
header vector was not valid.

6. Egress
---------

Every word read out of the buffer leaves on the egress port exactly 12
``core_clk`` cycles after it was loaded into the read register, with the same
gaps between words as at the read register. Only a configuration packet's data
words change (section 7). A data packet's end word carries its result on
``result_keep``, ``result_trigger`` and ``result_error``. A configuration
packet's end word carries ``result_keep`` 1, ``result_trigger`` 0, and
``result_error`` 1 only if the packet was truncated. The latency does not
depend on the packet's length, content or spacing, and the throughput is one
word, or four bytes at every position, per core cycle.

7. Configuration
----------------

7.1 Packets and answers
~~~~~~~~~~~~~~~~~~~~~~~

A configuration packet is a packet whose start word has ``k[0]`` 1 and byte 0
K28.1. The start word is a marker and is echoed. The words after it alternate
between a command word and a data word, and the packet ends on any of them.

=============  =========  =================================================
Word           Bits       Meaning
=============  =========  =================================================
Command        31         1 write, 0 read
Command        30:16      Ignored
Command        15:0       Register address
Data           31:0       Value to write, ignored for a read
=============  =========  =================================================

A command is executed when its data word passes. A command word with no data
word after it in the packet is not executed, and neither is one whose data
word is replaced by a truncation mark. The answer packet has the same
length as the request, and its start and end flags, K flags and gaps are those
of the request.

================  ===============================================================
Word              Answer
================  ===============================================================
Start word        Unchanged
Command           Bit 31 and bits 15:0 unchanged, bit 29 1 if no register has the address, other bits 0
Data              The register's value after the command, unused bits 0; 0 if no register has the address
Truncation mark   Unchanged (data 0)
================  ===============================================================

A write to a read-only bit is ignored. Each register is written at the point
of the pipeline where it is used, so a configuration packet takes effect
exactly between the packet before it and the packet after it. Every data
packet ahead of it is searched and judged with the old contents, every packet
behind it with the new, and a counter read in it counts every packet ahead of
it and none behind.

7.2 Register map
~~~~~~~~~~~~~~~~

Addresses are in 32-bit words. *t* is a trigger pattern (0 to
``TRIGGER_PATTERNS``-1), *r* a rule (0 to 7), *e* a table entry (0 to 511) and
*s* a slice (0 to 4).

========================  =================  ======  =====================================================
Address                   Register           Reset   Fields
========================  =================  ======  =====================================================
``0000``                  CONTROL            0       0 ``TABLE_ENABLE``
``0004``                  PACKETS            0       Data packets given a result
``0005``                  KEPT               0       Data packets with ``result_keep``
``0006``                  TRIGGERED          0       Data packets with ``result_trigger``
``0007``                  ERRORS             0       Data packets with ``result_error``
``0100`` + *b*            HASH_ROW *b*       none    8:0 row *b* of the hash matrix, *b* = 0 to 23
``0200`` + 16 *t*         PATTERN *t* 0      none    Pattern bytes 3 to 0, byte 0 in 7:0
``0201`` + 16 *t*         PATTERN *t* 1      none    Pattern bytes 7 to 4
``0202`` + 16 *t*         PATTERN *t* 2      none    Pattern bytes 11 to 8
``0204`` + 16 *t*         CARE *t* 0         none    Care bits 31 to 0
``0205`` + 16 *t*         CARE *t* 1         none    Care bits 63 to 32
``0206`` + 16 *t*         CARE *t* 2         none    Care bits 95 to 64
``0208`` + 16 *t*         TRIGGER *t*        0       8 ``ENABLE``, 5:0 ``GROUP`` (no reset)
``0400`` + 8 *r*          GROUP_MASK *r* 0   none    Groups 31 to 0
``0401`` + 8 *r*          GROUP_MASK *r* 1   none    Groups 63 to 32
``0402`` + 8 *r*          HEADER_MASK *r*    none    Header-match bits 31 to 0
``0403`` + 8 *r*          RULE *r*           0       0 ``ENABLE``, 1 ``KEEP``, 2 ``TRIGGER``, 4:3 ``COMBINE``, 5 ``GROUP_ALL``, 6 ``HEADER_ALL``
``8000`` + 8 *e* + *s*    TABLE *e* *s*      none    Slice *s* of entry *e* (section 7.3)
========================  =================  ======  =====================================================

A register with reset value 0 clears every field that is not marked no reset.
Fields marked with no reset keep their value through a reset and are unknown
after power-up. The counters wrap at 2^32 and take the written value on a write.

The trigger patterns take 16 addresses each from ``0200``, and the pattern
space ends at ``02FF``. With 6 patterns the last one is pattern 5 at ``0250``
to ``0258``, and no register has an address from ``0260`` (``0200`` + 16 ×
``TRIGGER_PATTERNS``) to ``02FF``. A read or write of one of these addresses
is answered as for any address without a register (section 7.1), with bit 29
of the command word's answer set to 1 and the data word answered with 0. A
write there changes no register, so a pattern past the last one can never be
enabled or hit.

7.3 Table entry layout
~~~~~~~~~~~~~~~~~~~~~~

Each table entry is five 32-bit slices. A write goes to both copies of the
table, and a read returns the slice from the first copy. Bits 23:0 of slice
*s* hold pattern bytes 3 *s* to 3 *s* + 2 (byte 3 *s* in 7:0), and bits 26:24
their care bits. The remaining bits are assigned as follows.

=====  =========  ===========================
Slice  Bits       Field
=====  =========  ===========================
0      31:27      Pattern byte 15, bits 4:0
1      29:27      Pattern byte 15, bits 7:5
1      30         Care bit of byte 15
3      31:27      Group number, bits 4:0
4      27         Group number, bit 5
4      28         Valid
=====  =========  ===========================

All other bits are stored and read back but have no effect. The table's
contents are kept through a reset and are random after power-up, so
``TABLE_ENABLE`` must be set only once every entry has been written.

8. Resets
---------

8.1 Reset of both domains
~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset pin is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The buffer's pointers are cleared by a
handshake between the two domains (section 8.4), so the buffer is empty after
either reset. After both resets every register with a reset value in
section 7.2 holds it, the egress and result outputs are 0, and the buffer is
empty. ``scan_out`` is not defined by reset.

8.2 Word domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``word_rst_n`` is low and until the flush handshake has finished, every
ingress word is dropped. Whether the word sampled at the last ``word_clk`` edge
before the fall is stored is free. The write side enters reset at the first
``word_clk`` edge after the fall and raises its flush request at the second.
The read side sees the request through a two-stage synchronizer and stops at
the third or fourth ``core_clk`` edge after the request is raised (the third to
sixth after the fall, with ``word_clk`` at 75 MHz and ``core_clk`` at 72 MHz).
Words loaded before then leave normally, and a packet then open ends with the
truncation mark at that edge, so it leaves the egress port with an end word
and ``result_error`` 1. Every word still in the buffer is discarded. Packets
already read out of the buffer finish normally. The registers and the table
keep their values.

A start word sampled at the 16th rising ``word_clk`` edge after the release,
or later, is accepted, with ``core_clk`` running at 72 MHz or faster. A packet
whose start word arrives before that is dropped whole, and a packet is never
stored in part because of a reset.

8.3 Core domain reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``core_rst_n`` is low the egress and result outputs are 0, words inside
the core pipeline are lost, and a packet partly sent on the egress port is not
completed. The write side stops storing, discards the buffer's contents, closes
an open packet without a mark and drops words until the next start word that
arrives after the flush handshake has finished. A start word sampled at the
16th rising ``word_clk`` edge after the release of ``core_rst_n``, or later, is
accepted, with ``core_clk`` running at 72 MHz or faster. The table
contents and the configuration fields without a reset value are kept.

8.4 Flush handshake
~~~~~~~~~~~~~~~~~~~

A domain coming out of reset raises a flush request to the other domain,
which stops reading or writing the buffer, clears its own pointer
synchronously and acknowledges. A pointer is never cleared while the other
domain is using it, so no synchronizer samples a pointer in the middle of a
multi-bit change, and neither domain's running logic sees an asynchronous
clear from the other.

8.5 Test mode
~~~~~~~~~~~~~

With ``test_mode`` at 1 the reset synchronizers are bypassed and the reset
pins drive the asynchronous clears directly. A reset takes full effect only
if its pin stays low over two rising edges of its own clock. With
``scan_en`` at 1 every clock gate is open and the flops shift from
``scan_in`` to ``scan_out`` along eight chains. Chains 0 and 1 hold the word
domain and chains 2 to 7 the core domain.

9. Where requests meet
----------------------

The cases below can happen at the same time, on one address or one resource.
The outcome of each is fixed.

===================================================  =====================================================================
Case                                                 Outcome
===================================================  =====================================================================
A configuration command and a data evaluation        Evaluations are done in stream order, one per cycle. The command
                                                     has its own evaluation slot at a fixed time after it is read out
                                                     of the buffer, and no lookup is made in that slot.
A table write and a lookup of the same entry         A write goes through the first port of both copies in the
                                                     command's slot, so every lookup of a packet ahead of the
                                                     configuration packet sees the old entry and every lookup behind
                                                     it the new one.
Two commands to one register in one packet           Executed in packet order. The answer of each shows the value after
                                                     that command.
A table read and a table write in one packet         In packet order, as above.
A counter read and a packet's result                 The counter counts every data packet ahead of the configuration
                                                     packet and none behind it.
Overflow and a packet's end word                     An end word is always stored, since one entry is kept free.
Overflow and a start word                            The packet is dropped whole with no mark.
A start word inside an open packet                   A truncation mark replaces it and the new packet is dropped.
A configuration start word during CONT filler        Stored, and the CONT state ends (section 4.1).
Word reset with a packet half read out               A truncation mark ends it on the core side (section 8.2).
Core reset with a packet half written                The write side closes it without a mark and discards the buffer.
Reset of one domain while the other runs             No pointer changes under a running synchronizer (section 8.4).
Reset with a table write in flight                   The registers that drive the SRAM are reset synchronously, so only
                                                     the entry being written can be changed.
===================================================  =====================================================================

10. Performance
---------------

The figures below are the design's commitments. The testbench measures the
first two on every run that sends data.

=====================================  =========================
Figure                                 Value
=====================================  =========================
Latency, read register to egress       12 ``core_clk`` cycles
Throughput                             4 payload bytes per cycle
Ingress word rate                      Up to one per ``word_clk`` cycle, while the buffer does not overflow
Reset recovery, either domain          Start word accepted from the 16th ``word_clk`` edge after release
=====================================  =========================
