# ============================================================================
# cts.tcl  Clock trees and timing repair at both corners
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The SRAM has a typical view only, which serves both corners under the
# SDC's doubled derate.
set fast_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]
define_corners ss_100C_1v60 ff_n40C_1v95
read_liberty -corner ss_100C_1v60 $slow_lib
read_liberty -corner ss_100C_1v60 $sram_lib
read_liberty -corner ff_n40C_1v95 $fast_lib
read_liberty -corner ff_n40C_1v95 $sram_lib

read_db $build_dir/7_stitch.odb
read_sdc $flow_sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [get_lib_cells $dont_use_cells]
set_placement_padding -masters $tie_cell -left 1 -right 1

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the SRAM clock pins on a tree of their own and
# clock them about a nanosecond after the flops that capture their read
# data half a cycle later. They are taken off the clock before the tree is
# built and joined to the leaf of their own capture flops afterwards.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach port {0 1} {
        lappend macro_clocks [list $inst $port]
        [$inst findITerm clk$port] disconnect
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The tree's nets take no wider rule. In the crowded channels the global
# router otherwise spends round after round taking the rules off again.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# Read data reach their capture flops directly or through repair buffers.
proc capture_flops {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D"} {
            lappend flops $inst
        } elseif {$pin eq "A" && [$inst findITerm X] ne "NULL"} {
            lappend flops {*}[capture_flops [[$inst findITerm X] getNet]]
        }
    }
    return $flops
}

set captures [dict create]
foreach entry $macro_clocks {
    lassign $entry inst port
    set counts [dict create]
    foreach iterm [$inst getITerms] {
        if {![string match dout$port* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach flop [capture_flops [$iterm getNet]] {
            dict lappend captures "[$inst getName] $port" [$flop getName]
            dict incr counts [[$flop findITerm CLK] getNet]
        }
    }
    if {![dict size $counts]} {
        error "no capture flops found for [$inst getName] port $port"
    }
    set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set clock_pin [$inst findITerm clk$port]

    # A macro's clock pin can lie at the far end of its data edge, and as one
    # more load on the leaf net its wire slowed the edges of every capture
    # flop there. It gets a twin of the leaf's buffer instead, beside it and
    # fed from the same net, and the twin drives the long wire into a second
    # buffer beside the pin, so that the pin sees a sharp edge.
    set driver [[$leaf getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        $clock_pin connect $leaf
        puts "[$inst getName]/clk$port on [$leaf getName] with [dict get $counts $leaf] of its capture flops"
        continue
    }
    set name [string map {. _} [$inst getName]]_clk$port
    set twin [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
    set wire [odb::dbNet_create $block ${name}_wire]
    $wire setSigType CLOCK
    [$twin findITerm A] connect [$input getNet]
    [$twin findITerm X] connect $wire
    $twin setLocation {*}[$driver getLocation]
    $twin setPlacementStatus PLACED

    set pin_box [$clock_pin getBBox]
    set macro_box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set step [expr {round(4 * $dbu)}]
    if {$x <= [$macro_box xMin] + $step} {
        set x [expr {[$macro_box xMin] - $step}]
    } elseif {$x >= [$macro_box xMax] - $step} {
        set x [expr {[$macro_box xMax] + $step}]
    } elseif {$y <= [$macro_box yMin] + $step} {
        set y [expr {[$macro_box yMin] - $step}]
    } else {
        set y [expr {[$macro_box yMax] + $step}]
    }
    set near [odb::dbInst_create $block [$driver getMaster] ${name}_pin_buffer]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$near findITerm A] connect $wire
    [$near findITerm X] connect $net
    $clock_pin connect $net
    $near setLocation $x $y
    $near setPlacementStatus PLACED
    puts "[$inst getName]/clk$port on [$near getName], fed by [$twin getName], a twin of [$driver getName] on [$leaf getName] with [dict get $counts $leaf] of its capture flops"
}

detailed_placement
estimate_parasitics -placement

set report $build_dir/reports/8_cts
set channel [open $report.tree.txt w]
puts $channel "Clock tree before timing repair"
close $channel
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    report_clock_latency -scenes $corner -digits 3 >> $report.tree.txt
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the SDC
# can only measure once the tree exists.
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup keeps 0.55 ns in hand for the later step to 75 MHz, which takes
# 0.538 ns from every full-cycle path. A second pass wins back what the
# hold buffers and their legalization cost.
set hold_margin 0.1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Arrivals are the late one at the slow corner and the early one at the
# fast corner, as setup and hold see them. Port registers are compared with
# the mean over every flop of their clock taken the same way.
estimate_parasitics -placement

proc arrival {pin side} {
    expr {[get_property [get_pins $pin] arrival_${side}_rise]}
}

proc spread {pins side} {
    set times [lmap pin $pins {arrival $pin $side}]
    list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc mean {pins side} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin $side]}]
    }
    expr {$total / [llength $pins]}
}

set channel [open $report.txt w]
puts $channel "Clock arrival at the port registers and the mean of all flops, ns"
puts $channel [format "%-9s %-16s %6s %8s %8s %8s %8s %8s %8s" \
    clock ports count "ss mean" "ss min" "ss max" "ff mean" "ff min" "ff max"]
foreach clock {word_clk core_clk} ports {{ingress_* hdr_*} {egress_* result_*}} {
    set flops {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match sky130_fd_sc_hd__sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend flops [get_full_name $pin]
        }
    }
    set registers {}
    foreach pattern $ports {
        if {[string match egress* $pattern] || [string match result* $pattern]} {
            set pins [get_fanin -to [get_ports $pattern] -startpoints_only -flat]
        } else {
            set pins [get_fanout -from [get_ports $pattern] -endpoints_only -flat]
        }
        foreach pin $pins {
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell]} {
                lappend registers "[get_full_name $cell]/CLK"
            }
        }
    }
    set registers [lsort -unique $registers]
    puts $channel [format "%-9s %-16s %6d %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $ports [llength $registers] \
        [mean $flops max] {*}[spread $registers max] [mean $flops min] {*}[spread $registers min]]
}

puts $channel ""
puts $channel "SRAM clock pins against their capture flops at the slow corner, ns"
puts $channel [format "%-36s %-5s %8s %8s %8s %6s" macro port clock "flop min" "flop max" flops]
dict for {key flops} $captures {
    lassign $key macro port
    puts $channel [format "%-36s %-5s %8.3f %8.3f %8.3f %6d" $macro clk$port [arrival $macro/clk$port max] \
        {*}[spread [lmap flop $flops {string cat $flop /CLK}] max] [llength $flops]]
}
close $channel
puts [exec cat $report.txt]

foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    report_clock_latency -scenes $corner -digits 3 >> $report.tree.txt
}
report_clock_skew -setup -digits 3 >> $report.tree.txt
report_clock_skew -hold -digits 3 >> $report.tree.txt

report_worst_slack -max -digits 3 > $report.timing.txt
report_tns -digits 3 >> $report.timing.txt
report_worst_slack -min -digits 3 >> $report.timing.txt
puts [exec cat $report.timing.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.txt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report.timing.txt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report.timing.txt

write_db $build_dir/8_cts.odb
