# ============================================================================
# route.tcl  Global route, repair on it and antenna repair
# ============================================================================

source flow/settings.tcl
set_thread_count $route_thread_count

source flow/corners.tcl
source flow/reroute.tcl
open_routed $build_dir/8_cts.odb $flow_sdc

set report $build_dir/reports/9_route

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The router finishes even when congested, so that its final congestion
# table is logged, and every overflowing grid cell is listed in the
# report.
file delete $report.congestion.rpt
global_route -allow_congestion -congestion_iterations $route_congestion_rounds \
    -congestion_report_file $report.congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on the global route
# ----------------------------------------------------------------------------
# Routed wires are longer than placement estimated, above all where the
# route detours round a congested channel. Slew, capacitance, setup and hold
# are repaired with the global route's parasitics.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $report.repair.txt
report_worst_slack -min -digits 3 >> $report.repair.txt

# Repair reads the global route's parasitics, and only the nets that
# legalization then moves are routed again.
set route_setup_margin 0.2
set route_hold_margin  0.05
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
check_placement
global_connect
file delete $report.congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $report.congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3 >> $report.repair.txt
report_worst_slack -min -digits 3 >> $report.repair.txt
puts [exec cat $report.repair.txt]

set congested [congested_cells $report.congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $report.global.txt
report_tns -digits 3 >> $report.global.txt
report_worst_slack -min -digits 3 >> $report.global.txt
puts [exec cat $report.global.txt]

# ----------------------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------------------
# The SRAM inputs carry the gate area that the flow's copy of their LEF
# adds, so nets into the macros are judged too. On an overflowing route the
# router's incremental pass after the diodes searched round every congested
# cell for nets to move and had not finished after 15 minutes (run R016),
# nor after 21 minutes on 2,791 such cells (run R024), so the repair waits
# for a route that fits. The detailed route stage repairs antennas after
# its own rounds.
set diode_cell sky130_fd_sc_hd__diode_2
if {!$congested} {
    set block [ord::get_db_block]
    set start_cells [cell_snapshot $block]
    repair_antennas $diode_cell -iterations 5 -ratio_margin 30
    legalize_changed $block $start_cells
}
write_db $build_dir/9_global_route.odb
