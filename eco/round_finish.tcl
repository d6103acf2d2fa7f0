# ============================================================================
# round_finish.tcl  Placement, routing and views of every ECO round
# ============================================================================

# ----------------------------------------------------------------------------
# Legalization of the changed cells
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized cells move.
legalize_changed $block $start_cells

# ----------------------------------------------------------------------------
# Change budget
# ----------------------------------------------------------------------------
set changed [changed_cells $block $start_cells]
foreach kind {added resized moved removed} {
    set $kind [dict get $changed $kind]
}
set changed_insts [dict get $changed insts]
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
# Only the wires of the changed cells' nets, and of the nets of the cells
# beside them, are taken up (reroute.tcl, cells_near), and the router keeps
# every other wire and its route guides. New nets get their guides from the
# incremental global route. Earlier rounds took up every signal wire and
# routed it again, since detailed routing of only the changed nets stopped
# on a neighbour's pin that it could no longer reach (DRT-1231, round 1 of
# run R026); the neighbours' wires are now taken up with them, and if the
# router still stops on a pin, every wire is taken up and routed again on
# the kept guides, as before. A new global route of the whole block
# detoured other nets in R026 (setup after rounds 1 to 3 of -2.094, -0.410
# and -0.765 ns, against +0.004 to +0.047 ns projected).
set rerouted [take_up_wires [cells_near $block $changed_insts $route_repair_reach]]
puts "round $round: wires of $rerouted nets taken up"

global_route -end_incremental -allow_congestion

# The guides are those of the base's route stage, so its overflow stands
# for them.
set congested [congested_cells build/flow/reports/9_route.congestion.rpt]
write_db $eco_dir/groute_$round.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# As in the base flow, an overflowing global route gets only a few router
# rounds. The rounds run no antenna repair, as the base's route repair stage
# runs none: the antenna nets are the base's, and their diodes would exceed
# a round's change budget of at most 1.5% of the logic cells (on run R040
# the base's antenna round placed 3,801 diodes for 940 nets). In run R043,
# round 1's incremental route reported no marker, so an antenna round
# followed; repair_antennas tried to put a diode on the frozen net word_clk
# and stopped (ODB-0373), and the round then took up every signal wire to
# route them again.
# A round that changed no cell keeps the previous round's route as it is.
file delete $report.txt
if {$changes} {
    if {[catch {route_detail_kept $report $congested 0 ""} result]} {
        puts "round $round: WARNING, incremental route stopped: $result"
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set result [route_detail $report $congested 0]
    }
    lassign $result markers antennas
    puts [format "round %d: %d router markers, %d antenna nets" $round $markers $antennas]
} else {
    set channel [open $report.txt w]
    puts $channel "detailed route not run: no cell changed"
    close $channel
    puts "round $round: no cell changed, the previous round's route is kept"
}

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
