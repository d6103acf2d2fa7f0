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
# scan_en is left free here, so that its paths into every SCE pin and clock
# gate are timed against its budget, from the last shift edge to the capture
# edge and back.
set_case_analysis 1 [get_ports test_mode]

source constraints/psf_common.sdc
