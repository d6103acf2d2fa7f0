# ============================================================================
# psf_flow.sdc  Flow constraints with the test controls live
# ============================================================================

source constraints/psf_func.sdc

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# The flow lets scan_en and test_mode switch, so that repair also covers the
# shift paths into every SCD pin and the reset bypass under test_mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# scan_en switches at the 25 MHz test clocks, with 10 ns of each period
# spent outside the block. Moving its input delay back by the difference of
# the periods gives it here the same time to every SCE pin and clock gate as
# in sign-off's capture mode, so the repair builds its tree to that budget.
set scan_period 40.0
set word_scan_delay [expr {10.0 - ($scan_period - [get_property [get_clocks word_clk] period])}]
set core_scan_delay [expr {10.0 - ($scan_period - [get_property [get_clocks core_clk] period])}]
set_input_delay {*}$word_arrival -max $word_scan_delay [get_ports scan_en]
set_input_delay {*}$word_arrival -min 0.0 [get_ports scan_en]
set_input_delay {*}$core_arrival -max $core_scan_delay -add_delay [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0.0 -add_delay [get_ports scan_en]
