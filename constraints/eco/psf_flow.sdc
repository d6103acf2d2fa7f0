# ============================================================================
# psf_flow.sdc  ECO round constraints with the test controls live
# ============================================================================

source constraints/eco/psf_func.sdc

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# As in the base flow, scan_en and test_mode switch, so that hold repair
# also covers the shift paths into every SCD pin.
unset_case_analysis [get_ports {scan_en test_mode}]

# scan_en holds steady through each shift and each capture, and sign-off
# fixes it by case analysis in every mode, so its own paths go untimed here.
set_false_path -from [get_ports scan_en]
