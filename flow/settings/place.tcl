# ============================================================================
# place.tcl  Placement settings
# ============================================================================

set place_density          0.62

# Cell density at which the placement regions are sized for their units
set region_density         0.50

# Cell density at which the merge unit's region is sized. At 0.40 the region
# reached further west over column 4, and the unit's own nets overflowed
# the center channel there by 1,401 against 489 at 0.50 (trials of run R022).
set merge_density          0.50
set timing_overflow        60
set place_step_limit       1.0
set setup_margin           0.55
