# ============================================================================
# psf_shift.sdc  Scan shift mode of the ECO, unchanged at 25 MHz
# ============================================================================

source constraints/psf_shift.sdc
