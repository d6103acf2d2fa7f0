# ============================================================================
# psf_capture.sdc  Scan capture mode at 25 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name word_clk -period 40.0 [get_ports word_clk]

set_clock_uncertainty -setup 1.200 [get_clocks {core_clk word_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk word_clk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Capture mode loads functional data with the reset synchronizers bypassed.
set_case_analysis 0 [get_ports scan_en]

# Test mode stays on through capture.
set_case_analysis 1 [get_ports test_mode]

source constraints/psf_common.sdc
