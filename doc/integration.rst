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
The die of run R035 is 2,787.38 um by 1,729.92 um, with a core of
2,781.86 um by 1,724.48 um placed 2.76 um and 2.72 um inside it. The height
is set by the two macro rows and the width by the cells at either end of the
data flow, as the design specification derives in section 5.1. Signals
inside the block use met1 to met4 and the power grid uses met4 and met5, so
chip-level wiring must go around the block. The pins lie on the die edge.

The R035 databases are not signed off. Setup and hold are met at 72 MHz on
the base and at 75 MHz on the ECO round 3 database, but their route still
has router markers, shorts and antenna violations, and 32 SRAM data inputs
break the slew limit at ss, as the design specification lists in section
11. Views written from them serve the chip floorplan, pin planning and
timing. They must not go into a chip sign-off or a tape-out database.
``make views`` wrote and read back every view of both R035 databases; the
view figures below are those of the R016 database and were not read again
on R035.

2. Hand-off views
-----------------

2.1 Views
~~~~~~~~~

``make views`` writes the views of the base database
(``build/flow/final.odb``) into ``build/views/base``. When an ECO round
has been built, it also writes the views of the last round's database
(``build/eco/round_N.odb``) into ``build/views/eco``. ``make signoff``
runs it as its last step. The views are build outputs and are not kept in
the repository. Each folder contains the files below.

=======  ===============================  =========================================  ==========================================
View     Files                            Content                                    Use at chip level
=======  ===============================  =========================================  ==========================================
GDS      ``psf.gds``                      Copy of the flow's final GDS (for an ECO   Merged into the chip layout for DRC, LVS
                                          round, the GDS beside its database)        and tape-out
LEF      ``psf.lef``                      Abstract from ``write_abstract_lef``       Chip floorplan, pin access and routing
                                          with outline, pins and li1 to met5
                                          covered as obstructions
Liberty  ``psf_ss_100C_1v60.lib``,        Timing model from ``write_timing_model``,  Chip timing at the slow, typical and
         ``psf_tt_025C_1v80.lib``,        one OpenROAD session per corner            fast corners
         ``psf_ff_n40C_1v95.lib``
Netlist  ``psf.v``                        Routed netlist without supply pins, fill   Gate-level simulation, equivalence and
                                          and taps                                   flat timing
Netlist  ``psf_pg.v``                     Routed netlist with ``VPWR`` and ``VGND``  Chip LVS and supply connection checks
                                          on every cell, fill and taps included
SPEF     ``psf_ss_100C_1v60.spef``,       Parasitics from ``extract_parasitics``     Flat timing with ``psf.v``
         ``psf_tt_025C_1v80.spef``,       with the kit's max, nom and min rules
         ``psf_ff_n40C_1v95.spef``
SDC      ``psf_func.sdc``,                Constraints of each mode, written by       Flat timing of the block inside the chip
         ``psf_shift.sdc``,               ``write_sdc`` after the database, the
         ``psf_capture.sdc``              slow corner's parasitics and the mode's
                                          own constraints were read
=======  ===============================  =========================================  ==========================================

The scripts are ``flow/views.tcl``, driven by the database, the output
folder and the corner or mode in environment variables, and
``flow/views.mk``. The cuts have no resistance in the technology LEF, so
the extraction gives them the kit's figures (9.3, 4.5, 3.41, 3.41 and
0.38 ohm for mcon and via to via4). With these the three SPEF files of the
R016 database equal those of its sign-off run except for the date line.

2.2 Timing models
~~~~~~~~~~~~~~~~~

Each model is written from the func constraints with the clocks propagated
through the built tree, so its arcs include the block's clock insertion
delay. The arcs carry no derate. A slow model written with the constraints'
derates removed had the same arcs as the one that ``make views`` writes.
The chip must therefore derate the ``psf`` cell like its own cells (0.95
early, 1.05 late).

The constraints are read without their ``set_driving_cell`` lines, because
``write_timing_model`` adds the driver's delay into every arc from an input,
the clock inputs included. The chip's own drivers and loads then count
once. With the drivers kept, the slow model's ``core_clk`` insertion and
``egress_valid`` clock-to-output came out 1.12 ns longer (5.548 and
5.710 ns).

Each corner is written in an OpenROAD session of its own. With several
corners loaded, the fast model would get the slow corner's clock-to-output
and hide hold misses at the chip level. The clock arcs of the R016 models
are listed below (``make views`` on the R016 database), with the
clock-to-output taken at the smallest load of the tables (0.5 fF).

====================================  =================  =================  =================
Arc                                   ss_100C_1v60       tt_025C_1v80       ff_n40C_1v95
====================================  =================  =================  =================
``core_clk`` insertion, min and max   3.213, 4.427 ns    1.837, 2.483 ns    1.221, 1.628 ns
``word_clk`` insertion, min and max   1.642, 2.012 ns    0.928, 1.120 ns    0.623, 0.744 ns
``egress_valid`` clock-to-output      4.582 ns           2.547 ns           1.670 ns
====================================  =================  =================  =================

