# ============================================================================
# reroute.tcl  Legalization and routing after a change to a routed netlist
# ============================================================================
# Shared by the detailed route stage, the base flow's repair on the
# extracted parasitics of the detailed route, and the timing ECO rounds.

# Master, location and orientation of every instance, to find later what a
# repair changed
proc cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Legalizes the new and resized cells, with every unchanged cell locked so
# that only those move
proc legalize_changed {block start_cells} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} continue
        if {[lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    global_connect
}

# Counts of added, resized, moved and removed instances against the
# snapshot, and the instances that changed
proc changed_cells {block start_cells} {
    set counts [dict create added 0 resized 0 moved 0]
    set insts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $start_cells $name]} {
            dict incr counts added
        } elseif {[lindex [dict get $start_cells $name] 0] ne $master} {
            dict incr counts resized
        } elseif {[lrange [dict get $start_cells $name] 1 end] ne
                  [list {*}[$inst getLocation] [$inst getOrient]]} {
            dict incr counts moved
        } else {
            continue
        }
        lappend insts $inst
    }
    dict set counts removed [expr {[dict size $start_cells] -
        ([llength [$block getInsts]] - [dict get $counts added])}]
    dict set counts insts $insts
    return $counts
}

# Repair takes up the wires of the nets that it changes. A wire still left
# on a net of a changed cell is taken up too, since its pins were moved or
# reshaped. Returns the number of nets taken up.
proc take_up_wires {insts} {
    set count 0
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr count
            }
        }
    }
    return $count
}

# The changed cells and the unchanged cells beside them, within MARGIN um
# along their row and in the rows above and below. A resized cell can cover
# the access point through which a neighbour's wire reached its pin: an
# incremental route that kept those wires stopped on such a pin
# (DRT-1231, round 1 of run R026), so their wires are taken up as well.
proc cells_near {block insts margin} {
    set dbu [$block getDefUnits]
    set reach [expr {round($margin * $dbu)}]
    set bin [expr {20 * $dbu}]
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
            for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
                dict lappend bins "$bx $by" $inst
            }
        }
    }
    set near [dict create]
    foreach inst $insts {
        dict set near $inst 1
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        set y0 [expr {[$box yMin] - 1}]
        set y1 [expr {[$box yMax] + 1}]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $bins "$bx $by"]} continue
                foreach other [dict get $bins "$bx $by"] {
                    set obox [$other getBBox]
                    if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 &&
                        [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
                        dict set near $other 1
                    }
                }
            }
        }
    }
    dict keys $near
}

# Lines that open with the given pattern in a report, 0 for a report that
# does not exist
proc count_report_lines {report pattern} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set count [regexp -all -line $pattern [read $channel]]
    close $channel
    return $count
}

proc congested_cells {report} {
    count_report_lines $report {^violation type:}
}

proc router_markers {report} {
    count_report_lines $report {^\s*violation type:}
}

# Detailed route and antenna rounds, with the router's report in
# REPORT.drc.rpt, the antenna check's in REPORT.antenna.txt, and the
# markers and antenna nets left added to REPORT.txt. A route that
# overflows in more grid cells than the limit is still taken through
# detailed routing, so that every later stage and check runs on it, with
# the router's repair rounds cut short; its markers then stand in the
# sign-off's checks. Wires that the router lengthened can break the antenna
# rule again, but a route that the router left with violations gets no
# antenna rounds, since each round runs the router's rounds again over
# every violation. ROUNDS, if given, replaces the full rounds. Returns the
# markers and antenna nets left.
proc route_detail {report congested antenna_rounds {rounds ""}} {
    global full_route_rounds congested_route_rounds congested_cell_limit
    if {$rounds eq ""} {
        set rounds $full_route_rounds
    }
    set capped [expr {$congested > $congested_cell_limit}]
    set options [list -droute_end_iter [expr {$rounds - 1}]]
    if {$congested} {
        puts "route: WARNING, global route overflows in $congested grid cells"
    }
    if {$capped} {
        set options [list -droute_end_iter [expr {$congested_route_rounds - 1}]]
    }
    detailed_route -output_drc $report.drc.rpt -verbose 1 {*}$options

    set rounds [expr {$capped || [router_markers $report.drc.rpt] ? 0 : $antenna_rounds}]
    set round 1
    while {$round <= $rounds && [set antennas [check_antennas]]} {
        puts "antenna round $round: $antennas nets"
        set block [ord::get_db_block]
        set start_cells [cell_snapshot $block]
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
        legalize_changed $block $start_cells
        detailed_route -output_drc $report.drc.rpt -verbose 1 {*}$options
        incr round
    }

    # A route with markers or antenna nets left still goes on to fill, GDS
    # and sign-off, whose layout checks then count them.
    set markers [router_markers $report.drc.rpt]
    set antennas [check_antennas -report_file $report.antenna.txt]
    set channel [open $report.txt a]
    puts $channel [format "%-26s %8d" "router markers" $markers]
    puts $channel [format "%-26s %8d" "antenna nets" $antennas]
    close $channel
    puts [exec cat $report.txt]
    if {$markers || $antennas} {
        puts "route: WARNING, $markers router markers and $antennas antenna nets remain"
    }
    list $markers $antennas
}
