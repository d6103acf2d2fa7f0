# ============================================================================
# psf_shift.sdc  Scan shift mode at 25 MHz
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
# Shift mode holds scan_en and test_mode on, so every register loads from
# its chain and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/psf_common.sdc
