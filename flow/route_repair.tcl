# ============================================================================
# route_repair.tcl  Repair on the extracted parasitics of the detailed route
# ============================================================================
# The repair on the global route judges wires by their global route. The
# detailed router then lengthens some of them: in run R024 the setup miss
# grew from -0.238 ns on the global route to -1.611 ns at sign-off, and a
# scan enable net routed at 759 fF reached a slew of 3.871 ns. This stage
# reads the kit's extraction of the detailed route at the slow and fast
# corners and repairs slew, capacitance, setup and hold on it, as a timing
# ECO does, then routes the changed nets.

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
# The incremental route is opened before repair, since the router follows
# every netlist change through the database (ECO round scripts). Setup is
# repaired by resizing only: rebuffering builds its trees along the global
# route, where some trees missed pins and stopped repair (RSZ-0074), and pin
# swaps and clones rewire cells that would keep their old wires.
set start_cells [cell_snapshot $block]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_repair_setup_margin -skip_buffering \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $route_repair_hold_margin

report_repair_slack $report.txt "after repair, extracted parasitics of the unchanged nets"

# ----------------------------------------------------------------------------
# Legalization and route of the changed cells
# ----------------------------------------------------------------------------
legalize_changed $block $start_cells
set changed [changed_cells $block $start_cells]
set channel [open $report.txt a]
foreach kind {added resized moved removed} {
    puts $channel [format "%-26s %8d" "cells $kind" [dict get $changed $kind]]
}
puts $channel [format "%-26s %8d" "nets taken up" [take_up_wires [dict get $changed insts]]]
close $channel

file delete $report.congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $report.congestion.rpt

# A base route that overflowed keeps the capped router rounds here as well.
set congested [congested_cells $report.congestion.rpt]
if {!$congested} {
    set congested [congested_cells $build_dir/reports/9_route.congestion.rpt]
}
route_detail $report $congested 2
write_db $build_dir/9_repair.odb
