# ============================================================================
# clock.tcl  Core clock trunk and balance settings
# ============================================================================

# Trunk cells
set trunk_buffer           sky130_fd_sc_hd__clkbuf_16
set tap_buffer             sky130_fd_sc_hd__clkbuf_8
set macro_clock_buffer     sky130_fd_sc_hd__clkbuf_8

# Trunk geometry in um. A riser repeater goes in wherever the climb from the
# pin to the spine is longer than the spacing.
set trunk_spacing          1000.0
set root_inset             10.0
set branch_inset           20.0

# Sinks per tap, before the tree builder clusters them
set tap_sinks              400

# Clock gates of up to gate_hub_loads flops hang on a hub buffer in a branch
# with more than gate_hub_taps of them
set gate_hub_taps          8
set gate_hub_loads         16

# Delay cells for balancing, longest first, with their delay at ss as a
# tap's input. Each round of balance measures again, so these only choose.
set balance_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1  0.80
    sky130_fd_sc_hd__clkdlybuf4s25_1  0.46
    sky130_fd_sc_hd__clkdlybuf4s15_1  0.32
    sky130_fd_sc_hd__clkbuf_1         0.15
}
set balance_rounds         6
set balance_tolerance      0.075

# Targets at ss_100C_1v60, late rising edge, in ns
set insertion_target       4.2
set skew_target            0.30
set macro_early_limit      0.15
set macro_late_limit       0.05
