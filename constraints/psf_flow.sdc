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

# scan_en holds steady through each shift and each capture, and sign-off
# fixes it by case analysis in every mode, so its own paths go untimed here.
set_false_path -from [get_ports scan_en]
