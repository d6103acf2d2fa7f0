# ============================================================================
# route_retry.tcl  Incremental detailed route with pin access retries
# ============================================================================

# The router can stop on a pin that it cannot reach past the kept wires
# (DRT-1231), also on a cell that no repair touched: in run R037 a merge
# unit flop 220 um from the nearest changed cell. The wires of that cell and
# of the cells beside it are then taken up and the route is tried again, up
# to RETRIES times, before the caller takes up every signal wire.
proc route_detail_kept {report congested antenna_rounds rounds {retries 4}} {
    global route_repair_reach
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= $retries} {incr attempt} {
        set output ""
        if {![catch {tee -variable output [list route_detail $report $congested $antenna_rounds $rounds]} result]} {
            return $result
        }
        if {![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $output -> name]} {
            error $result
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no instance $name for the pin that the router could not reach"
        }
        set taken [take_up_wires [cells_near $block [list $inst] $route_repair_reach]]
        puts "route: no access point on a pin of $name, wires of $taken nets taken up (attempt $attempt)"
    }
    error "DRT-1231 on $retries pins in turn"
}
