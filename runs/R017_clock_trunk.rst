.. ============================================================================
.. R017_clock_trunk.rst  Placed core clock trunk on the R016 placement
.. ============================================================================

R017 Placed Core Clock Trunk
============================

The core tree of R016 was the tree builder's own. With placement parasitics
on R016's clock tree database (``scripts/clock_report.tcl``), it reached the
flops in 4.138 to 4.895 ns at ss, a skew of 0.757 ns, and clocked every
macro clock pin 0.16 to 0.86 ns after its earliest capture flop. Hold repair
after the tree inserted 481 buffers. R017 replaces it with the placed trunk
of the specification (section 7.1) and runs the clock tree stage of the
committed flow on the stitched database of R016, at three threads.

Trials
------

Each trial ran the stage without its timing repair. Arrivals are the middle
of each tap's flop arrivals at ss after the tap balance.

=====  ==========================================================  ==============
Trial  Trunk                                                       Flops (ns)
=====  ==========================================================  ==============
1      Riser every 500 um, hub, two spine drivers, branches, one    4.72 to 5.07
       gate tap per branch fed from the spine driver
2      No riser or hub, spine drivers where channel 2 meets the    4.09 to 4.29
       spine, one tap per gate, a balance target that rose
3      As 2, with the balance target held at the first round's     3.68 to 3.91
       latest tap
=====  ==========================================================  ==============

In trial 1 the hub and the spine drivers each drove 0.3 pF at a slew of
0.46 to 0.48 ns and took 0.6 to 0.74 ns, and the eight gates of the west
end sat behind a tree of their own, two levels deep, so every other tap
was padded by about a nanosecond to meet them. Trial 2 removed two trunk
stages and gave each gate its own tap. Its balance aimed at the latest tap
of each round, and overshoots of one delay cell raised that target by 0.07
ns a round.

In the first full run the macro buffers stood beside the leaf buffers, and
three of them moved one stage up onto a tap net, where their wires added
0.09 pF to the tap buffer of channel 4 south::

    4    0.090    0.252    0.405    3.361 ^ clock_tap_channel_4_south_0/X (sky130_fd_sc_hd__clkbuf_8)

That tap's flops came 0.27 ns later than the rest (skew 0.500 ns). Each
macro buffer now stands beside the driver of its feed and drives the wire
to the pin itself.

Result
------

The table below compares R016's tree with R017, each after the stage's
repair, by ``scripts/clock_report.tcl`` and the stage's own report.

=======================================  ====================  ====================
Figure                                   R016                  R017
=======================================  ====================  ====================
core_clk insertion at the flops, ss      4.138 to 4.895 ns     3.679 to 3.955 ns
core_clk skew, ss                        0.757 ns              0.276 ns
Macro pin less latest capture flop       +0.019 to +0.640 ns   −0.268 to +0.093 ns
Macro pins inside their window           1 of 20               18 of 20
Port registers against mean, core_clk    +0.087 to +0.091 ns   −0.011 to +0.001 ns
Setup WNS after repair                   +0.501 ns             +0.501 ns
Hold WNS after repair                    +0.087 ns             +0.084 ns
Hold buffers                             481                   154
=======================================  ====================  ====================

Two macro pins lie outside their window after the repair, though inside it
when they were placed: column 3's north macro on ``clk1``, 0.007 ns earlier
than its window, and column 4's north macro on ``clk0``, 0.043 ns later.
The report's verdict is therefore FAIL with those two items. The run made
no global or detailed route, so the clock slew at tt and the routed
insertion are not measured, and sign-off did not run on this tree.