Every port has a register next to its pin, so no port arc passes through an
SRAM and the models do not rest on the SRAM's typical-only view. Paths
inside the block that pass through a macro do, and flat timing with the
netlist and SPEF gives estimates for them.

2.3 Checks
~~~~~~~~~~

``make views`` ends with ``flow/check_views.tcl``, which reads every view
back into fresh OpenROAD sessions. Any failed item, any warning in the
session log and any view that is missing or empty fails the target. The
items and their results on the R016 database are listed below.

================  ============================================================  =================================
View              Item                                                          R016
================  ============================================================  =================================
GDS               Top cell ``psf``, same size as the abstract                   2,909.28 x 1,612.96 um
LEF               Each signal pin on its side (section 3) on met1 to met4,      138 pins, pass
                  supply pins only on met5 at both the west and east edges,
                  met1 to met4 obstructed over at least 99% of the die
Liberty           Same pins as the LEF, clock-to-output of ``egress_valid``     138 pins, pass (section 2.2)
                  falling from ss to tt to ff
Netlist           ``psf.v`` links with the same signal ports as the LEF         52,081 instances, 136 ports
Supply netlist    ``psf_pg.v`` links, every supply pin on ``VPWR`` or ``VGND``  254,930 instances,
                                                                                972,910 supply pins
SPEF              Each corner reads, and every driver without parasitics has    687 drivers without parasitics
                  no load                                                       at each corner, none loaded
SDC               Each file reads into its own timing mode with both clocks     pass
================  ============================================================  =================================

The check fails, as it must, on three damaged copies of the R016 views: a fast
model replaced by the slow one (``clock-to-output 4.58192 ns is not below
the slower corner's 2.54690 ns``), a typical SPEF cut short (``STA-1670
syntax error``), and an abstract with ``ingress_valid`` moved to the east
edge (``pin ingress_valid has a shape on the east side``). No ECO round
existed when these views were written. The ECO rules were run once with the
base database standing in as round 1, and gave the same views. The check
reads the views but does not time the chip with them, and the LEF is not
compared with the GDS beyond the outline.

The obstruction ends 1.71 um below the north edge of the die, at the
highest shape drawn. The chip must keep its own wiring at least that far
from the block's north edge.

3. Pins
-------

Pins follow the data flow from west to east. The sides and layers are listed
below, and the spans of each group are given in the design specification,
section 5.4.

=============  =====  ===========================================================================
Side           Layer  Pins
=============  =====  ===========================================================================
West           met3   ``ingress_*``, ``hdr_*``
East           met3   ``egress_*``, ``result_*``
South          met2   ``word_clk``, ``word_rst_n``, ``core_clk``, ``core_rst_n``, ``scan_en``,
                      ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
West and east  met5   ``VPWR``, ``VGND``
=============  =====  ===========================================================================

4. Port budgets
---------------

Every input is assumed to be driven by ``sky130_fd_sc_hd__buf_4`` and every
output to load 20 fF, and transitions at the pins must stay within 1.5 ns.
The budgets count from the mean clock arrival at the block's registers. The
chip must therefore time its paths to the block against that mean, which
the timing models carry as the clock insertion delay of section 2.2. The
delay that each budget allows outside the block is listed below.

=================================  ==========  ======================
Ports                              Clock       Budget outside
=================================  ==========  ======================
``ingress_*``                      word_clk    Input 6.0 ns
``hdr_*``                          word_clk    Input 7.3 ns
``egress_*``, ``result_*``         core_clk    Output 5.3 ns
``scan_in``, ``scan_out``          both        10.0 ns in shift
``scan_en``                        both        10.0 ns
=================================  ==========  ======================

Every minimum delay is 0. An input must therefore hold until the mean clock
arrival at the block's registers, and an output can change from that
arrival on.

5. Supplies and IR drop
-----------------------

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the
macros. Every met5 strap of the block ends in a supply pin 5 um long at both
the west and the east edge, 122 pins for each net in run R016, half on each
edge. The chip's grid must meet the block there on met5, at both edges. The
block is fed only at these pins, and the chip must not route met5 across it.

The static drop limit of 3% per rail counts from the chip's supply to the
cells. In the hierarchy the drops of the chip grid and of the block grid
add, so the limit is shared between the two levels. The shares are listed
below.

===========================  ==============  ============================================  ===================
Level                        Share per rail  Counted                                       Run R016
===========================  ==============  ============================================  ===================
Block                        2.0%, 36 mV     From the block's met5 pins to its cells       0.86% on ``VPWR``,
                                                                                           0.74% on ``VGND``
