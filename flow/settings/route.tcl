# ============================================================================
# route.tcl  Global and detailed routing settings
# ============================================================================

set layer_adjustment       {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
# Rounds of congestion repair in global routing, and of detailed routing
# where the global route still overflows (the router counts its rounds
# from 0, so its last round is one less)
set route_congestion_rounds 10
set congested_route_rounds 2

# Overflowing grid cells that the detailed router is left to clear in its
# full rounds, with antenna repair after them. Above this, as in run R019 with 14,359,
# its rounds are capped. The first route stage of run R023 overflowed in
# 3,229 cells, in two spots. Full rounds stop at 6: on run R024's route the
# router's rounds 6 to 9 each took six to seven minutes and removed a fifth
# or less of the violations (5,803 to 4,619, 4,169, 3,843 and 3,541).
set congested_cell_limit   6000
set full_route_rounds      6

# The route stage runs alone, so its router takes most of the machine.
set route_thread_count     14

# Setup and hold margins of the repair on the extracted parasitics of the
# detailed route, at the slow and fast corners
set route_repair_setup_margin 0.3
set route_repair_hold_margin  0.05
