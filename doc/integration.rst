.. ============================================================================
.. integration.rst  Chip integration of the filter block
.. ============================================================================

==========================================
Zapala-PSF Payload Pattern-Search Filter
==========================================

Integration Notes
=================

1. Block
--------

The filter is delivered as one hard block, ``psf``, with ten SRAM macros
inside. The analyzer carries two of them, one for each direction of the link.
The present die is 2,673.24 um by 1,512.32 um, with a core of 2,667.72 um
by 1,506.88 um (floorplan report of run R009). Its height is fixed by the two
macro rows, and its width follows the cell area of each synthesis, as the
design specification derives in section 5.1. The core sits 2.76 um and
2.72 um inside the die, and the pins lie on the die edge. Signals inside the
block use met1 to met4, and the power grid covers it on met4 and met5, so
chip-level signals must be routed around it.

2. Hand-off views
-----------------

The block is handed over as the views below. A view is ready only once its rule
has run on the signed-off database, and none has yet.

==========  ================================================  ==============  ========================================
View        Content                                           Make target     State
==========  ================================================  ==============  ========================================
GDS         Layout with the kit's cell and SRAM layouts       ``gds``         Rule written, not yet reachable from
                                                                              the top-level make, not built
LEF         Outline, pins and obstructions                    None            No rule yet
Liberty     Port timing at the slow and fast corners          None            No rule yet
Netlist     Routed netlist without fill and taps              ``finish``      Rule written, not yet reachable from
                                                                              the top-level make, not built
SPEF        Extracted parasitics                              None            No rule yet
SDC         Constraints of the func, shift and capture modes  None            The three mode files are kept in the
                                                                              repository, and no rule yet writes a
                                                                              hand-off copy
==========  ================================================  ==============  ========================================

The synthesized netlist (``make synth``) is built, but it has no scan chains
and no placement, so it serves only early chip-level checks.

3. Pins
-------

Pins follow the data flow from west to east. Every input is assumed to be
driven by ``sky130_fd_sc_hd__buf_4``, every output to load 20 fF, and each port
has a register next to its pin. The sides are listed below. The spans of each
group are given in the design specification, section 5.4.

=============  =====  ===========================================================================
Side           Layer  Pins
=============  =====  ===========================================================================
West           met3   ``ingress_*``, ``hdr_*``
East           met3   ``egress_*``, ``result_*``
South          met2   ``word_clk``, ``word_rst_n``, ``core_clk``, ``core_rst_n``, ``scan_en``,
                      ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
West and east  met5   ``VPWR``, ``VGND``
=============  =====  ===========================================================================

The interface budgets count from the mean clock arrival at the block's
registers. The chip must therefore time its paths to the block against that
mean, which the block's Liberty will carry once the clock tree is built.

=================================  ==========  ======================
Ports                              Clock       Budget outside
=================================  ==========  ======================
``ingress_*``                      word_clk    Input 6.0 ns
``hdr_*``                          word_clk    Input 7.3 ns
``egress_*``, ``result_*``         core_clk    Output 5.3 ns
``scan_in``, ``scan_out``          both        10.0 ns in shift
=================================  ==========  ======================

4. Supplies and IR drop
-----------------------

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the
macros. Every met5 strap of the block ends in a supply pin at both the west and
the east edge, 122 pins for each net (power grid stage log of R016), and the chip's
grid should meet the block there on met5.

The static drop is shared between the levels because the drops add. Of the
3% of the supply on each rail, the block takes 2.0% (36 mV), counted from its
own supply pins with 5 mW for each SRAM macro, and the chip's grid must hold
its drop up to the block's pins to 1.0% (18 mV), with both filters drawing
current at once (design specification, section 6.3). The block draws about
79 mA on each rail at the workload's power, 50 mA of it in the macros.

5. Clocks and resets
--------------------

The two clocks are asynchronous to each other, and the block assumes no phase
relation between them. Their sources are listed below.

============  =====================================  ==================================================
Clock         Frequency                              Source
============  =====================================  ==================================================
``core_clk``  72 MHz, 75 MHz in the next stepping    The chip's core clock, which both filters can share
``word_clk``  75 MHz                                 The word clock of the filter's own direction
============  =====================================  ==================================================

Each reset is active low and is asserted asynchronously. It is released through
a two-stage synchronizer in its own domain. No order is required, and either
reset may be asserted alone while the other domain runs. Both clocks must run
for a reset to finish, because the buffer is emptied by a handshake between the
two domains. The cases are listed below, as the interface specification states
them in section 8.

=================  ==================================================  ===========================================
Reset              Effect                                              Ready again
=================  ==================================================  ===========================================
Both               Registers at their reset values, buffer empty       As for each reset alone, counted from the
                                                                       later release
``word_rst_n``     Buffer emptied, a packet half read out is closed    A start word is accepted no later than 16
                   with a truncation mark and ``result_error``         ``word_clk`` cycles after release