Chip                         1.0%, 18 mV     From the chip's supply to the block's pins,   Not analysed
                                             with both filters drawing at once
===========================  ==============  ============================================  ===================

The chip's share is what is left of the 3% once the block's share is taken.
The R016 figures come from sign-off's static analysis at the typical
corner, with the workload's activity and 5 mW for each SRAM macro, fed at
the pins above. Each filter drew 142.18 mW there, 50 mW of it for the
macros, which is about 79 mA on each rail at 1.80 V.

6. Clocks and resets
--------------------

The two clocks are asynchronous to each other, and the block assumes no phase
relation between them. Their sources are listed below.

============  =====================================  ==================================================
Clock         Frequency                              Source
============  =====================================  ==================================================
``core_clk``  72 MHz, 75 MHz in the next stepping    The chip's core clock, which both filters can share
``word_clk``  The link's word clock, at most 75 MHz  The word clock of the filter's own direction
============  =====================================  ==================================================

Both clocks enter on the south edge, ``word_clk`` in the west end and
``core_clk`` near the middle. The block's own trees start at these pins.
Each reset is active low and is asserted asynchronously. It is released
through a two-stage synchronizer in its own domain. No order is required,
and either reset may be asserted alone while the other domain runs. Both
clocks must run for a reset to finish, because the buffer is emptied by a
handshake between the two domains. A clock may stop only while a reset pin is
low. The reset finishes, and its recovery bound counts, once both clocks run
again. The cases are listed below, as the
interface specification states them in section 8.

=================  ==================================================  ===========================================
Reset              Effect                                              Ready again
=================  ==================================================  ===========================================
Both               Registers at their reset values, buffer empty       As for each reset alone, counted from the
                                                                       later release
``word_rst_n``     Buffer emptied, a packet half read out is closed    A start word sampled at the 16th rising
                   with a truncation mark and ``result_error``         ``word_clk`` edge after release, or later
``core_rst_n``     Egress and result outputs at 0, words inside the    A start word sampled at the 16th rising
                   pipeline lost, buffer emptied                       ``word_clk`` edge after release, or later
=================  ==================================================  ===========================================

The recovery bounds hold with ``core_clk`` at 72 MHz or faster. The table
and the configuration fields without a reset value keep their contents
through either reset. The block bounds the path from each reset pin to its
flops at 10 ns. Under ``test_mode`` the reset pins drive the flops'
asynchronous clears directly, and the tester's reset timing must allow for
that bound and hold each pin low over two rising edges of its clock.

7. Test
-------

Every flop is a scan flop on one of eight chains, and each clock gate is
open while ``scan_en`` is 1. Both clocks come from their own pins in every
mode, and no chain mixes clocks, so no lockup latch is needed. The modes
are listed below, each with its own SDC among the views.

=======  =========  ===========  ===========================================
Mode     scan_en    test_mode    Use
=======  =========  ===========  ===========================================
func     0          0            Normal operation
shift    1          1            Chains shift at 25 MHz
capture  0          1            Functional capture at 25 MHz
=======  =========  ===========  ===========================================

The chains of the stitched R016 database are listed below.

=======  ==========  ==================  =====================
Chain    Clock       Flops               Pins on the south edge
=======  ==========  ==================  =====================
0, 1     word_clk    627 each            West end
2 to 5   core_clk    1,077 to 1,078      Channels 1 to 4
6, 7     core_clk    1,077 to 1,078      East end
=======  ==========  ==================  =====================

One load of the longest chain takes 1,078 × 40 ns = 43.1 µs at 25 MHz. With
``test_mode`` at 1 the reset synchronizers are bypassed, so that the tester
controls both resets directly. ``test_mode`` and ``scan_en`` must be 0 in
normal operation. Both filters can share ``scan_en`` and ``test_mode``, and
each has its own eight chains.

8. Two filters per analyzer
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
stream, and answers on its own egress stream (section 10).

9. Steppings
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

The next stepping is a timing ECO of the base database. Its outline, pins,
macros, flops and clock tree stay as they are, and at most 3% of its
instances are added, resized or moved. A chip floorplan and pin plan made
for one stepping therefore serve the other. The views of the base stepping
are in ``build/views/base`` and those of the next in ``build/views/eco``.
The netlist, SPEF, Liberty and GDS differ between them, and the LEF should
not. The ports, registers and the latency of 12 ``core_clk`` cycles are
the same in both. On a faster link the base stepping's buffer can fill, and
packets are then truncated as the interface specification states in
section 4.2.

10. Configuration loader
------------------------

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
       (6 patterns of 12 bytes in this release). A trigger pattern matches the
       first 12 bytes of such a pattern, and a set that needs more than
       ``TRIGGER_PATTERNS`` of them cannot be loaded.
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
