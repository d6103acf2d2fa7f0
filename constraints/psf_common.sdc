# ============================================================================
# psf_common.sdc  Ports, derates and crossings of every mode
# ============================================================================

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Port drive, load and slew
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The cells' own slow-corner limit also holds the SRAM address and mask pins,
# in place of the 0.04 ns at the edge of the SRAM's tables, which no cell
# meets.
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its delays get twice the derate.
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -early 0.90 $sram
set_timing_derate -cell_delay -late  1.10 $sram

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set word_arrival [at_mean_arrival word_clk]

# Ingress stream and header match, word_clk
set_input_delay {*}$word_arrival -max 6.0 [get_ports {ingress_*}]
set_input_delay {*}$word_arrival -min 0.0 [get_ports {ingress_*}]
set_input_delay {*}$word_arrival -max 7.3 [get_ports {hdr_*}]
set_input_delay {*}$word_arrival -min 0.0 [get_ports {hdr_*}]

# Egress stream and result, core_clk
set_output_delay {*}$core_arrival -max 5.3 [get_ports {egress_* result_*}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {egress_* result_*}]

# Scan chains 0 and 1, word_clk
set word_scan_in  [get_ports {scan_in[0] scan_in[1]}]
set word_scan_out [get_ports {scan_out[0] scan_out[1]}]
set_input_delay  {*}$word_arrival -max 10.0 $word_scan_in
set_input_delay  {*}$word_arrival -min 0.0  $word_scan_in
set_output_delay {*}$word_arrival -max 10.0 $word_scan_out
set_output_delay {*}$word_arrival -min 0.0  $word_scan_out

# Scan chains 2 to 7, core_clk
set core_scan_in  [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_arrival -max 10.0 $core_scan_in
set_input_delay  {*}$core_arrival -min 0.0  $core_scan_in
set_output_delay {*}$core_arrival -max 10.0 $core_scan_out
set_output_delay {*}$core_arrival -min 0.0  $core_scan_out

# Scan enable, both clocks. It switches at the 25 MHz test clocks, and the
# flow times it on the func clocks instead: there its delay moves back by the
# difference of the periods, which leaves it the same time as in capture.
set word_scan_en_delay 10.0
set core_scan_en_delay 10.0
if {[info exists ::scan_en_test_period]} {
    set word_scan_en_delay [expr {10.0 - ($::scan_en_test_period - [get_property [get_clocks word_clk] period])}]
    set core_scan_en_delay [expr {10.0 - ($::scan_en_test_period - [get_property [get_clocks core_clk] period])}]
}
set_input_delay {*}$word_arrival -max $word_scan_en_delay [get_ports scan_en]
set_input_delay {*}$word_arrival -min 0.0 [get_ports scan_en]
set_input_delay {*}$core_arrival -max $core_scan_en_delay -add_delay [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0.0 -add_delay [get_ports scan_en]

# scan_en is timed against the clock of each register it reaches. Launched on
# one clock and caught on the other, it is the same change counted twice, so
# these pairs are false.
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks word_clk]
set_false_path -from [get_clocks word_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------
# Buffer pointers cross in Gray code through two-stage synchronizers, and
# buffer words are read only once their pointer has crossed. The bound keeps
# the pointer bits within one period of each other.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks word_clk] -to [get_clocks core_clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks word_clk] -to [get_clocks core_clk]

# The read pointer crosses back in Gray code through two-stage synchronizers.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks word_clk]
# No hold relation exists between the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks word_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both reset pins assert asynchronously and release through a two-stage
# synchronizer in each domain, or directly under test_mode.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n word_rst_n}]
# The reset pins carry no clock, so they have no hold relation.
set_false_path -hold -from [get_ports {core_rst_n word_rst_n}]
