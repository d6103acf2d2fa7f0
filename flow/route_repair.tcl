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
repair_design
repair_timing -setup -setup_margin $route_repair_setup_margin -skip_buffering \
    -skip_buffer_removal
repair_timing -hold -hold_margin $route_repair_hold_margin

report_repair_slack $report.txt "after repair, extracted parasitics of the unchanged nets"

# ----------------------------------------------------------------------------
# Legalization and a new detailed route on the kept guides
# ----------------------------------------------------------------------------
# Every signal net keeps the route guides of the route stage, and the new
# nets get theirs from the incremental global route, so the detailed router
# takes each net along its earlier path. On run R026 a new global route of
# the whole block detoured the nets that the repair had just sized (setup
# +0.235 ns before it, -0.832 ns after). Every signal wire is taken up and
# routed again: on R026's route, detailed routing of only the changed nets
# stopped in its first round on an unchanged net's pin that it could no
# longer reach (DRT-1231).
legalize_changed $block $start_cells
global_route -end_incremental -allow_congestion
set changed [changed_cells $block $start_cells]
set taken 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr taken
}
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
lassign [route_detail $report $congested 0] markers antennas

# ----------------------------------------------------------------------------
# Antenna round
# ----------------------------------------------------------------------------
# route_detail runs no antenna round here, and one round follows on a route
# that the router left clean. The diodes are legalized with every other cell
# locked: on R028's database, repair_antennas placed 5,043 diodes and left
# one beside a tie cell inside its padding, which failed the placement check
# (DPL-0033). On run R029 the round also ran on a route with 2,314 markers
# left: it placed 4,945 diodes, and the router's rounds after them ended
# with 13,467 markers for 139 antenna nets (987 before).
if {$antennas > 0 && $markers == 0} {
    set start_cells [cell_snapshot $block]
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    legalize_changed $block $start_cells
    set diodes [dict get [changed_cells $block $start_cells] added]
    detailed_route -output_drc $report.drc.rpt -verbose 1 -droute_end_iter [expr {$full_route_rounds - 1}]
    set markers [router_markers $report.drc.rpt]
    set antennas [check_antennas -report_file $report.antenna.txt]
    set channel [open $report.txt a]
    puts $channel [format "%-26s %8d" "antenna round diodes" $diodes]
    puts $channel [format "%-26s %8d" "router markers" $markers]
    puts $channel [format "%-26s %8d" "antenna nets" $antennas]
    close $channel
    puts [exec cat $report.txt]
} elseif {$antennas > 0} {
    puts "route repair: WARNING, no antenna round on a route with $markers router markers"
}
write_db $build_dir/9_repair.odb
