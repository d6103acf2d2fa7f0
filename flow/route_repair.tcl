# ============================================================================
# route_repair.tcl  Repair on the extracted parasitics of the detailed route
# ============================================================================
# The repair on the global route judges wires by their global route. The
# detailed router then lengthens some of them: in run R024 the setup miss
# grew from -0.238 ns on the global route to -1.611 ns at sign-off, and a
# scan enable net routed at 759 fF reached a slew of 3.871 ns. This stage
# reads the kit's extraction of the detailed route at the slow and fast
# corners and repairs slew, capacitance, setup and hold on it, as a timing
# ECO does, then routes every signal net again.

source flow/settings.tcl
set_thread_count $route_thread_count
source flow/corners.tcl
source flow/reroute.tcl
source flow/route_retry.tcl
open_routed $build_dir/9_route.odb $flow_sdc

set block [ord::get_db_block]
set report $build_dir/reports/9_repair
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $build_dir/9_route_$corner.spef
}

# Setup, total negative and hold slack under a heading
proc report_repair_slack {file heading} {
    set channel [open $file a]
    puts $channel $heading
    close $channel
    report_worst_slack -max -digits 3 >> $file
    report_tns -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
}
file delete $report.txt
report_repair_slack $report.txt "before repair, extracted parasitics"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is repaired by resizing only: rebuffering builds its trees along the
# global route, where some trees missed pins and stopped repair (RSZ-0074).
# The global router follows the repair incrementally, so that only the nets
# that the repair adds get new route guides.
set start_cells [cell_snapshot $block]
global_route -start_incremental
repair_design -slew_margin $route_repair_slew_margin -cap_margin $route_repair_cap_margin
repair_timing -setup -setup_margin $route_repair_setup_margin -skip_buffering \
    -skip_buffer_removal
repair_timing -hold -hold_margin $route_repair_hold_margin

report_repair_slack $report.txt "after repair, extracted parasitics of the unchanged nets"

# ----------------------------------------------------------------------------
# Legalization and an incremental detailed route
# ----------------------------------------------------------------------------
# Every net keeps its route guides, and the new nets get theirs from the
# incremental global route: on run R026 a new global route of the whole
# block detoured the nets that the repair had just sized (setup +0.235 ns
# before it, -0.832 ns after). Only the wires of the changed cells' nets,
# and of the nets of the cells beside them, are taken up, and the router
# keeps every other wire: run R029 took up all 54,015 signal wires here and
# routed them again from the guides, which left 2,314 markers where the
# route stage had left 1,751. Continued on the kept wires of R029's route,
# the router's rounds start from that route's markers and work only round
# them (record R031).
legalize_changed $block $start_cells
global_route -end_incremental -allow_congestion
set changed [changed_cells $block $start_cells]
set taken [take_up_wires [cells_near $block [dict get $changed insts] $route_repair_reach]]
set unguided 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
set channel [open $report.txt a]
foreach kind {added resized moved removed} {
    puts $channel [format "%-26s %8d" "cells $kind" [dict get $changed $kind]]
}
puts $channel [format "%-26s %8d" "nets routed again" $taken]
puts $channel [format "%-26s %8d" "nets without guides" $unguided]
close $channel

# The guides are the route stage's, so its overflow stands for them, and
# antennas are repaired before detailed routing only where that route fits
# (route.tcl).
set congested [congested_cells $build_dir/reports/9_route.congestion.rpt]
if {!$congested} {
    set start_cells [cell_snapshot $block]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    legalize_changed $block $start_cells
}
# If the router still stops on pins that it cannot reach, every signal
# wire is taken up and routed again on the kept guides, as before.
if {[catch {route_detail_kept $report $congested 0 $route_repair_rounds} result]} {
    puts "route repair: WARNING, incremental route stopped: $result"
    set taken 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr taken
    }
    set channel [open $report.txt a]
    puts $channel [format "%-26s %8d" "nets routed again, all" $taken]
    close $channel
    set result [route_detail $report $congested 0 $route_repair_rounds]
}
lassign $result markers antennas

# ----------------------------------------------------------------------------
# Antenna round
# ----------------------------------------------------------------------------
# route_detail runs no antenna round here; one round follows, in the same
# incremental way as the repair: the diodes are legalized with every other
# cell locked (on R028's database, repair_antennas left one diode beside a
# tie cell inside its padding, DPL-0033), get route guides from the
# incremental global route, and only the wires of the diodes' nets and of
# the cells within route_repair_reach of a diode or a moved cell are taken
# up and routed again. On run R029 the router ran on the whole route after
# its 4,945 diodes, started from 77,394 violations and ended with 13,467
# markers for 139 antenna nets (987 before).
# The database before the round is written first. The round's database
# replaces it only if the round left fewer antenna nets and no more than
# antenna_round_marker_growth router markers more than it found.
write_db $build_dir/9_repair.odb
if {$antenna_round && $antennas > 0} {
    set start_cells [cell_snapshot $block]
    global_route -start_incremental
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    legalize_changed $block $start_cells
    global_route -end_incremental -allow_congestion
    set changed [changed_cells $block $start_cells]
    set round_taken [take_up_wires [cells_near $block [dict get $changed insts] $route_repair_reach]]
    set failed [catch {detailed_route -output_drc $report.round.drc.rpt -verbose 1 \
        -droute_end_iter [expr {$route_repair_rounds - 1}]} message]
    if {$failed} {
        puts "route repair: WARNING, antenna round's route stopped: $message"
        set round_markers -1
        set round_antennas -1
        set kept 0
    } else {
        set round_markers [router_markers $report.round.drc.rpt]
        set round_antennas [check_antennas -report_file $report.round.antenna.txt]
        set kept [expr {$round_antennas < $antennas &&
                        $round_markers <= $markers + $antenna_round_marker_growth}]
    }
    set channel [open $report.txt a]
    puts $channel [format "%-26s %8d" "antenna round diodes" [dict get $changed added]]
    puts $channel [format "%-26s %8d" "antenna round cells moved" [dict get $changed moved]]
    puts $channel [format "%-26s %8d" "antenna round nets again" $round_taken]
    puts $channel [format "%-26s %8d" "round router markers" $round_markers]
    puts $channel [format "%-26s %8d" "round antenna nets" $round_antennas]
    puts $channel [format "%-26s %8s" "antenna round kept" [expr {$kept ? "yes" : "no"}]]
    close $channel
    puts [exec cat $report.txt]
    if {$kept} {
        file copy -force $report.round.drc.rpt $report.drc.rpt
        file copy -force $report.round.antenna.txt $report.antenna.txt
        write_db $build_dir/9_repair.odb
    }
} elseif {$antennas > 0} {
    puts "route repair: WARNING, no antenna round ($antennas antenna nets, antenna round setting $antenna_round)"
}
