# ============================================================================
# round_finish.tcl  Placement, routing and views of every ECO round
# ============================================================================

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move.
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

# ----------------------------------------------------------------------------
# Change budget
# ----------------------------------------------------------------------------
set added 0
set resized 0
set moved 0
set changed_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[lindex [dict get $start_cells $name] 0] ne $master} {
        incr resized
    } elseif {[lrange [dict get $start_cells $name] 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    } else {
        continue
    }
    lappend changed_insts $inst
}
set removed [expr {[dict size $start_cells] - ([llength [$block getInsts]] - $added)}]
set changes [expr {$added + $resized + $moved + $removed}]
set budget [expr {int($change_budget_percent / 100.0 * $logic_count)}]

set channel [open $report.changes.txt w]
puts $channel [format "%-26s %8d" "logic cells at start" $logic_count]
puts $channel [format "%-26s %8d" "added" $added]
puts $channel [format "%-26s %8d" "resized" $resized]
puts $channel [format "%-26s %8d" "moved" $moved]
puts $channel [format "%-26s %8d" "removed" $removed]
puts $channel [format "%-26s %8d" "budget" $budget]
close $channel
puts [exec cat $report.changes.txt]

# The round stops here rather than route a change that is over its budget.
if {$changes > $budget} {
    error "round $round changes $changes cells, over its budget of $budget"
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Repair takes up the wires of the nets that it changes. A wire still left
# on a net of a changed cell is taken up too, since its pins were moved or
# reshaped.
set rerouted 0
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "round $round: wires of $rerouted nets taken up"

file delete $report.congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $report.congestion.rpt

# The incremental route writes no congestion report, so the base route's
# own report counts too: a round on a base that overflowed gets the base
# flow's capped router rounds, or its detailed route would run every round.
set congested 0
foreach congestion [list $report.congestion.rpt $build_dir/reports/9_route.congestion.rpt] {
    if {!$congested && [file exists $congestion]} {
        set channel [open $congestion]
        set congested [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
}
write_db $eco_dir/groute_$round.odb

# ----------------------------------------------------------------------------
# Detailed route and antenna rounds
# ----------------------------------------------------------------------------
# As in the base flow, an overflowing global route gets only a few router
# rounds and no antenna rounds, and its markers stand in sign-off.
set detail_options [list -droute_end_iter [expr {$full_route_rounds - 1}]]
set capped [expr {$congested > $congested_cell_limit}]
if {$congested} {
    puts "round $round: WARNING, global route overflows in $congested grid cells"
}
if {$capped} {
    set detail_options [list -droute_end_iter [expr {$congested_route_rounds - 1}]]
}
detailed_route -output_drc $report.drc.rpt -verbose 1 {*}$detail_options

# As in the base flow, a route that the router left with violations gets
# no antenna rounds.
set diode_cell sky130_fd_sc_hd__diode_2
set channel [open $report.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antenna_rounds [expr {$capped || $markers ? 0 : 3}]
set antenna_round 1
while {$antenna_round <= $antenna_rounds && [set antennas [check_antennas]]} {
    puts "round $round, antenna round $antenna_round: $antennas nets"
    repair_antennas $diode_cell -ratio_margin 30
    check_placement
    global_connect
    detailed_route -output_drc $report.drc.rpt -verbose 1 {*}$detail_options
    incr antenna_round
}

set channel [open $report.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $report.antenna.txt]
puts [format "round %d: %d router markers, %d antenna nets" $round $markers $antennas]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
check_placement
global_connect

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
foreach net $frozen_nets {
    $net setDoNotTouch 0
}

write_db  $eco_dir/round_$round.odb
write_def $eco_dir/round_$round.def

set physical_cells {
    sky130_fd_sc_hd__fill_*
    sky130_fd_sc_hd__tapvpwrvgnd_1
}
write_verilog -remove_cells $physical_cells $eco_dir/round_$round.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $eco_dir/round_$round.pg.v
