# ============================================================================
# detail_route.tcl  Detailed route and antenna rounds
# ============================================================================

source flow/settings.tcl
set_thread_count $route_thread_count
source flow/corners.tcl
source flow/reroute.tcl
open_routed $build_dir/9_global_route.odb $flow_sdc

set report $build_dir/reports/9_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# A route that overflows in more grid cells than the limit gets the capped
# router rounds, a few overflowing cells the full rounds (reroute.tcl).
# Antennas are repaired once, in the route repair stage, after the timing
# repair whose wires would otherwise break them again.
file delete $report.txt
route_detail $report [congested_cells $report.congestion.rpt] 0
write_db $build_dir/9_route.odb
