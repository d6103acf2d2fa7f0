# ============================================================================
# place.tcl  Placement settings
# ============================================================================

set place_density          0.62

# Cell density at which the placement regions are sized for their units
set region_density         0.50
set timing_overflow        60
set place_step_limit       1.0
set setup_margin           0.55
