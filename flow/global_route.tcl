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

# Unit of an instance, looking through the buffers that repair added
proc unit_of {inst} {
    set name [$inst getName]
    if {[regexp {^u_table\.(u_column_[0-4])\.} $name -> column]} {
        return $column
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

proc driver_unit {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set unit [unit_of $inst]
        if {$unit ne "" || $depth > 8} {
            return $unit
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [driver_unit [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        return port
    }
    return ""
}

proc load_units {net depth} {
    set units {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set unit [unit_of $inst]
        if {$unit ne ""} {
            lappend units $unit
        } elseif {$depth < 8 && [$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
            lappend units {*}[load_units [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
        }
    }
    if {[llength [$net getBTerms]] > 0 && $depth > 0} {
        lappend units port
    }
    lsort -unique $units
}

set centres [lsort -integer -unique [lmap box $macros {expr {([$box xMin] + [$box xMax]) / 2}}]]
set counts [dict create]
set kinds [dict create]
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
    set passed {}
    foreach key [dict keys $crossed] {
        if {[lindex $key 2] eq "nets"} {
            lappend passed [lindex $key 0]
        }
    }
    set passed [lsort -unique $passed]
    if {[llength $passed] > 0} {
        set loads [load_units $net 0]
        if {[llength $loads] > 3} {
            set loads [list [lindex $loads 0] ... [lindex $loads end]]
        }
        set kind "[driver_unit $net 0] > [join $loads ,]"
        foreach centre $passed {
            dict incr kinds "[lsearch $centres $centre]|$kind"
        }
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

# Crossing nets by kind, from the driving unit to the loads' units
puts $table "\ncolumn  nets  kind (driver > loads)"
foreach key [lsort -dictionary [dict keys $kinds]] {
    lassign [split $key |] column kind
    puts $table [format "%-7s %5d  %s" $column [dict get $kinds $key] $kind]
}
close $table
puts [exec cat $report.crossings.txt]

write_db $build_dir/7_global_route.odb