``core_rst_n``     Egress and result outputs at 0, words inside the    A start word is accepted no later than 16
                   pipeline lost, buffer emptied                       ``word_clk`` cycles after release
=================  ==================================================  ===========================================

The recovery bounds hold with ``core_clk`` at 72 MHz or faster. The table and
the configuration fields without a reset value keep their contents through
either reset. The block bounds the path from each reset pin to its flops at
10 ns. Under ``test_mode`` the reset pins drive the flops' asynchronous clears
directly, and the tester's reset timing must allow for that bound.

6. Two filters per analyzer
---------------------------

The analyzer taps both directions of the link and carries one filter for each.
The pins of the two filters are connected as listed below.

===========================================  ====================================================
Pins                                         Connection
===========================================  ====================================================
``ingress_*``, ``word_clk``                  The deserializer of the filter's own direction
``word_rst_n``                               The reset of that direction's word domain
``hdr_*``                                    The classifier of the filter's own direction
``egress_*``, ``result_*``                   The downstream path of that direction
``core_clk``, ``core_rst_n``                 Can be shared by both filters
``scan_en``, ``test_mode``                   Can be shared by both filters
``scan_in``, ``scan_out``                    Eight chains for each filter, sixteen in all
===========================================  ====================================================

Each filter is configured separately, through packets on its own ingress
stream, and answers on its own egress stream (section 9).

7. Steppings
------------

The base stepping runs the core at 72 MHz, and the next stepping at 75 MHz.
A 32-bit word takes 40 bits on the line under 8b/10b coding, so a link carries
one word for every 40 bits of its line rate. The rates are listed below.

==========  ============  ==============  ===================
Stepping    ``core_clk``  Link            Words per second
==========  ============  ==============  ===================
Base        72 MHz        Up to 2.5 Gb/s  62.5 million
Next        75 MHz        3 Gb/s          75 million
==========  ============  ==============  ===================

The next stepping is a timing change of the base database. Its outline, pins,
macros, flops and clock tree stay as they are, and at most 3% of its instances
are added, resized or moved. A chip floorplan and pin plan made for one
stepping therefore serve the other. The netlist, SPEF, Liberty and GDS differ.
The ports, registers and the latency of 12 ``core_clk`` cycles are the same in
both. On a faster link the base stepping's buffer can fill, and packets are
then truncated as the interface specification states in section 4.2.

8. Test
-------

Every flop is a scan flop on one of eight chains, and each clock gate is open
while ``scan_en`` is 1. Both clocks come from their own pins in every mode, and
no chain mixes clocks, so no lockup latch is needed. The modes are listed below.

=======  =========  ===========  ===========================================
Mode     scan_en    test_mode    Use
=======  =========  ===========  ===========================================
func     0          0            Normal operation
shift    1          1            Chains shift at 25 MHz
capture  0          1            Functional capture at 25 MHz
=======  =========  ===========  ===========================================

Chains 0 and 1 are clocked by ``word_clk`` and hold about 627 flops each.
Chains 2 to 7 are clocked by ``core_clk`` and hold about 1,090 flops each, so
one load takes about 43.6 µs. These counts come from the synthesized netlist
and are fixed when the chains are stitched. With ``test_mode`` at 1 the reset
synchronizers are bypassed, so that the tester controls both resets directly.
``test_mode`` must be 0 in normal operation.

9. Configuration loader
-----------------------

The filter is configured in-band by packets whose start word carries K28.1 in
byte 0 (interface specification, section 7). The chip must be able to insert
such packets into each filter's ingress stream, and collect the answer packets
from its egress stream. The loader that builds them has the duties below, in
this order.

=====  =============================================================================
Step   Duty
=====  =============================================================================
1      Choose a seed and derive the 24 rows of the hash matrix (``HASH_ROW``) from
       it, so that no two table patterns give the same index. This is the
       perfect-hashing scheme of the string-matching technical report, section
       5.5.1. A pattern that still collides, or whose first three bytes do not all
       have their care bits set, goes to the trigger pattern array instead
       (8 patterns of 12 bytes in this release).
2      Write every table entry, all five slices of all 512, with the valid bit 0
       in unused entries. Each pattern goes to the index that its first three
       bytes give under the chosen rows. The table's contents are random after
       power-up and are kept through a reset.
3      Write the trigger patterns, the header masks, the group masks and the
       rules.
4      Set ``CONTROL.TABLE_ENABLE`` only after every table entry has been
       written.
5      Check each answer. Bit 29 of a command's echo marks an address that no
       register has.
=====  =============================================================================

A configuration packet takes effect whole, between the packet before it and
the packet after it. A table rewritten over several configuration packets must
have ``TABLE_ENABLE`` cleared first, because the data packets between them
would otherwise be searched in a partly written table.
