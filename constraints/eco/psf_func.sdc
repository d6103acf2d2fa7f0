# ============================================================================
# psf_func.sdc  Functional mode at 75 MHz after the timing ECO
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name word_clk -period 13.333 [get_ports word_clk]

# core_clk keeps the base setup uncertainty of 0.417 ns, 17 ps above 3% of
# its new period, because the locked limits hold it to at least that in func.
set_clock_uncertainty -setup 0.417 [get_clocks core_clk]
set_clock_uncertainty -setup 0.400 [get_clocks word_clk]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk word_clk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Functional mode holds scan shift and the test bypasses off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/psf_common.sdc
