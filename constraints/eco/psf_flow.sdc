# ============================================================================
# psf_flow.sdc  ECO round constraints with the test controls live
# ============================================================================

# scan_en is timed here on the func clocks, against the 40 ns test period
# that sign-off's capture mode gives it (psf_common.sdc).
set ::scan_en_test_period 40.0
source constraints/eco/psf_func.sdc
unset ::scan_en_test_period

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# As in the base flow, scan_en and test_mode switch, so that hold repair
# also covers the shift paths into every SCD pin.
unset_case_analysis [get_ports {scan_en test_mode}]
