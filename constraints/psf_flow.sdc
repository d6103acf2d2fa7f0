# ============================================================================
# psf_flow.sdc  Flow constraints with the test controls live
# ============================================================================

# scan_en is timed here on the func clocks, against the 40 ns test period
# that sign-off's capture mode gives it (psf_common.sdc).
set ::scan_en_test_period 40.0
source constraints/psf_func.sdc
unset ::scan_en_test_period

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# The flow lets scan_en and test_mode switch, so that repair also covers the
# shift paths into every SCD pin and the reset bypass under test_mode.
unset_case_analysis [get_ports {scan_en test_mode}]
