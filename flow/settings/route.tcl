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
# full rounds. Above this, as in run R019 with 14,359, its rounds are
# capped. The first route stage of run R023 overflowed in 3,229 cells, in
# two spots. Full rounds stop at 6. With 30 on R029's placement (record
# R031), rounds 6 to 10 took the 1,751 markers to 1,203, 867, 663, 520
# and 307 in 4, 3, 6, 10 and 12 minutes, the late rounds on about three of
# the fourteen threads (the hardest clips, in the east end and at pattern
# 5). At that pace the 19 rounds left would have taken about four hours
# more, and the run was stopped in round 11.
set congested_cell_limit   6000
set full_route_rounds      6

# Eight threads, so that a second run of the flow or a sign-off run can go
# beside the router. Routes repeat only at the same count: runs before R036
# routed at fourteen.
set route_thread_count     8

# Slew and capacitance margins, in percent of the limits, of the repair on
# the global route. On run R031 that repair left no slew miss that it could
# see, yet the extracted detailed route had 274 (the detailed router
# lengthens and lowers wires), and the repair on it left 294 pins over the
# limit at sign-off.
set route_slew_margin      30
set route_cap_margin       20

# The same margins in the route repair stage, on the extracted route. With
# 30 and 20 there (run R032) that repair resized 864 cells and added 198
# where R031's resized 192 and added 17, its incremental route took up
# 7,553 nets against 2,239, and the router left 1,431 markers against 431.
# The margins are therefore spent before the detailed route.
set route_repair_slew_margin 0
set route_repair_cap_margin  0

# Setup and hold margins of the repair on the extracted parasitics of the
# detailed route, at the slow and fast corners
set route_repair_setup_margin 0.3
set route_repair_hold_margin  0.05

# Cells beside a changed cell, within this many um along its row and in the
# rows above and below, have their wires taken up with the changed cells'
# nets in the route repair stage (reroute.tcl, cells_near).
set route_repair_reach     1.0

# Router rounds of the route repair stage. On run R029's route the
# incremental route of the repair's 2,239 nets started from 22,684
# violations and was at 3,409 after four rounds (record R031).
set route_repair_rounds    10

# The route repair stage's antenna round: 1 runs it, 0 leaves it out. It
# places diodes on the routed database and routes only their nets and their
# neighbours again. On run R029, with the router run on the whole route
# after its 4,945 diodes, it ended with 13,467 markers (record R029); on
# run R031 it was off and 993 nets broke an antenna rule. On run R032 it
# placed 4,727 diodes for 938 antenna nets and the router's first round
# ended with 87,222 violations after 19 minutes (record R032); a full round
# would take longer than the route stage, so it was off. That round also
# had the SRAM pins to repair, whose ratios (up to 22,268 on run R035) lie
# far beyond the 2,775 to which one diode lifts the limit. With a buffer
# in front of every SRAM input (detail_place.tcl) the round has only cell
# inputs to repair, one diode each for most of them (885 of R035's 975
# cell pins were under 2,775). On run R040 the round found 1,384
# violations, placed 3,801 diodes, routed 5,623 nets again and left 160
# antenna nets (940 before) but 2,268 router markers (114 before), so it
# was not kept, after 66 minutes. It is off again, since it cannot be
# kept while it adds that many markers (record R040).
set antenna_round              0

# Router markers that the antenna round may add and still be kept, if it
# leaves fewer antenna nets: an antenna net and a marker each fail a
# sign-off check, and the round is meant to take the first class down by
# hundreds of nets.
set antenna_round_marker_growth 50
