# ============================================================================
# route_clean.tcl  One more detailed route on the kept wires
# ============================================================================
# The route repair stage's router rounds end with markers where its
# rerouted nets meet the route stage's leftovers, in the center channel. A
# new call of the router on the kept wires and guides starts its schedule of
# rounds again and works only round the markers: on the repaired database
# of run R043 its six rounds took 71 markers to none in 13 minutes and left
# the antenna nets as they were (record R043). No cell changes here.

source flow/settings.tcl
set_thread_count $route_thread_count
set route_clean_rounds 6
source flow/corners.tcl
source flow/reroute.tcl
open_routed $build_dir/9_repair.odb $flow_sdc

set report $build_dir/reports/9_clean
set found [router_markers $build_dir/reports/9_repair.drc.rpt]
if {$found} {
    detailed_route -output_drc $report.drc.rpt -verbose 1 \
        -droute_end_iter [expr {$route_clean_rounds - 1}]
} else {
    file copy -force $build_dir/reports/9_repair.drc.rpt $report.drc.rpt
}
set markers [router_markers $report.drc.rpt]
set antennas [check_antennas -report_file $report.antenna.txt]

set channel [open $report.txt w]
puts $channel [format "%-26s %8d" "router markers before" $found]
puts $channel [format "%-26s %8d" "router markers" $markers]
puts $channel [format "%-26s %8d" "antenna nets" $antennas]
close $channel
puts [exec cat $report.txt]

write_db $build_dir/9_clean.odb
