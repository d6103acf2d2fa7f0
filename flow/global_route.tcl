# ============================================================================
# global_route.tcl  Trial global route and channel crossing counts
# ============================================================================

source flow/libraries.tcl
read_db $build_dir/6_detail_place.odb
read_sdc $flow_sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The trial stops after ten rounds of congestion repair and keeps what still
# overflows, since it measures the channels rather than routing them. The
# clock nets have no tree yet, and the router's edge usage wraps past its
# limit on core_clk's 4,332 pins (GRT-0228), so nets of over 1,000 pins are
# left out.
global_route -congestion_iterations 10 -allow_congestion -skip_large_fanout_nets 1000 \
    -congestion_report_file $build_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
set report $build_dir/reports/global_route
report_worst_slack -max -digits 3 > $report.timing.txt
report_tns -digits 3 >> $report.timing.txt

# ----------------------------------------------------------------------------
# Crossings at each SRAM column
# ----------------------------------------------------------------------------
# West-to-east signals pass each column through the south gap, the center
# channel or the north gap. A net counts once in a band where its route
# guides cross the column's centre line on a horizontal layer.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend macros [$inst getBBox]
    }
}
set south_top [tcl::mathfunc::min {*}[lmap box $macros {$box yMax}]]
set north_bottom [tcl::mathfunc::max {*}[lmap box $macros {$box yMin}]]
set south_bottom [tcl::mathfunc::min {*}[lmap box $macros {$box yMin}]]
set north_top [tcl::mathfunc::max {*}[lmap box $macros {$box yMax}]]
set bands [list \
    south  [$core yMin] $south_bottom \
    center $south_top   $north_bottom \
    north  $north_top   [$core yMax]]

set centres [lsort -integer -unique [lmap box $macros {expr {([$box xMin] + [$box xMax]) / 2}}]]
set counts [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set crossed [dict create]
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer ni {met1 met3}} continue
        set box [$guide getBox]
        foreach centre $centres {
            if {[$box xMin] >= $centre || [$box xMax] <= $centre} continue
            foreach {band low high} $bands {
                if {[$box yMax] > $low && [$box yMin] < $high} {
                    dict set crossed "$centre $band $layer" 1
                    dict set crossed "$centre $band nets" 1
                }
            }
        }
    }
    foreach key [dict keys $crossed] {
        dict incr counts $key
    }
}

proc count {key} {
    upvar counts counts
    expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

set table [open $report.crossings.txt w]
puts $table [format "%-7s %-7s %7s %7s %7s %7s %9s" column band nets met1 met3 tracks "met3 use"]
foreach centre $centres {
    foreach {band low high} $bands {
        set tracks [expr {($high - $low) / round(0.68 * $dbu)}]
        set met3 [count "$centre $band met3"]
        puts $table [format "%-7d %-7s %7d %7d %7d %7d %8.0f%%" [lsearch $centres $centre] $band \
            [count "$centre $band nets"] [count "$centre $band met1"] $met3 $tracks \
            [expr {100.0 * $met3 / max($tracks, 1)}]]
    }
}
close $table
puts [exec cat $report.crossings.txt]

write_db $build_dir/7_global_route.odb
