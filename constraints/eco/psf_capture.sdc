# ============================================================================
# psf_capture.sdc  Scan capture mode of the ECO, unchanged at 25 MHz
# ============================================================================

source constraints/psf_capture.sdc
