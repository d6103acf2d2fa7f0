# ============================================================================
# report.tcl  Area and slow-corner timing report of a stage
# ============================================================================

proc report_stage {stage} {
    global build_dir
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set free_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $macro_area}]

    set file $build_dir/reports/$stage.txt
    set report [open $file w]
    puts $report [format "%-24s %12d" "cells with taps" $cells]
    puts $report [format "%-24s %12.0f" "cell area um2" $cell_area]
    puts $report [format "%-24s %12.3f" "utilization" [expr {$cell_area / $free_area}]]
    close $report

    report_worst_slack -max -digits 3 >> $file
    report_tns -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -group_path_count 2 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $file
    puts [exec head -n 7 $file]
}
