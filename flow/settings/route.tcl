# ============================================================================
# route.tcl  Global and detailed routing settings
# ============================================================================

set layer_adjustment       {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
# Rounds of congestion repair in global routing, and of detailed routing
# where the global route still overflows (the router counts its rounds
# from 0, so its last round is one less)
set route_congestion_rounds 10
set congested_route_rounds 2

# The route stage runs alone, so its router takes most of the machine.
set route_thread_count     14
