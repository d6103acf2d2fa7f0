# ============================================================================
# stitch.tcl  Scan chains stitched by location
# ============================================================================

source flow/libraries.tcl
set_thread_count $thread_count
read_db $build_dir/6_detail_place.odb
read_sdc $flow_sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
proc clock_port {net} {
    set seen [dict create]
    while {![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [dict exists $seen $net]} {
            return none
        }
        dict set seen $net 1
        set input NULL
        foreach pin {CLK A} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

set flops [dict create word_clk {} core_clk {}]
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        error "[$inst getName] is clocked from $clock"
    }
    dict lappend flops $clock $inst
    dict set clock_of $inst $clock
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# A synchronizer's second stage directly follows its first stage in the
# chain. No chain can then end on a first stage, and no shift path leaves a
# first stage for any register but its own second stage.
proc second_stage {first} {
    set found {}
    foreach iterm [[[$first findITerm Q] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" &&
            [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[$first getName] drives [llength $found] second stages"
    }
    lindex $found 0
}

set units [dict create]
set synchronizers 0
foreach clock {word_clk core_clk} {
    set followers [dict create]
    foreach inst [dict get $flops $clock] {
        if {[string match *.first_stage* [$inst getName]]} {
            set second [second_stage $inst]
            if {[dict get $clock_of $second] ne $clock} {
                error "[$second getName] is not clocked with [$inst getName]"
            }
            dict set followers $inst $second
        }
    }
    set seconds [dict values $followers]
    dict set units $clock {}
    foreach inst [dict get $flops $clock] {
        if {$inst in $seconds} continue
        set members [list $inst]
        if {[dict exists $followers $inst]} {
            lappend members [dict get $followers $inst]
            incr synchronizers
        }
        dict lappend units $clock [list {*}[$inst getLocation] $members]
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Each domain is cut from west to east into stripes of equal flop count,
# one for each chain, and each chain visits its stripe's flops from the one
# nearest its scan_in pin, always to the nearest flop not yet on the chain.
# The earlier order ran north and south in turn through strips 55 um wide:
# in a dense unit each step then crossed the strip, and run R024's chains
# took 146 mm of horizontal wire against 33 mm of vertical. The stitch took
# the trial global route of R024's placement from 804 to 2,294 overflow,
# 743 of it horizontal in the center channel at column 2. The nearest-flop
# order of the same flops takes 44 mm horizontal and 57 mm vertical.
proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

proc stripes {units count} {
    set units [lsort -integer -index 0 $units]
    set total [flop_count $units]
    set stripes {}
    set stripe {}
    set taken 0
    foreach unit $units {
        lappend stripe $unit
        incr taken [llength [lindex $unit 2]]
        if {$taken * $count >= $total * ([llength $stripes] + 1) && [llength $stripes] < $count - 1} {
            lappend stripes $stripe
            set stripe {}
        }
    }
    lappend stripes $stripe
}

# Flops of a stripe's units in nearest-neighbour order from a point, ties
# going to the unit that comes first in the stripe
proc nearest_order {units x y} {
    set order {}
    while {[llength $units]} {
        set best 0
        set best_distance {}
        set index 0
        foreach unit $units {
            set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        lassign [lindex $units $best] x y members
        lappend order {*}$members
        set units [lreplace $units $best $best]
    }
    return $order
}

proc pin_centre {port} {
    global block
    set box [[$block findBTerm $port] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chains {}
set index 0
foreach {clock count} {word_clk 2 core_clk 6} {
    foreach stripe [stripes [dict get $units $clock] $count] {
        lappend chains [nearest_order $stripe {*}[pin_centre scan_in\[$index\]]]
        incr index
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The scan_in ports are unused in the RTL and get their port buffer here.
# Each scan_out port buffer is moved from its tie cell to the chain's last Q.
set port_master [[ord::get_db] findMaster [lindex $port_buffer 0]]
set core [$block getCoreArea]

foreach chain $chains index {0 1 2 3 4 5 6 7} {
    set input_port [$block findBTerm scan_in\[$index\]]
    set pin [$input_port getBBox]
    set buffer [odb::dbInst_create $block $port_master scan_in_buffer_$index]
    $buffer setLocation [$pin xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$input_port getNet]
    set net [odb::dbNet_create $block scan_in_${index}_buffered]
    [$buffer findITerm X] connect $net

    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [[$inst findITerm Q] getNet]
    }

    set output_driver [[[$block findBTerm scan_out\[$index\]] getNet] getFirstOutput]
    if {$output_driver eq "NULL" || [[[$output_driver getInst] getMaster] getName] ne [$port_master getName]} {
        error "scan_out\[$index\] has no port buffer"
    }
    set buffer_input [[$output_driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net

    set tie [[$tie_net getFirstOutput] getInst]
    if {[[$tie getMaster] getName] ne $tie_cell || [llength [$tie_net getITerms]] != 1} {
        error "scan_out\[$index\] was not tied low by its own $tie_cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
}
global_connect

# ----------------------------------------------------------------------------
# Ends of chains
# ----------------------------------------------------------------------------
set failures 0
foreach chain $chains index {0 1 2 3 4 5 6 7} {
    if {[string match *.first_stage* [[lindex $chain end] getName]]} {
        puts "FAIL chain $index ends on the synchronizer stage [[lindex $chain end] getName]"
        incr failures
    }
}
set stitched [llength [concat {*}$chains]]
set total [expr {[llength [dict get $flops word_clk]] + [llength [dict get $flops core_clk]]}]
if {$stitched != $total} {
    puts "FAIL $stitched of $total scan flops are on a chain"
    incr failures
}
if {$failures} {
    error "stitch: $failures failures"
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set listing [open $build_dir/reports/scan_chains.txt w]
set report [open $build_dir/reports/stitch.txt w]
puts $report [format "%-6s %-9s %7s %12s  %s" chain clock flops "length mm" "last flop"]
foreach chain $chains index {0 1 2 3 4 5 6 7} {
    set length 0
    foreach first [lrange $chain 0 end-1] second [lrange $chain 1 end] {
        incr length [distance $first $second]
    }
    set last [lindex $chain end]
    puts $report [format "%-6d %-9s %7d %12.1f  %s" $index [dict get $clock_of $last] \
        [llength $chain] [expr {$length / 1000.0 / $dbu}] [$last getName]]
    set position 0
    foreach inst $chain {
        puts $listing "$index $position [$inst getName]"
        incr position
    }
}
puts $report [format "%-16s %7d" "scan flops" $total]
puts $report [format "%-16s %7d" "synchronizers" $synchronizers]
close $report
close $listing
puts [exec cat $build_dir/reports/stitch.txt]

write_db $build_dir/7_stitch.odb
