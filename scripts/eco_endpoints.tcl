# ============================================================================
# eco_endpoints.tcl  Setup endpoints failing at 75 MHz
# ============================================================================

source flow/settings.tcl
set_thread_count 4

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(CHECK_DB)

set report_file $build_dir/reports/eco_endpoints.txt
set eco_period 13.333

# ----------------------------------------------------------------------------
# Constraints at 75 MHz
# ----------------------------------------------------------------------------
# The func constraints are copied with the core_clk period and its setup
# uncertainty, 3% of the period, changed, so that every other constraint is
# read exactly as sign-off reads it.
set channel [open $::env(CHECK_SDC)]
set text [read $channel]
close $channel

set periods [regsub -all {(create_clock\s+-name\s+core_clk\s+-period\s+)[0-9.]+} $text "\\1$eco_period" text]
set uncertainty [format %.3f [expr {0.03 * $eco_period}]]
set margins [regsub -all {(set_clock_uncertainty\s+-setup\s+)[0-9.]+(\s+\[get_clocks\s+core_clk\])} $text \
    "\\1$uncertainty\\2" text]
if {$periods != 1 || $margins != 1} {
    error "eco_endpoints: $::env(CHECK_SDC) has $periods core_clk clocks and $margins core_clk setup uncertainties, not one each"
}

set eco_sdc $build_dir/reports/eco_endpoints.sdc
set channel [open $eco_sdc w]
puts -nonewline $channel $text
close $channel

set ::clock_tree_built 1
read_sdc $eco_sdc

set period [get_property [get_clocks core_clk] period]
if {abs($period - $eco_period) > 1e-6} {
    error "eco_endpoints: core_clk is timed at $period ns, not $eco_period ns"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The routed database is timed with the slow-corner SPEF of its sign-off
# run. A placement estimate serves only for a dry run before routing.
set parasitics build/signoff/psf/parasitics/ss_100C_1v60.spef
if {[info exists ::env(CHECK_PARASITICS)]} {
    set parasitics $::env(CHECK_PARASITICS)
}
if {$parasitics eq "placement"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
} elseif {[file isfile $parasitics]} {
    read_spef $parasitics
} else {
    error "eco_endpoints: no parasitics at $parasitics"
}

# ----------------------------------------------------------------------------
# Setup endpoints
# ----------------------------------------------------------------------------
set endpoints [sta::endpoint_count]
set failing [sta::endpoint_violation_count max]
set wns [worst_slack -max]
set tns [total_negative_slack -max]
if {!$endpoints || ![string is double -strict $wns] || abs($wns) > 1e6 || ![string is double -strict $tns]} {
    error "eco_endpoints: no setup slack could be computed ($endpoints endpoints, WNS $wns)"
}

set channel [open $report_file w]
puts $channel "Setup at ss_100C_1v60 with core_clk at $eco_period ns and $uncertainty ns setup uncertainty"
puts $channel "Database [file normalize $::env(CHECK_DB)], constraints $::env(CHECK_SDC), parasitics $parasitics"
puts $channel ""
puts $channel [format "%-28s %10d" "endpoints" $endpoints]
puts $channel [format "%-28s %10d" "endpoints with negative slack" $failing]
puts $channel [format "%-28s %10.3f" "WNS ns" $wns]
puts $channel [format "%-28s %10.3f" "TNS ns" $tns]
puts $channel ""
close $channel

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $report_file
puts [exec cat $report_file]

puts [format "eco_endpoints: %d of %d setup endpoints negative at %s ns, WNS %.3f ns, TNS %.3f ns%s" \
    $failing $endpoints $eco_period $wns $tns [expr {$parasitics eq "placement" ? " (placement estimate)" : ""}]]
