# ============================================================================
# detail_route.tcl  Detailed route and antenna rounds
# ============================================================================

source flow/settings.tcl
set_thread_count $route_thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
set fast_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]
define_corners ss_100C_1v60 ff_n40C_1v95
read_liberty -corner ss_100C_1v60 $slow_lib
read_liberty -corner ss_100C_1v60 $sram_lib
read_liberty -corner ff_n40C_1v95 $fast_lib
read_liberty -corner ff_n40C_1v95 $sram_lib

read_db $build_dir/9_global_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_placement_padding -masters $tie_cell -left 1 -right 1

set report $build_dir/reports/9_route
set diode_cell sky130_fd_sc_hd__diode_2

set channel [open $report.congestion.rpt]
set congested [regexp -all -line {^violation type:} [read $channel]]
close $channel

# A route that overflows in more grid cells than the limit is still taken
# through detailed routing, so that every later stage and check runs on it,
# with the router's repair rounds cut short. Its markers then stand in the
# sign-off's checks. A few overflowing cells are left to the full rounds.
set detail_options [list -droute_end_iter [expr {$full_route_rounds - 1}]]
set capped [expr {$congested > $congested_cell_limit}]
if {$congested} {
    puts "route: WARNING, global route overflows in $congested grid cells"
}
if {$capped} {
    set detail_options [list -droute_end_iter [expr {$congested_route_rounds - 1}]]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
proc route_signals {drc_file} {
    global detail_options
    detailed_route -output_drc $drc_file -verbose 1 {*}$detail_options
}

route_signals $report.drc.rpt

# Wires that the router lengthened can break the antenna rule again. A
# route that the router left with violations gets no further rounds, since
# each round runs the router's rounds again over every violation.
set channel [open $report.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set rounds [expr {$capped || $markers ? 0 : 2}]
set round 1
while {$round <= $rounds && [set antennas [check_antennas]]} {
    puts "antenna round $round: $antennas nets"
    repair_antennas $diode_cell -ratio_margin 30
    check_placement
    global_connect
    route_signals $report.drc.rpt
    incr round
}

set channel [open $report.drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $report.antenna.txt]

set channel [open $report.txt w]
puts $channel [format "%-26s %8d" "router markers" $markers]
puts $channel [format "%-26s %8d" "antenna nets" $antennas]
close $channel
puts [exec cat $report.txt]

# A route with markers or antenna nets left still goes on to fill, GDS and
# sign-off, whose layout checks then count them.
if {$markers || $antennas} {
    puts "route: WARNING, $markers router markers and $antennas antenna nets remain"
}
write_db $build_dir/9_route.odb
